.. ==========================================================================
.. r13_margin_trial.rst: global-route margin, one make signoff started
.. ==========================================================================

==================================================
R13 Global-route setup margin, base and ceded
==================================================

Run R13 started ``make signoff`` in a fresh clone of commit 236e957 with an
empty build folder, both revisions side by side at 7 threads each. It was
meant as the release run. The base build stopped, and the ceded revision was
built and signed off (313 min for the whole make signoff):

- The base build stopped in stage 5_3, round 3, on RSZ-0074 (the resizer
  could not build the tree of ``net14911`` from its global route, found a
  route to 1 of 2 pins), in the repair of slew after the setup repair. Commit
  1bdd7ab makes such a refusal end that repair and lets the round go on.
- The ceded build went on. The clone moved to commit 1bdd7ab after the ceded
  stage 5_3 had started, and before stage 5_4, whose script changed. The
  change only acts on a refusal, which did not come in ceded stage 5_3, so
  every ceded database is the one that 1bdd7ab builds.

Its inputs differ from R12's (commit d3b4893) in three changes: Metal5 left
out of the global route over the macros (478d5f5), the global-route setup
margin raised from 0.30 to 0.80 ns (ad525d0) and the timing models written
without the input drivers (236e957). Stages 2_5 to 4_1 wrote the same
databases as R12 in both revisions (sha256 of 4_1: base 29f76593d844, ceded
1a2d9c4c2f3c), and the base stages 2_5, 3_1 and 3_3 the same as R14's.

Ceded sign-off
==============

``SIGNOFF FAIL aqm-ceded (not signed off): 24 passed; failed: routing, lvs,
slack, electrical; open: record``. Slack failed only on its pending row from
R12, under which nothing failed any more: setup and hold were met at every
corner in both modes (worst slack, from the sign-off reports):

=======  ===========  ===========  ===========  ===========  ===========  ===========
Mode     setup slow   setup typ    setup fast   hold slow    hold typ     hold fast
=======  ===========  ===========  ===========  ===========  ===========  ===========
func     +0.155       +2.083       +3.018       +0.180       +0.105       +0.056
shift    +18.308      +19.236      +19.390      +0.243       +0.117       +0.045
=======  ===========  ===========  ===========  ===========  ===========  ===========

Routing and LVS failed on one short, ``net27256`` on Via4 to VDD at 1317.12,
1232.70 um, at the pin edge of ``u_sched1`` (see below). Electrical failed on
one SRAM input, ``u_len3/B_ADDR[3]`` at 0.6082 ns against 0.5952 ns, a load of
a net that stage 5_5 had buffered at ``u_len0``; stage 5_5 now buffers again
until no pin is over (three passes at most), and on the R13 ceded database it
cleared the pin in one more pass (1 pin to 0, 1 buffer). DRC passed, 3 of 3
items (6,696 s). Record: cell area 792,130 um2, wire length 3,591,400 um and
setup +0.155 ns lie outside R08's figures in runs/signoff.csv, which the
release run renews. The base sign-off of the same make signoff had no
database to read and is no verdict on the design.

Setup margin at global route
============================

R12's repair at global route reached its margin of 0.30 ns, and detailed
routing then read 0.41 ns (base) and 0.645 ns (ceded) less on average at the
worst 100 endpoints. With a margin of 0.80 ns the repair reached less than
its margin, but started routing well above zero (slow corner, func; the
first row of each stage 5_3 is the extraction of the detailed route):

=====================  ==============  ==============  ==============  ==============
Step                   R12 base        R13 base        R12 ceded       R13 ceded
=====================  ==============  ==============  ==============  ==============
Global route (est.)    +0.286          +0.628          +0.304          +0.388
After detailed route   -0.147          +0.195          -0.438          +0.044
After round 1          +0.110          +0.228          -0.743          -0.093
After round 2          +0.113          +0.228          -0.239          +0.154
After round 3          ..              stopped         -0.620          +0.154
=====================  ==============  ==============  ==============  ==============

The ceded repair at global route stopped at +0.478 ns on
``drop_buf_reg[6]/D`` (RSZ-0062) and read +0.388 ns after the last
electrical repair of the stage; base stopped at +0.628 ns on
``u_flow_update.sched_word[0]/D``. The stage took longer: base 1,116 s (R12
334 s), ceded 2,307 s (R12 1,759 s).

Correlation
===========

