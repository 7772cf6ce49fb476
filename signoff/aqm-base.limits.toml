# Archway-AQM, base outline: the die that 48% starting utilisation in the
# ceded core gives, with the 6% strip added on the east side

kind = "block"
kit  = "ihp-sg13g2"

[[goal]]
figure = "die_area_um2"
min    = 6066000               # 1.5:1, about 3,030 um by 2,022 um
max    = 6188000
