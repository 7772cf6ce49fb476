.. ==========================================================================
.. r25_release.rst: the build of the repaired RTL from an empty folder (R25)
.. ==========================================================================

==========================================================================
R25 Build of the repaired RTL from an empty folder
==========================================================================

Commit 0f36122 repairs three faults of the frozen RTL against the interface
specification:

- ``rtl/scheduler.sv``: the round robin runs over every eligible interface,
  and the pick waits while the chosen interface's window is not committed,
  so that interface keeps its turn (section 3.3).
- ``rtl/flow_update.sv``, ``rtl/dequeue.sv``: an age of a drop-next or
  first-above time counts as a time ahead only from 2^21 - 2^19 units, so
  the background pass marks a drop-next time stale from 16 intervals up to
  2^21 - 2^19 units, and ages of 2^20 units or more read as past
  (section 3.6).
- ``rtl/free_list.sv``: a freed buffer is linked behind the tail also while
  a hand-out read is under way, so three head drops a window no longer hold
  the next service start (section 3.5).

Commit 9cb1338 sets the Metal2 adjustment of the global route to 0.3
(below). Commit cec25c0 adds the testbench phases that fail on the RTL
before the repairs and measures the delivery-rate figure with three head
drops in every window.

Testbench against the RTL before and after the repairs
------------------------------------------------------

The runs below are Verilator runs of the bench as ``signoff run --only
bench`` builds it, with the RTL of commit 6e1e796 (before) and of commit
0f36122 (after).

==========  ===============================================  ====================
Run         Before the repairs                               After
==========  ===============================================  ====================
order       BENCH FAIL, interface 3 passed over 8 times      BENCH PASS, 118
            (``second delivery for interface 1 while         deliveries checked
            interface 3, backlogged and ready, waited``)
wrap        BENCH FAIL, flow S first two drops after         BENCH PASS, 402
            re-entry 58 cycles apart (LAW 0 is 400); flow    cycles; flow D 37
            D 0 head drops                                   head drops
workload    BENCH FAIL, ``8.065 cycles a delivery with       BENCH PASS, 7.978
            head drops, more than 8``                        cycles, 2.98 drops
                                                             a delivery
==========  ===============================================  ====================

With the old ``flow_update`` alone the S check fails, with the old
``dequeue`` alone the D check, with the old ``scheduler`` alone ``order`` and
with the old ``free_list`` alone ``workload``. The other nine runs pass
before and after. ``signoff run --only lock,design,bench,coverage`` on commit
cec25c0: 16 of 16 bench items, coverage 3 of 3; ``--only mutants``: 26 of
30, control 20 of 20 (mutant 22, ``wait_recent`` inverted, is caught by the
re-entry of flows X and Y in ``wrap``).

Synthesis of the repaired RTL gives 30,207 cells and 510,158 um2 against
29,340 cells and 502,568 um2 for the RTL before the repairs with the same
tools. Synthesising the old RTL with one repaired file at a time gives
29,630 (scheduler), 29,187 (free list), 30,026 (flow update) and 29,859
(dequeue) cells: ABC's mapping of the flat design moves by several hundred
cells for a change of a few gates, and no single repair adds that many.

Global route of the first layout: one overflow in ceded
-------------------------------------------------------

The first layout of commit 0f36122 (fresh clone, empty build folder) stopped
in ceded's stage 5_1:

::

  Metal4          724313         68133            9.41%             0 /  1 /  1
  Total          2912539        480296           16.49%             0 /  1 /  1
  [ERROR GRT-0116] Global routing finished with congestion.

  violation type: Vertical congestion
        srcs: net:_06208_ net:net15564 net:net23678 net:net27962 net:net28540 ...
        comment: capacity:7 usage:8 overflow:1
        bbox = (1116.0000, 1231.2000) - (1123.2000, 1238.4000) on Layer -

The tile lies in the tile row across the pin edge of SRAM row B (edge at
1232.81 um), above the pin field of ``u_flow_update.u_sched1``: its address,
control and BIST pins sit on Metal2 within 1105 to 1124 um (``A_ADDR[8]`` on
``net15564``, ``A_BIST_ADDR[8]`` on ``net27962``), and Metal4 is blocked in
the 1 um gap above the macro. Base routed without overflow.

Trial G25 ran the first global route of stage 5_1 on ceded's clock-tree
database with one setting changed:

=================================  ========  ==================================
Setting                            Rounds    Result
=================================  ========  ==================================
Metal4 adjustment 0.10             50        1 overflow, tile (1152, 1231.2)
Metal4 adjustment 0.05             50        1 overflow, tile (1116, 1231.2)
Metal2 region adjustment 0.2 in    50        9 overflows; the router read
the pin-edge tile rows                       188,206,083 Metal2 resources
Metal2 adjustment 0.35             27        0 overflows
Metal2 adjustment 0.3              9         0 overflows
=================================  ========  ==================================

The capacity at the pin field is set by Metal2, on which the pins sit, and
not by Metal4. Commit 9cb1338 keeps Metal2 at 0.3, which leaves the most
room, and R25 was started again from an empty build folder on it.

