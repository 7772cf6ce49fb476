.. ==========================================================================
.. r22_release.rst: the build from an empty folder (run R22) and the cause of
.. the long global-route stage of ceded (probe P22, trials E22a to E22c)
.. ==========================================================================

==========================================================================
R22 Build from an empty folder; the ceded global-route stage
==========================================================================

R21 signed off both revisions on a build folder that kept R15's stages
before 5_6. This record covers ``make signoff RELEASE=1`` from an empty build
folder on commit 385fa33 (run R22), and, while it ran, the reading of why the
global-route stage 5_1 of ceded takes six times as long as base's (probe P22
and trials E22a, E22b and E22c, none adopted).

All runs were on one machine of 15 cores and 47 GiB, not the machine of R15
to R21, each layout stage at 7 threads as the Makefile pins.

R22, commit 385fa33: ``make signoff RELEASE=1`` from an empty build folder
===========================================================================

``make signoff RELEASE=1`` in a fresh clone of commit 385fa33 whose build
folder was empty at the start (no stage copied in), started at 01:27 UTC and
ended at 06:28 UTC: wall time 301 minutes (5 h 01 min), one minute over the goal of 5 hours. Synthesis ran once, the two layouts
side by side at 7 threads a stage, base's sign-off at ``-j 4`` from 04:19
beside the ceded layout, ceded's at ``-j 11`` from 06:01, once nothing else
of the build ran. Output in ``runs/r22_excerpts.txt``.

- ``SIGNOFF PASS aqm-base: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults``
- ``SIGNOFF PASS aqm-ceded: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults``

Every own check passed and failed its damaged input (``runs/r22_excerpts.txt``).
The record group passed in both revisions against ``runs/signoff.csv`` (base's
figures from R15, ceded's from the recording run on R19's build), which was
not recorded again: R22's databases are those of R21's build folder, below.
``lock`` is not applicable in a clone outside the project's own tree;
``signoff lock`` passes in the project.

Sign-off figures of R22 are R21's (record of R19 to R21, table of R21):
setup at the slow corner in ``func`` base +0.126 ns and ceded +0.113 ns
(typical +2.221 and +2.155, fast +3.017 and +3.027); hold in ``func`` base
+0.156, +0.118 and +0.056 ns, ceded +0.184, +0.110 and +0.056 ns (slow,
typical, fast); hold in ``shift`` base +0.237, +0.094 and +0.004 ns, ceded
+0.256, +0.121 and +0.045 ns; removal in ``shift`` at the fast corner base
+0.020 ns, ceded +0.044 ns; routing 0 violations, 0 opens, 0 shorts; LVS
clean (11 of 11 items); DRC 0 violations over the 590 rules of a release run;
static drop base 0.058% on VDD (0.695 mV) and 0.059% on VSS (0.702 mV),
ceded 0.049% (0.593 mV) and 0.052% (0.624 mV); power at the typical corner
base 62.70 mW, ceded 61.78 mW; clock ``clk`` at the slow corner insertion
2.161 ns and skew 0.332 ns in base, 2.150 ns and 0.360 ns in ceded. Dies
6.127 mm2 (base) and 5.759 mm2 (ceded).

The figures that ``flow/release_record.py`` wrote for R22 equal R21's line for
line, but for run times, folder paths, the commit and the checksums of the
streams and SPEF files, whose headers carry a date (each SPEF 2 bytes
shorter); the LEF, both netlists, the Liberty models and the SDC views of
both revisions have R21's checksums.

Databases against R21
---------------------

R22 wrote the databases of R21's build folder, stage for stage (built there
by R15 on commit fc3d5b3, base's stage 5_7 by R19 on commit 0a8e117, ceded's
stages 5_6 onward by R21 on commit 15763d4; no script, setting or input of
those stages changed since). sha256 of each
written database, first 16 digits:

