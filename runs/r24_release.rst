.. ==========================================================================
.. r24_release.rst: the build from an empty folder with the scaled
.. global-route estimate and the corrected fast-corner extraction (run R24)
.. ==========================================================================

==========================================================================
R24 Build from an empty folder with the scaled global-route estimate
==========================================================================

Commit 3c20a19 changes three things against R23's commit 4dd4799:

- ``flow/extract.tcl`` (commit f2d3aab): each corner's capacitance factor is
  applied to the extracted values, so that the fast SPEF of the repair
  stages 5_3 to 5_7 equals sign-off's on every net (before, 0.786 of the
  extracted capacitance instead of 0.88; record of R23, "Fast-corner
  parasitics of the repair stages").
- ``flow/common.tcl``, ``flow/settings.tcl``: the layer capacitances of the
  global-route estimate are multiplied by ``rc_grt_cap_factor`` = 1.15
  (probe P23 and trial E23a of R23's record), and the setup margin of the
  repair at global route is 0.35 ns instead of 0.80 ns.
- The stages that repair on global-route wires name the congestion report
  of their incremental routes before the first one and after each
  ``global_route -congestion_report_file`` (``name_incremental_congestion_report``
  in ``flow/common.tcl``); the hand-off manifest marks a build dirty only
  for changes to tracked files and counts untracked ones.

The run was on the machine of R23 (15 cores, 47 GiB), each layout stage at
7 threads as the Makefile pins.

R24, commit 3c20a19: ``make signoff RELEASE=1`` from an empty build folder
==========================================================================

``make signoff RELEASE=1`` in a fresh clone of commit 3c20a19 whose build
folder was empty at the start, started at 13:00 UTC and ended at 17:00 UTC:
wall time 240 minutes (``signoff: wall time 240 min``), against the goal of
5 hours. Synthesis ran once, the two layouts side by side at 7 threads a
stage, base's sign-off at ``-j 4`` beside the ceded layout, ceded's at
``-j 7``. Output in ``runs/r24_excerpts.txt`` (written by
``flow/release_record.py``).

- ``SIGNOFF PASS aqm-base: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults``
- ``SIGNOFF PASS aqm-ceded: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults``

Every own check passed and failed its damaged input (``runs/r24_excerpts.txt``).
The record group passed in both revisions against ``runs/signoff.csv`` as it
stood (18 of 18 items each). ``lock`` is not applicable in a clone outside
the project's own tree; ``signoff lock`` passes in the project.

Beside the end of R24 ran, on R24's build folder (clones of commit 3c20a19
with the build folder linked):

- the recording runs, ``signoff run signoff/aqm.toml -D variant=REVISION
  --record --only bench,size,placement,routing,power,slack,sdc,constrained,exceptions
  -j 4``, one for each revision, which renew the 16 figures of each revision
  in ``runs/signoff.csv`` (``N/A record 16 figures were written to
  runs/signoff.csv``; 9 checks passed in each, ``SIGNOFF PARTIAL`` as any
  ``--only`` run); the merged file is committed. The same runs on R23's
  build folder had been made earlier the same day and are replaced by these.
