.. ==========================================================================
.. r23_release.rst: the build from an empty folder with the shorter global-route
.. stage and the shift hold target (run R23), probe P23 and trial E23a on the
.. global-route estimate, and the full DRC deck on ceded's R22 layout
.. ==========================================================================

==========================================================================
R23 Build from an empty folder in 232 minutes
==========================================================================

Commit 4dd4799 changes two stages against R22's commit 385fa33:

- Stage 5_1 (``flow/global_route.tcl``): the first slew repair reroutes its
  nets with congestion allowed, and one whole global route follows it before
  the setup and hold repairs (trial E22c of run R22's record, where the
  cause is read: each incremental update of that repair that overflowed a
  tile at the pin edge of macro row B rerouted the nets around it for up to
  50 maze passes).
- Stage 5_4 (``flow/route_repair.tcl``, ``flow/settings.tcl``): the shift
  round runs while hold in ``shift`` is under 0.05 ns at a corner
  (``shift_hold_target``), not only under 0. In R22 the round was skipped in
  base, whose shift hold at the fast corner read +0.011 ns in the flow and
  +0.004 ns at sign-off.

All runs were on the machine of R22 (15 cores, 47 GiB), each layout stage at
7 threads as the Makefile pins.

R23, commit 4dd4799: ``make signoff RELEASE=1`` from an empty build folder
==========================================================================

``make signoff RELEASE=1`` in a fresh clone of commit 4dd4799 whose build
folder was empty at the start, started at 07:18 UTC and ended at 11:14 UTC:
wall time 232 minutes (3 h 52 min), against the goal of 5 hours. Synthesis
ran once, the two layouts side by side at 7 threads a stage, base's sign-off
at ``-j 4`` beside the ceded layout, ceded's at ``-j 7`` beside the end of
base's sign-off. Output in ``runs/r23_excerpts.txt``.

- ``SIGNOFF PASS aqm-base: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults``
- ``SIGNOFF PASS aqm-ceded: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults``

Every own check passed and failed its damaged input (``runs/r23_excerpts.txt``).
The record group passed in both revisions against ``runs/signoff.csv`` as it
stood (base from R15, ceded from the recording run on R19's build).
Recording runs on R23's build (``signoff run signoff/aqm.toml -D
variant=REVISION --record -j 7``, one for each revision, side by side from
11:14 UTC) passed 26 checks (DRC running; goals and record come last); a
run that is not a release runs the
kit's extra DRC rules as well, which had not ended at 12:45 UTC, and both
runs were stopped then, so ``runs/signoff.csv`` was not recorded from R23. ``lock`` is not applicable in a clone
outside the project's own tree; ``signoff lock`` passes in the project.

Beside R23 ran probe P23 and trial E23a (below, 2 to 4 threads at the lowest
priority) and the full DRC deck on R22's ceded GDS (2 threads, lowest
priority).

Sign-off figures of R23
-----------------------

==========================  ======================  ======================
Figure                      base                    ceded
==========================  ======================  ======================
Setup, func, slow           +0.236 ns               +0.133 ns
Setup, func, typical        +2.260 ns               +2.070 ns
Setup, func, fast           +3.040 ns               +2.951 ns
Hold, func, slow            +0.195 ns               +0.169 ns
Hold, func, typical         +0.119 ns               +0.101 ns
Hold, func, fast            +0.049 ns               +0.052 ns
Setup, shift, slow          +18.105 ns              +18.359 ns
Setup, shift, typical       +19.223 ns              +19.257 ns
Setup, shift, fast          +19.381 ns              +19.406 ns
Hold, shift, slow           +0.254 ns               +0.249 ns
Hold, shift, typical        +0.122 ns               +0.125 ns
Hold, shift, fast           +0.020 ns               +0.052 ns
Removal, shift, fast        +0.186 ns               +0.175 ns
clk at slow: insertion      1.837-2.172 ns          1.765-2.114 ns
clk at slow: skew           0.335 ns                0.349 ns
Routing                     0 (0 opens, 0 shorts)   0 (0 opens, 0 shorts)
DRC (590 rules)             0                       0
LVS                         11 of 11 clean          11 of 11 clean
Static drop VDD             0.058% (0.692 mV)       0.049% (0.591 mV)
Static drop VSS             0.058% (0.699 mV)       0.052% (0.622 mV)
Power, typical              62.73 mW                61.75 mW
Cell area                   791,842 um2             791,663 um2
Wire length                 3,501,772 um            3,582,834 um
Die                         6.127 mm2               5.759 mm2
==========================  ======================  ======================

