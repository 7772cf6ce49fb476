# ============================================================================
# settings.tcl: layout settings by flow stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set top_module               aqm
set netlist                  build/synth/aqm.v
set area_report              build/synth/area.txt
set report_dir               build/$::env(VARIANT)/reports

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set site_name                CoreSite
set utilisation              0.48
set aspect_ratio             1.5
set strip_share              0.06
set min_ceded_core_width     2790.0

# No power ring, so the margins only give the pins and the top grid room.
# Each is a whole number of sites (0.48 um) or rows (3.78 um) from the die
# origin, so cells, rows and tracks share one grid.
set core_margin_x            20.16
set core_margin_y            22.68

# Share of the free height between the macro rows that goes to band N
set band_north_share         0.5

# Tracks on the cell grid, not the platform's
set track_layers             {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x            0.48
set track_pitch_y            0.42
set top_track_pitch          2.28
set top_track_offset         1.46

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Rows from north to south: orientation, west pair and east pair. R0 has the
# pins on the south edge, MX on the north edge.
set macro_rows {
  A R0 {u_flow0  u_flow1}  {u_codel2 u_len2}
  B MX {u_sched0 u_sched1} {u_codel3 u_len3}
  C R0 {u_link0  u_link1}  {u_codel0 u_len0}
  D MX {u_link2  u_link3}  {u_codel1 u_len1}
}
set macro_pattern            {*%s*u_macro}
set macro_count              16

set macro_halo               20.0
set macro_row_gap            1.0
set west_gap                 40.0
set corridor_width           250.0
set east_clearance           20.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Edge, layer, pitch and port patterns of each pin group, in placement order
# (west to east on horizontal edges, north to south on vertical ones)
set pin_groups {
  north      Metal4 1.44 {enq_valid enq_tuple* enq_buf* enq_len* enq_if* enq_ready buf_*}
  south      Metal4 1.44 {deq_valid deq_* drop_valid drop_* ret_*}
  east_north Metal3 1.68 {egr_*}
  east_south Metal3 1.68 {reg_clk reg_rst_n reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata*}
  west       Metal3 1.68 {clk rst_n scan_en test_mode scan_in* scan_out*}
}
set pin_length               1.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set power_net                VDD
set ground_net               VSS
set macro_power_pins         {VDD! VDDARRAY!}
set macro_ground_pins        {VSS!}

set rail_width               0.44

# The Metal5 straps run parallel to the Metal1 rails, and a rail reaches
# TopMetal1 only through a via stack that passes beside them. pdngen drops
# every stack that would land on a Metal5 strap, so each strap is centred
# between two rails (offsets are strap centres, VDD first).
set m5_strap_width           2.0
set m5_strap_offset          1.89
set m5_strap_spacing         9.34
set m5_strap_pitch           75.6

# The first TopMetal1 pair lies over the 40 um west gap, whose rows would
# otherwise have no strap above them.
set tm1_strap_width          4.0
set tm1_strap_offset         4.0
set tm1_strap_spacing        4.0
set tm1_strap_pitch          75.6

# Over the SRAMs the Metal5 pitch is fine enough that VDD straps always cross
# the 47 um long VDD! pins beside the pin edge.
set macro_strap_width        2.0
set macro_strap_spacing      8.0
set macro_strap_pitch        20.0
set macro_strap_offset       4.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density            0.60
set place_timing_driven      1
set place_routability        1

# The placer's congestion estimate counts the SRAM rows as crowded, while the
# global router finds the tracks there largely free. Routability inflation
# stops at this weighted congestion instead of chasing the default target.
set place_routability_target 1.2

# SRAM read-data capture cells, held in front of their pins during global
# placement (capture_cells.tcl): the pins, the flops that end a chain, the
# depth searched and the rows that the cells of one pin take.
set capture_pin_pattern      {*_DOUT*}
set capture_flop_pattern     {sg13g2_*df*}
set capture_max_depth        3
set capture_rows             2

set tie_ports                {sg13g2_tiehi/L_HI sg13g2_tielo/L_LO}
set tie_separation           1.0
# Buffer inserted at a port that buffer_ports leaves out
set port_buffer              sg13g2_buf_4
set repair_slew_margin       20
set repair_cap_margin        20

# Slew target of every repair before routing. The Liberty limits (2.5 ns,
# 300 fF on a buf_1) let a buf_1 drive 0.29 pF at 1.8 ns of slew, and such
# stages lost 0.3 ns or more from the global-route estimate to extraction
# (run R10), so drivers are sized for this slew instead.
set repair_max_transition    0.75

set repair_setup_margin      0.05
set repair_tns_percent       100
set detail_max_displacement  {500 100}

# Picture of the placed design, kept under 300 kB
set picture_width            800
set picture_grid             30

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chain_count         8
set scan_core_clock          clk
set scan_register_clock      reg_clk
set scan_sync_first_stage    {*.stage1}
set scan_lockup_master       sg13g2_dllrq_1
set scan_tie_high            sg13g2_tiehi/L_HI
set scan_out_buffer          sg13g2_buf_1

# Lane counts tried for each strip, the shortest wire wins. The chain that
# ends on the reg_clk flops takes an odd count, so it ends in the east.
set scan_even_lanes          {2 4 6 8}
set scan_odd_lanes           {1 3 5 7}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set cts_clocks               {clk reg_clk}
set cts_buffers              {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer          sg13g2_buf_16

# Liberty's fanout limit of 8 binds clock nets too, so a leaf cluster holds
# at most 8 sinks.
set cts_cluster_size         8
set cts_cluster_diameter     60

# Repeaters on the upper tree levels only every 500 um. At 100 um their own
# delay took the insertion delay past 3 ns at the slow corner.
set cts_buffer_distance      500

# A flop stands in for each SRAM clock pin while the tree is built, so that
# the SRAM is clocked with the flops around it.
set cts_macro_clock_pins     {A_CLK B_CLK}
set cts_stand_in             sg13g2_dfrbpq_1
set cts_leaf_fanout          8

# Trunks of placed buffers from each clock pin through the west gap into the
# bands, with taps in columns and rows of each band
set trunk_buffer             sg13g2_buf_16
set trunk_segment            800
set trunk_band_min_height    100
set trunk_tap_width          400
set trunk_tap_rows           2
set trunk_tap_min_sinks      4

# Early taps are held back by buffers in front of the tap buffer, until the
# midpoints of their sink arrivals lie within the window of the latest one
# at the slow corner. The window must exceed half a stage (0.075 ns), or a
# tap can gain and lose the same stage in turn.
set trunk_delay_buffer       sg13g2_buf_4
set trunk_delay_step         0.13
set trunk_balance_window     0.08
set trunk_balance_rounds     6

# Limits and plan for insertion delay and skew, every corner
set cts_insertion_limit      3.0
set cts_skew_limit           0.6

# reg_clk is delayed at its root to the mean insertion delay of clk, in
# steps of about one buffer delay at the slow corner
set cts_balance_clock        reg_clk
set cts_balance_reference    clk
set cts_balance_cell         sg13g2_buf_4
set cts_balance_step         0.08
set cts_balance_limit        40

set cts_corners              {slow fast}
set cts_setup_margin         0.02
set cts_hold_margin          0.03
set cts_hold_buffer_percent  20

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Signals stay on Metal1 to Metal5. TopMetal1 carries the grid and TopMetal2
# belongs to the top level.
set signal_layer_min         Metal2
set signal_layer_max         Metal5
set allowed_signal_layers    {Metal1 Metal2 Metal3 Metal4 Metal5}
set top_only_layer           TopMetal2

# Global-route capacity taken off each layer. Metal2 is kept light because
# crowding it slows detailed routing most. Every net between the bands crosses
# the spine in the corridor or a gap beside it, and turns there along the
# macro edges. With 0.65 on Metal2 and 0.5 on Metal3, the ceded outline kept
# 60 overflows after 50 rounds at the corridor's corners and the west die
# edge; with 0.5 and 0.35 it routed without overflow, but each buffer of the
# repair that follows rerouted through rounds of overflow removal, and the
# stage had not ended after 25 minutes. With 0.4 and 0.3 the whole stage took
# 11 minutes (run R10). The binding tiles are those across row B's pin edge
# (1231.2 to 1238.4 um): the SRAMs' address, control and BIST pins sit on
# Metal2 there, Metal4 is blocked in the gap, and the rows in front of the
# pins are full. With Metal2 at 0.4 the netlist of commit 0f36122 kept one
# overflow there after 50 rounds (ceded, capacity 7 for 8 nets at the pins of
# u_sched1), and 0.3 cleared it in 9 (trial G25). With the antenna diodes of
# stage 4_2 in the first rows in front of the pins, 0.3 kept one overflow
# after 50 rounds in the same tile row (ceded, 1116.0 to 1123.2 um, capacity
# 8 for 9 nets) in the route after the first repair, and 0.25 cleared it in
# 9 (trial D26, ceded's stage 5_1 on its stage 4_2 database).
set grt_layer_adjustments    {Metal2 0.25 Metal3 0.3 Metal4 0.15 Metal5 0.15}
set grt_iterations           50

# Setup margin of the repair on global-route wires. At the worst 100
# endpoints the extracted slack after detailed routing was below the
# global-route estimate by 0.36 ns on average in run R10, and by 0.41 ns
# (base; largest 0.64) and 0.645 ns (ceded; largest 0.91) in run R12, whose
# repair reached its margin of 0.30 ns in both revisions. Part of the gap is
# wire capacitance (extracted over estimated wire load at the slow corner,
# ceded R12, every fifth signal net: 1.10 on nets of 10 to 30 fF, 1.06 to
# 1.07 above), part the capture clock (0.13 ns less insertion extracted than
# estimated on the worst path), the rest slew carried along 20 to 25 stages.
# The margin covered the measured gap (0.80 up to run R23), so that the
# rounds after detailed routing started near zero instead of 0.4 to 0.6 ns
# below it. Since the wire capacitance of the global-route estimate is
# raised by rc_grt_cap_factor below, most of that gap is in the estimate
# itself: trial E23a (base, from R22's clock tree) read the global-route
# and extracted slack of the worst 100 endpoints 0.002 ns apart on average
# (largest 0.238 ns), so the margin keeps only the rest of the gap.
set grt_setup_margin         0.35

# Capacitance factor of the global-route estimate (set_layer_rc, read only
# by estimate_parasitics -global_routing; the placement estimate of
# set_wire_rc is unchanged). The fit of flow/fit_rc.py is per layer on
# whole nets, but global-route wires leave out the detours, via stacks and
# neighbour coupling of detailed routing. Probe P23 on R22's routed
# databases: with the layer capacitances x1.15 the mean difference between
# global-route and extracted slack at the worst 100 endpoints was 0.074 ns
# (base) and 0.106 ns (ceded), with x1.18 -0.007 and 0.031 ns; x1.15 keeps
# the estimate on the safe side in ceded and near zero in base.
set rc_grt_cap_factor        1.15

# Routing layers blocked in the gap between the rows and the macros
set macro_gap_blocked_layers {Metal4}

# Signal layers left out of the global route over the macros. Metal5 is
# free there between the macro grid's straps, but a wire on it can come down
# only beyond the macro's ends, since the macro blocks Metal1 to Metal4. A
# route that left the base build's u_len3 over its pin edge shorted Via4 to
# the macro's VDD! pin (run R12).
set macro_blocked_layers     {Metal5}

# The global router's tiles (15 Metal2 pitches, 7.2 um) do not follow the
# macro edges, and a tile that the edge crosses kept its Metal5 capacity. In
# run R13 (base) two nets ran on Metal5 in the tile row across the pin edge
# of row B (1231.2 to 1238.4 um, edge at 1232.81 um); the detailed router
# put them on tracks over the macro and jogged on Metal4 through the macro's
# obstruction and the blocked gap, 20 markers that its iterations did not
# clear. The blocked area therefore reaches one tile beyond each macro edge.
# Metal5 guides over a macro at global route, base R13 placement: 92 on 73
# nets as before; 13 on 13 nets, all in tiles across a macro's east or west
# end, with the margin on the north and south edges only; the east and west
# edges got the margin too.
set macro_blocked_margin     7.2

set antenna_diode            sg13g2_antennanp
set antenna_iterations       2
set antenna_ratio_margin     30

# A short that the router cannot clear keeps it iterating to the end, and
# each antenna round repeats that, so the iterations are capped.
set drt_end_iteration        24

# The kit's extraction rules are nominal only. Sign-off takes the maximum and
# minimum RC as the extracted capacitance times these factors.
set rc_cap_factor            {slow 1.12 typ 1.0 fast 0.88}

# Repair on the extracted wires, with margins for the difference between
# this extraction and sign-off's.
set eco_setup_margin         0.10
set eco_hold_margin          0.05

# Rounds at most, by mode; a round is skipped once its mode's timing is met.
# Each takes about a quarter of an hour at 8 threads. A third func round is
# allowed for the hold buffers that the second leaves (run R08's trial left
# -0.020 ns at the fast corner). Run R07 was made with
# none, for its time; one round recovered 0.27 ns in run R06. The shift round
# repairs hold on the paths that cross between the clocks in scan shift.
set eco_rounds               {func 3 shift 1}

# Hold in shift below which the shift round runs. With a target of 0 the
# round was skipped in base, whose shift hold at the fast corner read +0.004
# ns at sign-off on a reg_clk to clk path of the register port's held data
# (run R22). With this target run R23 read +0.045 ns here and +0.020 ns at
# sign-off on such a path: the fast-corner SPEF of the repair stages held
# 1/1.12 of sign-off's capacitance, which extract.tcl corrects after R23.
set shift_hold_target        0.05

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------

# Plain fill only. The decap cells break M1.b on this kit.
set fill_cells               {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set cell_gds                 $platform_dir/gds/sg13g2_stdcell.gds
set layer_map                $platform_dir/sg13g2.map
set klayout_tech             $platform_dir/sg13g2.lyt
