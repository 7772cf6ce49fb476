.. ==========================================================================
.. r07_second_route.rst: trunk clock tree, fixes of R06, routing faults
.. ==========================================================================

========================================================
R07 Second routed base revision: trunk tree, R06 fixes
========================================================

This run is ``make VARIANT=base views`` at 8 threads on commit f615171, with
every fix that run R06 called for, followed by the whole
``signoff run signoff/aqm.toml -j 12 --record``. The ceded revision ran the
same flow at 6 threads beside it.

Changes and what each gained
============================

=============================================  ===========================================================
Change                                         Effect (base unless named)
=============================================  ===========================================================
Flops that drive output ports get ``_reg``     93 flops renamed; synthesis 29,314 cells (29,323 before)
Rows stop 1 um short of the macro edges        no row rail reaches into an SRAM
``test_mode`` held at 0 in the ``func`` SDC    raw resets reach only the reset synchronisers
Trunk clock tree with balanced taps            ceded clk skew 0.235 ns at slow, against 0.646 ns with the
                                               stock builder on the same placement
``reg_clk`` delayed to the clk insertion       reg_clk mean 2.571 ns against 2.528 ns of clk (slow)
Repair on extracted wires, 1.12 and 0.88       see the stage table
Metal4 blocked in the row gap                  global-route setup -0.052 ns (from -0.366 ns)
=============================================  ===========================================================

Two trials failed and were taken out again. A 400 um wire-length limit in
every repair_design inserted 3,148 buffers at global route and took setup
from -0.07 to -1.0 ns (TNS -368 ns), and before the clock tree it buffered
the ``clk`` input net itself. Ripping up and rerouting the nets that
detailed routing leaves with a short made the count rise from 2 to 7, and
also named the ``VDD`` net, so the rip-up was removed and the flow hands any
violation on to the repair stage and to sign-off.

Clock tree
==========

The tree has a ``clk`` trunk of 18 buf_16 cells from the west pin through the
west gap into both bands, 8 tap columns of 2 rows in each band, one tap for
the 80 clock gates, and leaf trees below the taps from the tree builder.
Early taps were held back by 85 delay buffers in two balancing rounds. The
``reg_clk`` tree has its own trunk at the east pin and 13 buffers at its root.
The flow's report (placement parasitics, one corner a session) gave the
following, in ns.

=========  ========  ============  ============  ============  ============
Clock      Corner    Base min-max  Base skew     Ceded min-max Ceded skew
=========  ========  ============  ============  ============  ============
clk        slow      2.402-2.656   0.254         2.193-2.429   0.235
clk        typ       1.773-2.005   0.232         1.588-1.792   0.204
clk        fast      1.395-1.611   0.216         1.233-1.408   0.175
reg_clk    slow      2.549-2.642   0.093         2.259-2.334   0.075
reg_clk    typ       1.622-1.704   0.082         1.472-1.508   0.036
reg_clk    fast      1.125-1.208   0.083         1.028-1.083   0.055
=========  ========  ============  ============  ============  ============

Stage figures
=============

The flow's own figures (two-corner sessions with estimates up to global
route, then OpenRCX with sign-off's capacitance factors, one corner a session
for the final clock report) were these.

=====================================  ==========  ==========  ==========
Stage                                  Setup slow  Hold slow   Hold fast
=====================================  ==========  ==========  ==========
Detailed placement, after stitching    0.000       ..          ..
Clock tree, after repair               -0.285      +0.046      +0.032
Global route, after repair             -0.052      +0.061      +0.033
Detailed route, extracted              -2.537      -0.142      -0.111
=====================================  ==========  ==========  ==========

Global routing had no overflow. Across each macro row the corridor carried
41.8% (row B) and 42.4% (row C) of its vertical tracks, Metal4 61.3% and
61.5%, Metal2 22% to 23%; rows A and D 16.9% and 5.6%, and the west gap under
4%. Detailed routing ended after 24 iterations and two antenna rounds with 0
antenna nets and 18 markers of its own checker (14 shorts and 4 spacing, all
where nets cross into the gap at an SRAM's pin edge). The final database has
44,616 standard cells of 765,746 um2, 49.53% of the base core with the macros.

The project's clock script on the final database (extracted wires, one
corner a session) gave the following, in ns. ``reg_clk`` comes out 0.24 to
0.74 ns later than ``clk`` at the slow corner, because its delay chain of
small buffers slows more on routed wires than the trunk does.

=========  ========  =============  ========
Clock      Corner    Min-max        Skew
=========  ========  =============  ========
clk        slow      1.854-2.204    0.349
clk        typ       1.194-1.432    0.238
clk        fast      0.824-0.996    0.172
reg_clk    slow      2.445-2.593    0.148
reg_clk    typ       1.532-1.623    0.090
reg_clk    fast      1.045-1.105    0.060
=========  ========  =============  ========

The worst setup path shows the cause of the setup loss: on routed wires, an
``sg13g2_o21ai_1`` drives 0.239 pF (2.86 ns) and two ``sg13g2_buf_1`` drive
0.27 and 0.21 pF (1.1 and 1.0 ns) on the way from ``recent_valid[1]`` to the
``A_ADDR`` pins of the length banks. These are the nets that the repair
rounds on extracted wires are for, and this run had none.

Sign-off
========

The run's verdict was ``SIGNOFF FAIL``. Every group that failed did so only
because the pending list of that commit still held rows from before routing
(``nothing fails under the pending row``); those rows are now removed. Slack
and electrical stayed open. The figures line of the run read as follows.

.. code-block:: text

   synth_cells=29324 die_area_um2=6.1271e+06 core_area_um2=5.9099e+06
   cell_area_um2=7.6575e+05 wire_length_um=3.4351e+06 power_mw=61.919
   setup_slack_ns=-2.5374 drc_violations=0 router_violations=0
   ir_drop_pct=0.051 clock_latency_ns=2.411 clock_skew_ns=0.333

=====================================  =============================================
Check                                  Result
=====================================  =============================================
bench, coverage, mutants               16 of 16; 98.9% lines, 97.7% branches; 27/30
gatesim, equiv, rtl                    passed
structure, crossings                   passed (lockup latch and crossings listed)
placement, macros, grid, antenna       passed
routing                                passed, 0 violations by sign-off's checker
parasitics, corners, clocks            passed
power, IR                              61.9 mW; 0.05% on VDD and VSS
DRC                                    0 (2,506 s; SRAMs as black boxes)
LVS                                    clean
setup, ``func``, slow                  -2.537 ns, 374 endpoints, TNS -141.7 ns
hold, ``func``                         -0.142 slow, -0.123 typ, -0.098 fast
hold and removal, ``shift``            -0.236 and -0.107 ns at slow
slew, capacitance                      28 and 53 pins over at slow
port buffers                           112 ports with no buffer
=====================================  =============================================

The setup, hold, slew and capacitance misses share one cause: run R07 made no
repair round on the extracted wires. The shift-mode hold miss is at the
first stage of the acknowledge synchroniser, whose input comes from the
``clk`` flop ``ack_level``, and the removal miss is ``reg_rst_n`` at the
``reg_clk`` reset synchroniser; both follow from ``reg_clk`` now arriving
later than ``clk`` after routing. Port buffers are not inserted by the flow.
Each miss stands in the pending list with its figure. The ceded revision was
placed and given its clock tree in the same run, and its routing was stopped
for run time.