(Insertion as the clock check prints it, minimum to maximum over the sinks;
the other corners are in ``runs/r23_excerpts.txt``.)

Against R22: base setup +0.126 to +0.236 ns and ceded +0.113 to +0.133 ns at
the slow corner; ceded's stages 5_6 and 5_7 now find nothing to do (their
databases equal stage 5_5's), since the repair rounds of stage 5_3 end at
+0.133 ns in ceded (R22: -0.157 ns), so the setup ECO no longer closes
timing in either revision.

Shift hold at the fast corner: base +0.004 to +0.020 ns, ceded +0.045 to
+0.052 ns. Base's shift round added 6 hold buffers on the ``reg_clk`` to
``clk`` paths of the register port's held data; the flow then read +0.045 ns
at the fast corner, sign-off +0.020 ns on ``u_reg_if.held_wdata[21]`` to
``cfg_seed[117]``: on this path the flow's reading is 25 ps above
sign-off's, not the 7 ps of R22's worst path, so the target of 0.05 ns did
not reach R10's +0.035 ns at sign-off. The cause is in the flow's
extraction (below); open until a build with its fix.

Fast-corner parasitics of the repair stages
-------------------------------------------

Probe ``flow/probe_path_slack.tcl`` on R23's base 6_final database, fast
corner, ``shift`` constraints, path ``u_reg_if.held_wdata[21]/CLK`` to
``cfg_seed[117]/D``:

===========================================================  ==========
SPEF read                                                    Hold slack
===========================================================  ==========
The flow's extraction, slow then fast (stages 5_3 to 5_7)     +0.0451 ns
The same extraction with the fix below                       +0.0204 ns
Sign-off (its own report)                                    +0.0203 ns
===========================================================  ==========