Layout, commits 9cb1338 and 055a1fc
-----------------------------------

``make synth``, then ``make VARIANT=base views`` and ``make VARIANT=ceded
views`` side by side, in a fresh clone of commit 9cb1338 whose build folder
was empty, started at 07:27 UTC and ended at 09:02 UTC (95 min). Ceded was
stopped in stage 5_7 (below), the clone moved to commit 055a1fc, and both
revisions were made again: every stage up to 5_5 was up to date by its
content key, stage 5_6 ran again in both, and ceded's stages 5_7 to 6_2 ran
(09:02 to 09:18 UTC, 16 min). Base's new stage 5_6 wrote the same database as
before (no buffer run of base lies between 50 and 100 um), so base's stages
5_7 to 6_2 stood. Stage times in seconds, from ``runtimes.txt``:

==================  ======  ======
Stage               base    ceded
==================  ======  ======
2_1 to 3_4          302     302
4_1_cts             217     217
5_1_grt             608     1,159
5_2_drt             1,938   1,896
5_2_correlation     45      34
5_3_route_repair    1,357   1,204
5_4_shift_repair    296     317
5_5_eco_slew        385     75
5_6_eco_setup       48, 47  389, 362
5_7_eco_move        46      362
6_final             168     156
==================  ======  ======

(The second figure of stage 5_6 is the run on commit 055a1fc; ceded's first
stage 5_7, stopped, is not listed.)

Ceded setup: a run of 50 buffers
--------------------------------

Slack at the slow and hold at the fast corner, on extracted wires, as the
stages report them:

==============================  ===========  ===========  ===========
Step (ceded)                    Setup, slow  Hold, fast   Setup TNS
==============================  ===========  ===========  ===========
5_3 round 1                     -0.770       +0.007       -0.770
5_3 round 2                     -0.568       +0.026       -0.568
5_3 round 3                     -0.414       +0.049       -0.414
5_3 after                       -0.120       +0.051       -0.120
5_6 on 9cb1338, box 50 um       -0.120       +0.051       -0.120
5_6 on 055a1fc, box 100 um      +0.052       +0.051       0
5_7                             +0.182       +0.051       0
==============================  ===========  ===========  ===========

One endpoint failed from round 1 on, ``u_dequeue.sg_time[5]/D``, and the
resizer's own estimate read it as met (+0.100 and +0.042 ns in rounds 1 and
2). The path on stage 5_4's database with a slow SPEF of flow/extract.tcl:

::

  Startpoint: u_dequeue.rd2_pkt[0]
  Endpoint: u_dequeue.sg_time[5] (rising edge-triggered flip-flop clocked by clk)
     1    0.004    0.043    0.117    4.153 ^ rebuffer30525/X (sg13g2_buf_1)
     ...  (48 more rebuffer cells, 0.10 to 0.16 ns each)
     1    0.008    0.028    0.101   10.023 ^ rebuffer30475/X (sg13g2_buf_8)
                                    -0.120   slack (VIOLATED)

The 50 buffers each drive only the next and lie within 51.4 by 49.1 um
(x 1331.0 to 1382.4 um, y 688.0 to 737.1 um), 5.2 ns of pure delay. Stage
5_6 removes runs of such buffers within a box of ``chain_box`` um before its
repair; with 50 um it removed five runs of 2 and 3 buffers and kept this one,
and its repair stopped on RSZ-0074 (``_04672_``, a route that reaches 1 of 3
pins) and went on without buffering (-0.134 ns in pass 1, pass 0 kept).
Commit 055a1fc sets the box to 100 um: stage 5_6 then removed 61 buffers in
six runs, the run of 50 with them, and ended at +0.052 ns; stage 5_7 moved 6
buffers next to their drivers (up to 555 um) and ended at +0.182 ns.

Base needed no ECO: its repair rounds ended at +0.115 ns, and stages 5_6 and
5_7 at +0.116 ns.

Correlation
-----------

Stage 5_2c, global-route estimate against extraction at the worst 100
endpoints after detailed routing, slow corner:

==========  ==============  ==============  ==============
Revision    Mean            Largest         Over 0.2 ns
==========  ==============  ==============  ==============
base        -0.047 ns       0.241 ns        2 of 100
ceded       0.065 ns        0.556 ns        7 of 100
==========  ==============  ==============  ==============

Ceded's largest difference is on ``u_dequeue.sg_time[5]`` (extracted -0.770
ns, estimate -1.325 ns), the endpoint behind the run of 50 buffers.

Sign-off, commits 6bbf2e1 and c375592
-------------------------------------

Before the sign-off, ``signoff run signoff/aqm.toml -D variant=REVISION
--record --only bench,size,placement,routing,power,slack,sdc,constrained,exceptions``
renewed the 16 figures of each revision in ``runs/signoff.csv`` from this
build folder (commit 6bbf2e1), since the new netlist moves several of them
by more than 2% (30,191 synthesised cells against 29,324; the delivery
figure 7.978 against 5.097).