==================  ==================  =======  ==================  =======
Stage               base R22            R21      ceded R22           R21
==================  ==================  =======  ==================  =======
2_1_floorplan       665d855006e61e48    equal    302f874839db92f9    equal
2_2_macros          c1bc3e8c6dfdeb9d    equal    4dcea1c493e4a5c1    equal
2_3_pins            ad5bd734f3ef914a    equal    1e359d8b0882cc71    equal
2_4_scan            3e249782fa3a33f4    equal    68356175a2443b8c    equal
2_5_pdn             fb850603f7a6092d    equal    eecb97607904accc    equal
3_1_global_place    3c568959bfa132f4    equal    146259134dbf2603    equal
3_2_scan_stitch     c9177b44a00a4546    equal    9a6edacef38d484f    equal
3_3_detail_place    49751e419e928a1e    equal    c12a9e4373a0e448    equal
4_1_cts             29f76593d844d3a9    equal    1a2d9c4c2f3c61f9    equal
5_1_grt             2488431266ea58a2    equal    48636c0370aac4e7    equal
5_2_drt             b3ba83df96947dbb    equal    3a2e685102ad3c29    equal
5_3_route_repair    6b6216af63f471e7    equal    5b0f78fa29981637    equal
5_4_shift_repair    6b6216af63f471e7    equal    5b0f78fa29981637    equal
5_5_eco_slew        13d0529d6453e0c0    equal    88fdc1a2e819e992    equal
5_6_eco_setup       13d0529d6453e0c0    equal    448a79262f775aa2    equal
5_7_eco_move        13d0529d6453e0c0    equal    065c91c7f1df58b2    equal
6_final             b1c214d9deac8dbd    equal    7e9717ccbed9096f    equal
==================  ==================  =======  ==================  =======

Stage 5_4 wrote stage 5_3's database again in both revisions (nothing to
repair in ``shift``), and base's stages 5_6 and 5_7 wrote stage 5_5's again
(setup and hold met, no buffer to move).

Stage times
-----------

Seconds of wall time for each stage of R22, with R15's for comparison (R15:
empty build folder on the other machine; ceded's stages 5_6 to 6_final and
base's 5_7 from R21, since R15 had no stage 5_7 and made three setup passes):

==================  =========  =========  =========  =========
Stage               base R22   base R15   ceded R22  ceded R15
==================  =========  =========  =========  =========
2_1_floorplan       6          4          6          6
2_2_macros          3          2          4          3
2_3_pins            2          2          2          3
2_4_scan            3          2          2          2
2_5_pdn             19         13         16         15
3_1_global_place    231        180        324        243
3_2_scan_stitch     5          3          5          5
3_3_detail_place    282        227        285        230
4_1_cts             430        331        407        333
5_1_grt             1,204      786        4,990      4,636
5_2_drt             2,843      2,905      3,587      3,494
5_2_correlation     70         69         79         65
5_3_route_repair    3,104      3,091      3,041      3,174
5_4_shift_repair    176        160        161        178
5_5_eco_slew        1,233      1,167      1,255      1,303
5_6_eco_setup       96         137        819        1,027
5_7_eco_move        80         99         687        858
6_final             309        263        337        452
Sum                 10,096     9,441      16,007     16,027
==================  =========  =========  =========  =========

The probe and trials below ran beside R22 from 01:45 to 05:55 UTC, mostly on
one thread each (load average up to 18 on 15 cores between 03:20 and 04:30),
so R22's stage times include that load. Ceded's chain of stages took
16,007 s (4 h 27 min).

Ceded's stage 5_1: cause of its run time
========================================

Stage 5_1 (``flow/global_route.tcl``) took 786 s in base and 4,636 s in
ceded in R15, and 1,204 s and 4,990 s in R22. The global route itself takes
about 100 s in both; the rest is repair on the global-route parasitics.

Probe P22 ran the unchanged stage on R21's ceded 4_1 database (checksum
1a2d9c4c2f3c61f9, equal to R22's) with a time stamp printed before each
command (no other change; its database equals R21's and R22's, 48636c0370aac4e7),
beside R22 on the same machine. Seconds for each command:

=============================================  ======
Command (ceded, original stage)                Probe
=============================================  ======
``global_route``, 50 congestion iterations     100
``repair_design`` (slew, capacitance, fanout)  3,733
``repair_timing -setup`` (round 1)             268
``repair_timing -hold``                        47
``repair_timing -setup`` (round 2)             124
``repair_design`` (after round 2)              687
antenna repair, checks, timing, write          267
Whole stage                                    5,249
=============================================  ======

A profile of the running process (``perf``, 6,002 samples over 30 s in the
first ``repair_design``) and its stack (``gdb``) show where the time goes:
``rsz::RepairDesign::repairNet`` asks ``est::EstimateParasitics::updateParasitics``
for the parasitics of each net it changed, which calls
``grt::GlobalRouter::updateDirtyRoutes`` and so FastRoute's maze routing
(``mazeRouteMSMD``, ``getOverflow2Dmaze``, ``Graph2D::getUsageRedV`` and
``getUsageRedH``: about 70% of the samples). Counting the calls with
breakpoints over 125 s: most updates took 0.4 s with one to three maze
passes, and one took about 108 s with 176 maze passes. When a repaired net's
new route overflows a tile, the incremental router does not accept the
overflow: it takes in the nets that cross the overflowing tiles, and more
around them while the overflow stays, and routes them all again. A few such
updates take most of the stage.