- the full DRC deck, ``signoff run signoff/aqm.toml -D variant=REVISION
  --only drc`` (not a release run, so the kit's extra rules run): base,
  ``-j 3`` at the lowest priority, 862 rules, 0 violations, 5,053 s
  (``PASS drc 3 of 3 items``); ceded,
  ``-j 8`` once its sign-off had ended, 862 rules, 0 violations, 4,223 s
  (``PASS drc 3 of 3 items``). SRAMs are the kit's black boxes and density
  was not checked in either run.

Sign-off figures of R24
-----------------------

==========================  ======================  ======================
Figure                      base                    ceded
==========================  ======================  ======================
Setup, func, slow           +0.253 ns               +0.120 ns
Setup, func, typical        +2.119 ns               +1.980 ns
Setup, func, fast           +2.956 ns               +2.900 ns
Hold, func, slow            +0.201 ns               +0.164 ns
Hold, func, typical         +0.120 ns               +0.094 ns
Hold, func, fast            +0.051 ns               +0.052 ns
Setup, shift, slow          +18.339 ns              +18.400 ns
Setup, shift, typical       +19.270 ns              +19.235 ns
Setup, shift, fast          +19.417 ns              +19.390 ns
Hold, shift, slow           +0.269 ns               +0.242 ns
Hold, shift, typical        +0.149 ns               +0.122 ns
Hold, shift, fast           +0.054 ns               +0.047 ns
Removal, shift, fast        +0.154 ns               +0.161 ns
clk at slow: insertion      1.811-2.107 ns          1.767-2.170 ns
clk at slow: skew           0.295 ns                0.403 ns
Routing                     0 (0 opens, 0 shorts)   0 (0 opens, 0 shorts)
DRC (590 rules)             0                       0
LVS                         11 of 11 clean          11 of 11 clean
Static drop VDD             0.063% (0.759 mV)       0.050% (0.596 mV)
Static drop VSS             0.058% (0.699 mV)       0.052% (0.621 mV)
Power, typical              62.70 mW                61.80 mW
Cell area                   792,038 um2             791,967 um2
Wire length                 3,504,888 um            3,582,780 um
Die                         6.127 mm2               5.759 mm2
==========================  ======================  ======================

(Insertion as the clock check prints it, minimum to maximum over the sinks;
the other corners are in ``runs/r24_excerpts.txt``.)

Against R23: base setup +0.236 to +0.253 ns and ceded +0.133 to +0.120 ns at
the slow corner; hold in ``shift`` at the fast corner base +0.020 to +0.054
ns and ceded +0.052 to +0.047 ns, both above R10's +0.035 ns. Base's worst
shift hold path is again a ``reg_clk`` to ``clk`` path of the register
port's held data (``u_reg_if.held_wdata[27]`` to ``cfg_seed[123]``; ceded
``u_reg_if.held_wdata[27]`` to ``cfg_seed[91]``), not a synchroniser input.

Hold at the fast corner, with the corrected extraction
------------------------------------------------------

With the fast SPEF of the repair stages now equal to sign-off's, the flow's
reading of hold at the fast corner agrees with sign-off's: base's shift
round (stage 5_4) started at +0.025 ns, added 5 hold buffers and ended at
+0.054 ns, which sign-off reads as +0.054 ns; ceded's ended at +0.046 ns,
sign-off +0.047 ns. In R23 the flow had read base's path 25 ps above
sign-off.

Correlation
-----------

Stage 5_2c, global-route estimate against extraction at the worst 100
endpoints after detailed routing, slow corner (``build/REVISION/reports/
correlation.txt``):

==========  ==============  ==============  ==============  ==============
Revision    Mean R23        Mean R24        Largest R24     Over 0.2 ns
==========  ==============  ==============  ==============  ==============
base        0.329 ns        0.002 ns        0.238 ns        1 of 100
ceded       0.497 ns        0.165 ns        0.295 ns        18 of 100
==========  ==============  ==============  ==============  ==============

Base repeats trial E23a's figures exactly (mean 0.002 ns, largest 0.238 ns
on ``law_value[10]``). In ceded the estimate is still optimistic by 0.165 ns
on average; the worst endpoints by slack are ``u_scheduler.new_head`` and
``new_tail`` (0.15 to 0.20 ns each), the largest differences are on the
CoDel decision registers (``dec_codel_low[29]`` 0.295 ns,
``dec_last_count[0]`` 0.289 ns), and probe P23 had found that ceded
needs a factor near 1.18 for a mean near zero. Open for ceded.

Setup of ceded after the repair rounds
--------------------------------------

Ceded's stage 5_1 ended at +0.266 ns on the scaled estimate and stage 5_2
at +0.066 ns after detailed routing. The repair rounds of stage 5_3 then
read:

==============  ==============  ==============
Round           Setup, slow     Hold, fast
==============  ==============  ==============
1 (start)       +0.066 ns       -0.011 ns
2               -0.523 ns       +0.034 ns
3               -0.094 ns       +0.027 ns
after           -0.074 ns       +0.034 ns
==============  ==============  ==============

Round 1 repaired hold at the fast corner on the corrected (heavier) fast
SPEF, 50 hold buffers on 63 endpoints, mostly SRAM data inputs, together
with the setup repair (37 buffers, 19 resized cells); after its ECO route
setup read -0.523 ns. In rounds 2 and 3 ``repair_timing`` stopped with
RSZ-0074 on net ``_07264_`` (its global route no longer reached both pins
after the ECO routes), and the flow's second, shorter call left -0.094 and
then -0.074 ns, with a run of 24 ``rebuffer`` cells on one side path. Stage
5_6 removed 35 buffers in 5 runs (one of 24) and ended at +0.066 ns; stage
5_7 moved 4 buffers next to their weak drivers and ended at +0.120 ns, which
sign-off reads as +0.120 ns. So in ceded the ECO stages close setup again
(they found nothing in R23). In base, stage 5_5 buffered one SRAM input
over the slew limit (ceded three), and stages 5_6 and 5_7 found nothing
(stages 5_5, 5_6 and 5_7 write the same database). Open: the aim that stage 5_6
trims and does not close is met in base and not in ceded.