``make signoff RELEASE=1`` in a fresh clone of commit 6bbf2e1 with the build
folder linked found every layout stage up to date and ran the own checks,
the hand-off and both sign-offs in 22 minutes. Both revisions passed, and
``make check-pins`` failed in both:

::

  PINS FAIL base: doc/pins/aqm_base_pins.tsv and build/owncheck/pins/base.tsv differ (297 found)
  check-pins-bad: the check did not fail on the swapped east pins

The committed tables were R15's. The die of the repaired RTL is 8.16 um wider
(base 3,037.92 um, ceded 2,856.00 um), because the floorplan solves the
outline from the synthesised cell area, and every north, south and east pin
moved with it. Commit c375592 writes the tables with ``make pin-tables`` from
R25's final databases, and ``make signoff RELEASE=1`` in a fresh clone of it
on the same build folder passed every step in 26 minutes (output in
``runs/r25_excerpts.txt``):

- ``SIGNOFF PASS aqm-base: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults``
- ``SIGNOFF PASS aqm-ceded: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults``

The two sign-off runs gave the same figures. The record group passed in both
revisions (18 of 18 items each). ``lock`` is not applicable in a clone
outside the project's own tree; ``signoff lock`` passes in the project.

Sign-off figures of R25
-----------------------

==========================  ======================  ======================
Figure                      base                    ceded
==========================  ======================  ======================
Setup, func, slow           +0.116 ns               +0.182 ns
Setup, func, typical        +1.783 ns               +1.995 ns
Setup, func, fast           +2.712 ns               +2.901 ns
Hold, func, slow            +0.195 ns               +0.196 ns
Hold, func, typical         +0.108 ns               +0.102 ns
Hold, func, fast            +0.046 ns               +0.028 ns
Setup, shift, slow          +17.373 ns              +18.693 ns
Hold, shift, fast           +0.046 ns               +0.028 ns
Removal, shift, fast        +0.138 ns               +0.113 ns
clk at slow: insertion      1.768-2.194 ns          1.737-2.147 ns
clk at slow: skew           0.426 ns                0.410 ns
Routing                     0 (0 opens, 0 shorts)   0 (0 opens, 0 shorts)
DRC (590 rules)             0                       0
LVS                         11 of 11 clean          11 of 11 clean
Static drop VDD             0.056% (0.676 mV)       0.053% (0.638 mV)
Static drop VSS             0.093% (1.12 mV)        0.053% (0.637 mV)
Power, typical              62.22 mW                61.39 mW
Cell area                   804,804 um2             800,620 um2
Wire length                 3,711,412 um            3,511,888 um
Die                         6.144 mm2               5.776 mm2
Mutants                     27 of 30, control 20    27 of 30, control 20
Coverage, lines/branches    99.3% / 98.2%           99.3% / 98.2%
==========================  ======================  ======================

The worst hold path of both revisions is an input path at the fast corner
(base ``reg_wdata[7]`` to ``u_reg_if.port_wdata[7]``, ceded ``ret_buf[2]``
to ``u_free_list.ret_seen_buf[2]``), the same in both modes. Ceded's +0.028
ns is below the +0.035 ns that R10 to R24 kept. The power figure covers the
whole workload run, whose three-drop phase and its fill are new, so it is not
comparable with R24's 62.70 and 61.80 mW as a change of the design.

Full DRC deck
-------------

After the sign-off, ``signoff run signoff/aqm.toml -D variant=REVISION
--only drc -j 7`` ran on R25's build folder for each revision side by side
(not a release run, so the kit's extra rules run): base 862 rules, 0
violations, 2,743 s; ceded 862 rules, 0 violations, 2,597 s (``PASS drc 3 of
3 items`` in both). SRAMs are the kit's black boxes and density was not
checked in either run.

Against R24
-----------

==============================  ================  ================
Figure                          R24               R25
==============================  ================  ================
Synthesised cells               29,324            30,191
Base die                        6.127 mm2         6.144 mm2
Setup, slow, base / ceded       +0.253 / +0.120   +0.116 / +0.182
Hold, fast, base / ceded        +0.051 / +0.047   +0.046 / +0.028
clk skew, slow, base / ceded    0.295 / 0.403     0.426 / 0.410
Delivery figure                 5.097             7.978
Stage sums, base / ceded        8,285 / 12,816    5,457 / 6,473
==============================  ================  ================

(R24's delivery figure was measured with 0.25 head drops a delivery, R25's
with 2.98. R25's stage sums include both runs of stage 5_6; R25 ran on a
faster machine of the same size.)

Not checked
-----------

- Density and fill: not run (integration notes, section 10).
- The layout was not made again from an empty folder in one command on commit
  c375592: the layout stages are those of commits 9cb1338 and 055a1fc, whose
  content keys equal c375592's.
- The stale-flag check of ``wrap`` finds the fault of the RTL before the
  repairs only where the background pass misses the 16-unit window (on each
  of the 5 seeds tried).