The capture clock reaches ``cfg_seed[117]`` 34 ps later in sign-off's
report than in the flow's, on the long ``clk`` trunk nets. By
``flow/probe_spef_ratio.py`` the flow's fast SPEF holds exactly 1/1.12 of
sign-off's capacitance on every net (1.120 in every size class, resistance
equal), its slow SPEF exactly sign-off's. ``flow/extract.tcl`` took each
corner's factor relative to the one before (1.12 for slow, then 0.88 / 1.12
for fast), but ``adjust_rc`` scales the extracted values, not those of the
corner written before, so the fast SPEF of the repair stages held 0.786 of
the extracted capacitance instead of 0.88, and every hold repair at the fast
corner in stages 5_3 to 5_7 worked on light wires. The hand-off views, which
extract one corner a session, are not affected (their fast SPEF equals
sign-off's on every net).

The fix applies each factor to the extracted values. Run on the same
database with corners slow then fast, its SPEF files equal sign-off's in
capacitance on every net at both corners (ratio 1.000), and the probe reads
+0.0204 ns on the path. It is committed after R23 and has not been through a
build: it changes stages 5_2c to 5_7 of both revisions (slow figures stay,
fast hold repair sees heavier wires).

Databases against R22
---------------------

sha256 of each written database, first 16 digits; E22c: the trial of R22's
record, stage 5_1 and (ceded) stage 5_2.

==================  ==================  ====================  ==================  ====================
Stage               base R23            against R22           ceded R23           against R22
==================  ==================  ====================  ==================  ====================
2_1_floorplan       665d855006e61e48    equal                 302f874839db92f9    equal
2_2_macros          c1bc3e8c6dfdeb9d    equal                 4dcea1c493e4a5c1    equal
2_3_pins            ad5bd734f3ef914a    equal                 1e359d8b0882cc71    equal
2_4_scan            3e249782fa3a33f4    equal                 68356175a2443b8c    equal
2_5_pdn             fb850603f7a6092d    equal                 eecb97607904accc    equal
3_1_global_place    3c568959bfa132f4    equal                 146259134dbf2603    equal
3_2_scan_stitch     c9177b44a00a4546    equal                 9a6edacef38d484f    equal
3_3_detail_place    49751e419e928a1e    equal                 c12a9e4373a0e448    equal
4_1_cts             29f76593d844d3a9    equal                 1a2d9c4c2f3c61f9    equal
5_1_grt             c072f04cf4231f98    differs (E22c equal)  c6f1f0877746d165    differs (E22c equal)
5_2_drt             0be11b1f3fd7f5c0    differs               f57b8331e7e0c0ca    differs (E22c equal)
5_3_route_repair    2773b873df41e68f    differs               5bf8b2d564254823    differs
5_4_shift_repair    31cced329f4b3347    differs               f3d54e2ded300ddd    differs
5_5_eco_slew        ffbd76da695112fa    differs               f82120cc69f696f5    differs
5_6_eco_setup       ffbd76da695112fa    differs               f82120cc69f696f5    differs
5_7_eco_move        ffbd76da695112fa    differs               f82120cc69f696f5    differs
6_final             41e78e54b8c41787    differs               8647837c91b0e63e    differs
==================  ==================  ====================  ==================  ====================

Stages up to 4_1 equal R22's; both revisions' stage 5_1 equals trial E22c's
(whose script differed from the committed one by time stamps only), and
ceded's stage 5_2 equals E22c's detailed route, which ran at 4 threads.

Stage times
-----------

Seconds of wall time for each stage:

==================  =========  =========  =========  =========
Stage               base R23   base R22   ceded R23  ceded R22
==================  =========  =========  =========  =========
2_1_floorplan       6          6          7          6
2_2_macros          2          3          4          4
2_3_pins            3          2          2          2
2_4_scan            2          3          2          2
2_5_pdn             18         19         18         16
3_1_global_place    222        231        290        324
3_2_scan_stitch     4          5          5          5
3_3_detail_place    241        282        252        285
3_4_timing          14         16         16         18
4_1_cts             408        430        440        407
5_1_grt             1,012      1,204      1,733      4,990
5_2_drt             3,005      2,843      3,061      3,587
5_2_correlation     54         70         73         79
5_3_route_repair    3,268      3,104      3,117      3,041
5_4_shift_repair    734        176        1,392      161
5_5_eco_slew        1,347      1,233      536        1,255
5_6_eco_setup       87         96         105        819
5_7_eco_move        80         80         94         687
6_final             305        309        374        337
Sum                 10,812     10,112     11,521     16,025
==================  =========  =========  =========  =========

Ceded's stage 5_1 took 1,733 s against 4,990 s, and its chain of stages
11,521 s against 16,025 s. The shift round costs 560 s in base and 1,230 s
in ceded (stage 5_4: 734 and 1,392 s against 176 and 161 s). Ceded's
sign-off took 36 minutes at ``-j 7``.

The global router wrote the congestion report of two incremental routes of
ceded's stage 5_3 to files named ``\005`` and
``_68c9aa3828560000_p_odb__dbInst`` in the working tree (255 bytes each, one
horizontal overflow at the tile of 1,713.6 to 1,720.8 um by 1,231.2 to
1,238.4 um, the tile of probe P22), in place of the file that the script
names: the report path that the router keeps is lost between the calls. The
hand-off manifests of R23 therefore give the commit as
``4dd4799d9536045fcb1f0f945d9a2b07016a115d-dirty``: the tracked files were
those of the commit, and these two files were the only ones added. Open.

Correlation: the capacitance of the global-route estimate (probe P23)
======================================================================

Stage 5_2c reads the global-route estimate 0.46 to 0.50 ns optimistic on
average at the worst 100 endpoints after detailed routing (R15 to R23), and
the repair at global route carries a setup margin of 0.80 ns to cover it.
Probe P23 (``flow/probe_estimate_scale.tcl``, a probe and not a flow stage)
times the same 100 endpoints on R22's routed databases (stage 5_2, checksums
b3ba83df96947dbb and 3a2e685102ad3c29), first on the extraction and then on
the global-route estimate of the same guides, with the estimate's per-layer
capacitance, and in one case its resistance, multiplied by a factor. It ran
beside R23 at 2 threads with the lowest priority. Mean and largest
difference are estimate less extracted slack; arrival and capture clock are
the mean differences of the data arrival and of the capture clock's arrival.

===========  =============  ========  ========  ===========  ==========  ==========
Revision     Factors        Mean ns   Largest   Over 0.2 ns  Arrival ns  Capture ns
===========  =============  ========  ========  ===========  ==========  ==========
base         C 1.00         +0.461    0.684     100          -0.413      +0.089
base         C 1.10         +0.209    0.385     61           -0.083      +0.152
base         C 1.15         +0.074    0.246     1            +0.085      +0.185
base         C 1.18         -0.007    0.189     0            +0.187      +0.204
base         C 1.20         -0.061    0.236     6            +0.254      +0.217
base         C 1.15, R 0.9  +0.088    0.247     7            +0.059      +0.173
ceded        C 1.00         +0.493    0.847     100          -0.481      +0.054
ceded        C 1.10         +0.239    0.510     62           -0.168      +0.113
ceded        C 1.15         +0.106    0.340     15           -0.006      +0.142
ceded        C 1.18         +0.031    0.236     1            +0.085      +0.158
ceded        C 1.20         -0.023    0.168     0            +0.151      +0.170
===========  =============  ========  ========  ===========  ==========  ==========

