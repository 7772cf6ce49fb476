.. ==========================================================================
.. r12_clean_build.rst: both revisions from an empty build folder
.. ==========================================================================

===============================================
R12 Both revisions from an empty build folder
===============================================

Run R12 built both revisions side by side in a fresh clone with an empty
build folder, at 7 threads a revision, with the flow of commit ad67dc6. The
clone was moved on twice while it ran, each time before the stage whose
script had changed: to 9053ca4 before stage 5_3 (antenna diodes once after
the rounds) and to d3b4893 before the ceded stage 5_6. The stamps of every
earlier stage matched those commits, so each database is the one that
d3b4893 builds. Base was signed off whole; ceded was signed off from the same
build. No SIGNOFF PASS came out of this run.

Repeatability
=============

Two runs of the base revision at 7 threads on the same inputs (flow of
commit bb0f03c) gave different global placements, and the cause was
``capture_chain``: it sorted the cells of each chain with ``lsort`` on their
handles, which hold object addresses. The row of each held capture cell
followed that order, and the placer reported a different fixed area in each
run (2,554,564.522 against 2,554,618.954 um2). Sorted by instance name, the
two runs wrote identical databases through global route:

=========  ==================  ==================
Stage      Run A (sha256)      Run B (sha256)
=========  ==================  ==================
2_5 pdn    fb850603f7a6        fb850603f7a6
3_1        3c568959bfa1        3c568959bfa1
3_2        c9177b44a00a        c9177b44a00a
3_3        ad554e01264b        ad554e01264b
4_1        01ccf035fd08        01ccf035fd08
5_1        42b61dd64125        42b61dd64125
=========  ==================  ==================

Global placement took 224 s at 1 thread and 231 s at 7, so the placer gains
nothing from threads here. Every stage is now pinned at 7 threads in the
Makefile. Detailed routing was not run twice.

Correlation
===========

Stage 5_2c extracts the routed database and compares its slack with the
global-route estimate at the worst 100 endpoints (slow corner, func):

===================  ===============  ==============  =====================
Build                Mean difference  Largest         Endpoints over 0.2 ns
===================  ===============  ==============  =====================
R10 base (before)    0.361 ns         1.169 ns        65 of 100
R12 base             0.409 ns         0.640 ns        98 of 100
R12 ceded            0.645 ns         0.910 ns        100 of 100
===================  ===============  ==============  =====================

The slew target of 0.75 ns for the repairs before routing removed the
``sg13g2_buf_1`` stages on long nets (R10's ``place18946``, 0.293 pF at
1.845 ns) and halved the largest difference. What remains is a bias. On the
ceded path to ``u_dequeue.sg_enter_count[9]/D`` the extracted arrival is
0.714 ns later than the estimate (10.155 against 9.441 ns), spread over 25
stages of 0.02 to 0.13 ns, with extracted loads 10 to 40% above the
estimate (``place18725/X`` 0.215 against 0.152 pF). The fitted wire
capacitance is low for the nets on these paths, and it is the next fix, in
the estimate itself.

With 0.3 ns of margin in the setup repair on global-route wires, base came
to +0.286 ns at global route and -0.147 ns after extraction, ceded to
+0.304 and -0.438 ns.

Repair rounds and stage 5_6
===========================

Moving the antenna repair out of the rounds cut a round to 12 to 15
minutes. Base closed in two rounds; ceded did not converge, because nets
that a repair creates are sized on the placement estimate, and after their
routing some came out slower than before.

=====  ==========  ==========  ==========  ==========  ===========
Build  Round 1     Round 2     Round 3     After       Stage 5_6
=====  ==========  ==========  ==========  ==========  ===========
base   -0.147      +0.110      +0.113      +0.113      met, no ECO
ceded  -0.438      -0.743      -0.239      -0.620      -0.591
=====  ==========  ==========  ==========  ==========  ===========

Stage 5_6 met RSZ-0074 on the ceded database again (``place18189/X``, the
route tree reaching 1 of 2 pins). A fresh global route did not cure it, a
repair without a loaded route crashed in ``getPinGridPositions``, and holding
each refused net (and then its cells too, after ODB-0372) moved the refusal
to the next net ten times with WNS between -0.62 and -0.44 ns. The stage now
repairs without buffering after a refusal: 275 cells resized and 70 pin
swaps, -0.619 to -0.591 ns after the ECO route, with no router violation.

Routing
=======

