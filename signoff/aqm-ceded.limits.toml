# Archway-AQM, ceded outline: the die that 48% starting utilisation in its
# core gives, 6% of the base width narrower on the east side

kind = "block"
kit  = "ihp-sg13g2"

[[goal]]
figure = "die_area_um2"
min    = 5701000               # about 2,848 um by 2,022 um
max    = 5817000