A factor of 1.15 to 1.18 on the layers' capacitance brings the mean to
within 0.1 ns and every endpoint to within about 0.25 ns in both revisions.
The estimate's clock nets take the same layer values (the clock wire values
of ``set_wire_rc -clock`` do not reach the estimate on global-route guides:
the probe's clock-only factor changed nothing), and their capture arrival,
already 0.05 to 0.09 ns later than extracted, grows with the factor, so the
data paths alone need more than the mean factor of their nets.

Net by net (``flow/probe_spef_ratio.py`` on the estimate written as SPEF and
the slow-corner extraction of the same databases), the extraction holds 6 to
12% more capacitance than the estimate on nets of 10 to 40 fF and 0 to 9% on
longer nets, and 23% less on nets under 5 fF; its resistance is 10 to 30%
lower on nets under 40 fF and equal on nets over 160 fF:

==================  ======  ======  =========  =========  =========  =========
Estimated C (fF)    Nets    Nets    C base     C ceded    R base     R ceded
==================  ======  ======  =========  =========  =========  =========
0 to 5              24,725  24,373  0.768      0.766      0.701      0.701
5 to 10             4,703   4,770   0.985      0.990      0.798      0.801
10 to 20            4,219   4,316   1.065      1.073      0.846      0.855
20 to 40            2,633   2,783   1.112      1.118      0.886      0.898
40 to 80            1,505   1,452   1.045      1.061      0.931      0.933
80 to 160           1,078   1,126   0.996      1.037      0.953      0.965
over 160            518     563     1.068      1.089      1.014      1.012
==================  ======  ======  =========  =========  =========  =========

(Nets: base, then ceded. Ratios are extracted over estimated sums; 6,960
nets in each revision have no wire in the estimate, their pins lying in one
global-route tile, and are left out.)

The layer values of ``flow/rc_estimate.tcl`` were fitted on run R07's routed
nets by least squares over their routed lengths, so long nets set them; the
nets of 10 to 80 fF that make up the worst paths, and their detours beyond
the guides, are under-read. Neither the placement estimate (the wire values)
nor the short nets call for the same factor.

Trial E23a: the estimate with the factor, at global route and after detailed routing
====================================================================================

E23a ran stages 5_1, 5_2 and 5_2c of base on R22's clock-tree database
(equal to R23's), in a separate build folder, with the layers' capacitance of
the estimate times 1.15 (all three corners) and the setup margin of the
repair at global route lowered from 0.80 to 0.35 ns (the old margin less the
mean difference it covered), at 3 and 4 threads at the lowest priority
beside R23.

===============================  ==============  ==============
Base                             R23             E23a
===============================  ==============  ==============
Stage 5_1, setup at slow         +0.616 ns       +0.329 ns
Stage 5_1, hold at fast          +0.001 ns       +0.025 ns
After detailed route, worst      +0.240 ns       +0.264 ns
After detailed route, 100th      +0.548 ns       +0.503 ns
Correlation, mean                0.329 ns        0.002 ns
Correlation, largest             0.601 ns        0.238 ns
Endpoints over 0.2 ns            94 of 100       1 of 100
Antenna nets after stage 5_2     3               5
===============================  ==============  ==============

(R23's global-route slack is on the unscaled estimate at a margin of 0.80
ns, E23a's on the scaled estimate at 0.35 ns. R23's base correlation of
0.329 ns differs from R22's 0.461 ns since E22c's whole route gives other
guides.)

With the factor the global-route estimate meets the correlation target in
base (mean 0.002 ns, one endpoint at 0.238 ns), and the routed slack is the
same within 0.05 ns. Not adopted in R23, which was running: the factor
changes every stage from 5_1 onward of both revisions and needs a build and
sign-off of both. Ceded was not run with it.

Full DRC deck on ceded's layout of R21 and R22
==============================================

``signoff run signoff/aqm.toml -D variant=ceded --only drc -j 2`` (not a
release run, so the kit's extra rules run) on R22's build folder, whose ceded
GDS is that of R21 and of release 1.2: 862 rules, 0 violations, 13,149 s at
the lowest priority beside R23 (``PASS drc 3 of 3 items``). R23's layouts of
both revisions have had the 590 rules of the release run only.