Where the overflow lies was read from trial E22a, in which the repair was
allowed to leave congestion (below): after the first ``repair_design`` one
tile overflowed, 1,713.6 to 1,720.8 um by 1,231.2 to 1,238.4 um, horizontal
capacity 7 and usage 8, with 8 nets. That tile row holds the pin edge of the
macros of row B (edge at 1,232.81 um), where Metal5 is left out of the global
route one tile beyond the macro (``macro_blocked_margin``, run R13), Metal4 is
blocked in the gap between the rows and the macro, and the macro's
obstruction covers most of the tile on Metal3. Ceded has the same macros on a
die narrowed by 181.92 um, so that its logic stands closer to those edges;
base's stage made no such update in its ``repair_design`` (103 s).

Trials
------

Each trial ran a copy of the stage on R21's 4_1 database of a revision, at 7
threads, beside R22 (load average 8 to 18 on 15 cores, so the times compare
only roughly), and stopped at the end of stage 5_1. Global-route timing is
the stage's own table (slow and fast corner, setup margin 0.80 ns in the
repair).

- E22a: the repairs reroute their nets with congestion allowed
  (``grt::set_allow_congestion 1`` after the first route and
  ``-allow_congestion`` on each incremental route), and one whole global
  route (50 congestion iterations) after the last repair removes the
  overflow. Ceded 2,519 s: ``repair_design`` 743 s, but the setup repair took
  791 s and the hold repair 229 s, since with the overflow kept every later
  update ran 50 maze passes (counted: 1,649 maze passes in 181 updates) trying
  to clear it. The whole route after the repairs needed 9 extra iterations and
  ended without overflow.
- E22b: as E22a with ``-congestion_iterations 3`` on the incremental routes.
  The updates still ran 50 maze passes each (counted), so that setting does
  not reach the incremental router; stopped after 18 minutes in
  ``repair_design``.
- E22c: congestion allowed only in the first ``repair_design``, then one whole
  global route (10 extra iterations, no overflow), then the setup and hold
  repairs and the last ``repair_design`` as in the original stage. Ceded
  2,317 s under the highest load (``repair_design`` 1,235 s, setup repair
  364 s, hold repair 49 s, round 2 171 s). Base 1,570 s (R22's unchanged stage:
  1,204 s at a lower load); base gains nothing, since its repair made no
  escalating update, and the whole route adds about 100 s.

===========  ==================  ==============  ==============  ==============
Revision     Stage 5_1           Setup slow ns   Hold fast ns    Wire um
===========  ==================  ==============  ==============  ==============
base         original (R21)      +0.534          +0.019          4,341,484
base         E22a                +0.536          +0.020          4,344,213
base         E22c                +0.616          +0.001          4,340,685
ceded        original (R21)      +0.608          +0.006          4,449,960
ceded        E22a                +0.631          +0.026          4,435,084
ceded        E22c                +0.555          +0.017          4,422,988
===========  ==================  ==============  ==============  ==============

(Wire: total global-route wire length of the last whole route of the stage;
for the original stage, which routes only once whole, that of its first
route, which the incremental routes then change.) The slew misses left at the end of the stage are the
same pins in all three ceded runs (``_46539_/S`` -0.60 ns, ``_45060_/S``
-0.39 to -0.40 ns, ``port_buffer_test_mode25772/X``), which the rounds of
stage 5_3 repair on extracted wires.

E22c's ceded database then went through the detailed-route stage 5_2 and the
report of global-route against extracted slack (5_2c), at 4 threads (the
Makefile pins 7; run beside R22), 5,508 s: 0 routing violations and 1
antenna net after two antenna rounds, as R21's stage 5_2. At the slow
corner after detailed routing, worst extracted setup -0.037 ns on
``u_scheduler.new_head[1]`` (R21: -0.027 ns on
``u_dequeue.sg_enter_count[9]``), and the mean difference against the
global-route estimate at the worst 100 endpoints 0.497 ns (R21: 0.493 ns),
largest 0.853 ns (0.847 ns). The 100th endpoint stands at +0.327 ns
(R21: +0.370 ns). The stages after 5_2 were not run on it.

Not adopted. E22c takes the ceded stage from about 5,200 s to about 2,300 s
on this machine and keeps the global-route figures of both revisions within
0.09 ns of setup, but every later stage of both revisions changes with it
(the whole route gives other guides), so it needs a build of both revisions
and their sign-off before it can go into the flow, and that did not fit
beside R22. Its first ``repair_design`` still spends about 700 s or more in
maze passes on the kept overflow at the pin edge of row B; the cause there is
the routing capacity of that tile row against the nets that run along it,
which the floorplan or the global-route blockages of the macro edges decide,
and it was not changed here.