Databases against R23
---------------------

sha256 of each written database, first 16 digits.

==================  ==================  ====================  ==================  ====================
Stage               base R24            against R23           ceded R24           against R23
==================  ==================  ====================  ==================  ====================
2_1_floorplan       665d855006e61e48    equal                 302f874839db92f9    equal
2_2_macros          c1bc3e8c6dfdeb9d    equal                 4dcea1c493e4a5c1    equal
2_3_pins            ad5bd734f3ef914a    equal                 1e359d8b0882cc71    equal
2_4_scan            3e249782fa3a33f4    equal                 68356175a2443b8c    equal
2_5_pdn             fb850603f7a6092d    equal                 eecb97607904accc    equal
3_1_global_place    0e1d9ea02689acb0    differs               9bb469f54cd60728    differs
3_2_scan_stitch     681843eeb0bbceb1    differs               d3e22c7e1bbc9f35    differs
3_3_detail_place    4b6cab1e9047a94f    differs               12fe5f22848920d1    differs
4_1_cts             b3a6127f9fb13b9a    differs               30d8d9e7d7eb0d0b    differs
5_1_grt             3fd19555e90c280e    differs               553bf393245d5090    differs
5_2_drt             f18250c42d59bedc    differs               976cabb871e4d721    differs
5_3_route_repair    18e2b487223d33b9    differs               58d846f46d7348fb    differs
5_4_shift_repair    01a4ede8ee111e8f    differs               1988afe5e67f7eee    differs
5_5_eco_slew        5ab180687c74ece6    differs               206127b0c513f6e2    differs
5_6_eco_setup       5ab180687c74ece6    differs               3cb614d71cb6c655    differs
5_7_eco_move        5ab180687c74ece6    differs               12dda99e64d86bf8    differs
6_final             9f8e38474c4ad23b    differs               ba93a5bcfa81f8ec    differs
==================  ==================  ====================  ==================  ====================

From stage 3_1 on every database differs from R23's, since the layer
capacitances set by ``set_layer_rc`` are stored in the database's
technology. The placement and the tree are unchanged: the DEF written from
stage 4_1 of R24 equals R23's byte for byte in both revisions (written with
``write_def`` from each database and compared with ``cmp``), and the logs of
stages 3_1 to 4_1 equal R23's.

Stage times
-----------

Seconds of wall time for each stage:

==================  =========  =========  =========  =========
Stage               base R24   base R23   ceded R24  ceded R23
==================  =========  =========  =========  =========
2_1_floorplan       5          6          4          7
2_2_macros          3          2          2          4
2_3_pins            2          3          2          2
2_4_scan            3          2          1          2
2_5_pdn             17         18         16         18
3_1_global_place    203        222        294        290
3_2_scan_stitch     5          4          4          5
3_3_detail_place    247        241        242        252
3_4_timing          14         14         13         16
4_1_cts             392        408        381        440
5_1_grt             683        1,012      1,580      1,733
5_2_drt             3,102      3,005      3,065      3,061
5_2_correlation     66         54         54         73
5_3_route_repair    2,023      3,268      2,947      3,117
5_4_shift_repair    517        734        1,344      1,392
5_5_eco_slew        557        1,347      1,028      536
5_6_eco_setup       78         87         540        105
5_7_eco_move        80         80         1,024      94
6_final             288        305        275        374
Sum                 8,285      10,812     12,816     11,521
==================  =========  =========  =========  =========

Base's chain took 8,285 s (R23 10,812 s): stage 5_1 683 s instead of
1,012 s with the lower setup margin, 5_3 2,023 s instead of 3,268 s. Ceded's
chain took 12,816 s (R23 11,521 s), of which 1,564 s in stages 5_6 and 5_7,
which had nothing to do in R23.

The hand-off manifests of R24 give the commit as
``3c20a190b3ca52e42047011dc924b9b321bf6a0a`` with ``untracked 0 files``: no
stage wrote into the working tree.