Base sign-off found one short: the route of ``net29663`` (from ``wire29664``
in the east clearance to ``desc_len[3]/SCD``) ran west on Metal5 over
``u_len3`` and came down at its pin edge (2582.88, 1232.7 um), where its Via4
met the macro's Metal4 ``VDD!`` pin and the Metal4 strip blocked in front of
the macro. A wire on Metal5 over a macro can come down only beyond the
macro's ends. The R10 ceded markers at the pin edge of ``u_sched1`` lay at
the same height (row B's north edge). Commit 478d5f5 takes the macros' areas
out of the global route on Metal5; on the base tree database of this run the
global route kept no overflow and +0.285 ns. It has not yet been routed in
detail.

Sign-off
========

Base, whole sign-off on the final database (worst slack by mode and corner,
ns):

======  ==========  ==========  ==========  ==========  ==========  ==========
Mode    Setup slow  Setup typ   Setup fast  Hold slow   Hold typ    Hold fast
======  ==========  ==========  ==========  ==========  ==========  ==========
func    +0.113      +1.932      +2.842      +0.170      +0.125      +0.052
shift   +18.097     +19.235     +19.391     +0.147      +0.061      +0.002
======  ==========  ==========  ==========  ==========  ==========  ==========

Its verdict was ``SIGNOFF FAIL aqm-base (not signed off): 27 passed;
failed: routing, lvs``. Both failures are the one short above (routing 4 of
7 items, lvs 10 of 11). DRC passed (3 of 3 items, 96 minutes, SRAMs as the
kit's black boxes, density not checked), and so did slack 42 of 42,
electrical 19 of 19, clocks, goals (die area within the locked bounds),
record, ir (0.758 mV, 0.06% on VDD; 0.698 mV on VSS), bench 16 of 16, gatesim
24 of 24 and mutants. The thinnest hold, +0.002 ns in shift at the fast
corner, and R10's +0.035 ns are removal checks from ``reg_rst_n`` at
``u_reg_reset.stage1`` and ``stage2``, the register-port reset synchroniser,
not a data synchroniser input.

Ceded, whole sign-off of the same build, ``SIGNOFF FAIL aqm-ceded (not
signed off): 26 passed; failed: electrical, record; open: slack``. DRC passed
(3 of 3 items, 93 minutes). Figures:
setup at the slow corner -0.591 ns in func, 259 endpoints, TNS -67.45 ns
(worst ``u_flow_update.x_hits[0]/Q`` to ``u_scheduler.new_head[28]/D``),
+1.846 typical and +2.845 fast; shift +18.508 ns or more; hold +0.144,
+0.099 and +0.043 ns in func, +0.224, +0.109 and +0.043 ns in shift. Routing
passed (6 of 6 items, no marker at the pin edges), and so did LVS (11 of 11
items). Electrical failed only on
the two pending rows of R10's capacitance pin, which no longer fails; the
rows are removed. Record failed on 3 of 18 figures that moved from R08's
(setup slack among them).

Own checks on both builds: xcheck, check-floorplan, scan-sim, check-clock,
check-pins, the revision comparison and the hand-off reading check passed,
and every damaged input failed its check. Insertion delay and skew at the
slow corner (own script, extracted): base clk 1.846 to 2.161 ns, skew 0.315
ns, reg_clk 2.056 to 2.134 ns, 0.078 ns; ceded clk 1.796 to 2.146 ns, 0.350
ns, reg_clk 2.076 to 2.109 ns, 0.033 ns.

Stage times
===========

Seconds at 7 threads, each revision beside the other:

========  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
Revision  3_1   3_3   4_1   5_1   5_2   5_2c  5_3   5_4   5_5   5_6   6_1
========  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
base      206   223   312   334   2544  45    2243  147   990   137   280
ceded     253   237   325   1759  2396  47    2748  133   1008  1235  247
========  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====

The ceded global route took 29 minutes, five times the base one; its log has
not been read for the cause. Stage 5_5 took 16 minutes, since its buffers
are routed with a full pass of the detailed router.

Open
====

- The estimate's bias (0.4 to 0.65 ns) and the ceded rounds that lose ground.
- The decision logic of ``u_dequeue`` lies partly in band N on the worst
  ceded paths (R10 trial: ``rd2_pkt[0]`` to ``dec_drop_next[6]`` crosses the
  spine twice, through ``_25684_`` at 1724.6, 1326.8 um), because
  ``u_len2`` and ``u_len3`` and the flow window registers are in band N.
- Metal5 out of the global route over the macros, to be routed in detail.
- ``runs/signoff.csv`` was not recorded from this build; base's figures lay
  within its bounds (record 18 of 18 items).