Stage 5_2c, extracted against global-route slack at the worst 100
endpoints after detailed routing (slow corner, func):

===========  ===============  ==============  =====================
Build        Mean difference  Largest         Endpoints over 0.2 ns
===========  ===============  ==============  =====================
R12 base     0.409 ns         0.640 ns        98 of 100
R13 base     0.447 ns         0.645 ns        100 of 100
R12 ceded    0.645 ns         0.910 ns        100 of 100
R13 ceded    0.372 ns         0.865 ns        58 of 100
===========  ===============  ==============  =====================

The margin does not change the estimate, so the difference stays; it is met
by margin, not by correlation. A reading of the estimate on the ceded R12
database (every fifth signal net, wire capacitance at the slow corner,
extracted over global-route estimate) gave 0.81 to 0.87 on nets under 10 fF,
1.10 on nets of 10 to 30 fF and 1.06 to 1.07 above. On the worst R12 ceded
path (``now[3]`` to ``u_dequeue.sg_enter_count[9]``, 0.84 ns apart), 0.13 ns
came from the capture clock (1.744 ns extracted against 1.874 ns estimated)
and the rest from loads 20 to 40% above the estimate on the path's long nets
(``place18725``: 0.215 against 0.152 pF), carried along 25 stages as slew.
A single scale on the estimate's capacitance would not remove this: the short
nets are already overestimated.

Router markers at the macro pin edges
======================================

Detailed routing left markers that its iterations did not clear, at the
north pin edge of row B (y = 1232.81 um): base 20 (nets ``net28736`` at
``u_codel3`` and ``desc_len[4]$_DFFE_PP_.Q`` at ``u_len3``), ceded 6 after
stage 5_3 (``net27256`` at ``u_sched1``, reported 5 times each, 30 lines). The
global-route guide of ``desc_len[4]$_DFFE_PP_.Q`` runs on Metal5 in the tile
row from 1231.2 to 1238.4 um, which the macro edge crosses; the region
adjustment of 478d5f5 had kept the Metal5 capacity of such tiles. The router
put the net on a Metal5 track over the macro and jogged on Metal4 through the
macro's obstruction and the blocked gap in front of it.

Commit 237c4bc blocks Metal5 one tile (7.2 um) beyond each macro edge. On the
base placement of R13, the global route then left 2 Metal5 guides over a
macro (2 nets, at a macro's west end), against 92 on 73 nets with 478d5f5's
region, with no overflow and the same wire length (4,341,484 um against
4,341,513 um). Run R14 built base with it (commit 237c4bc, a worktree with its own empty
build folder, 7 threads): detailed routing ended with no marker (18,656
violations in the first iteration, 0 after the fifth, 0 after the antenna
route), stages 5_3 and 5_5 left none, and setup after stage 5_6 read +0.126
ns with hold +0.156 ns (slow) and +0.028 ns (fast) on the flow's own
extraction. R14 was not signed off.

A clean-up that removes the wires of the nets named in the markers and routes
them again was tried on the R13 base database after detailed routing: the
first pass cleared ``net28736`` (20 markers to 5), the second made it 11 on
``desc_len[4]$_DFFE_PP_.Q``, whose guide was still across the edge. It was not
taken into the flow.

Timing models
=============

From 236e957 the timing models are written without the SDC's input driving
cells. On the R12 base database the fast model's clock-to-output arcs came
out 20 ps lower (for example 1.082 to 1.062 ns at the first index), and the
setup and hold constraints of the inputs moved by about 12 ps. The hand-off
check compares the model with the routed block, with its own drivers, within
0.10 ns; it has not yet run on these models.

Stage times
===========

Seconds at 7 threads (R13):

=======  ======  ======  ======  ======  =====  ======  ======  ==========
Build    3_1     3_3     4_1     5_1     5_2    5_2c    5_3     5_4 to 6_2
=======  ======  ======  ======  ======  =====  ======  ======  ==========
base     206     221     346     1,116   3,761  74      stop    ..
ceded    244     223     359     2,307   3,882  65      3,468   1,291
=======  ======  ======  ======  ======  =====  ======  ======  ==========

R14 base: 3_1 222, 3_3 249, 4_1 342, 5_1 993, 5_2 3,207, 5_2c 69, 5_3
3,206, 5_4 230, 5_5 1,369, 5_6 187, 6_1 369 s. Correlation on R14 base:
0.461 ns mean, 0.684 ns largest, 100 of 100 over 0.2 ns.
