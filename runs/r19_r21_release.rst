.. ==========================================================================
.. r19_r21_release.rst: stage 5_7 moves buffers to their drivers; ceded
.. meets setup (runs R18 to R21, trials E18a and E20a)
.. ==========================================================================

==========================================================================
R19 to R21 Stage 5_7 moves buffers to their drivers; ceded meets setup
==========================================================================

R17 left ceded 0.005 ns short of setup on one endpoint, on a path whose
slowest stages are cells without a larger size in the library, each driving
one buffer that the placement repair put near the far loads. This record
covers the stage that moves such buffers to their drivers (commit 0a8e117),
its trial, the run that built it (R19), the release run on the commit that
recorded R19's figures (R20), the one-pass setup ECO of stage 5_6 (trial
E20a, commit 8e11307), and the release run of that flow (R21).

All runs were on the machine of R15 (15 cores, 47 GiB), each layout stage at
7 threads as the Makefile pins and each sign-off at ``-j 7``.

Cause
=====

The worst ceded path of R17 (sign-off report, slow corner, ``func``), from
``u_flow_update.x_hits[0]`` to ``u_scheduler.new_head[1]``, -0.0052 ns,
read with the placed position of each cell (x, y in um):

=======================  ===============  ================  =====  ========  =========
Driver                   Cell             Buffer it drives  um     Load fF   Delay ns
=======================  ===============  ================  =====  ========  =========
``_30961_`` (1332,1497)  ``nand3_1``      ``place13970``    143.5  34.6      0.524
``_28047_`` (1574,1285)  ``nand3_1``      ``place14243``    129.2  36.3      0.449
``_27939_`` (1556,764)   ``a221oi_1``     ``place14596``    97.9   23.8      0.396
``place14758`` (1555,1346) ``buf_8``      ``fanout27746``   572.3  145.1     0.175
=======================  ===============  ================  =====  ========  =========

(um: Manhattan distance between the driver's output pin and the buffer's
input pin; the buffer is the net's only load.) Each of the first three
stages drives the whole wire from a cell of the smallest size, which has no
larger size in the library, and the buffer, which could drive it, sits at
the far end. The path also crosses the corridor between two SRAM rows twice
(y 1,346 to 786 and 680 to 1,240 um), which is the placement of the logic
of its two sources and is not changed here. Stage 5_6 could not mend the
stages: it cannot size those cells up, and the resizer refuses the buffer
move on this database (RSZ-0074, record of R16 and R17).

Stage 5_7
=========

``flow/eco_move.tcl`` (commit 0a8e117), a new stage between 5_6 and 6_final,
on the routed database with its extraction: every buffer on the data part of
a path below 0.10 ns at the slow or fast corner, whose input net has that
buffer as its only load, no port and a driver pin at least 30 um away, is
placed next to its driver (abutting it on the east side in its row) and
legalised; hold is repaired, the changed nets are routed again by ECO, the
database is extracted again, and the result is kept only if its setup is
better and its hold met. A database with 0.10 ns of setup at every corner
goes on unchanged. The walk along a path stops at the launching register,
so that no clock buffer is taken: the first probe of trial E18a walked on
into the launch clock path, took two trunk buffers (``trunk_clk_11`` and
``trunk_clk_12``) and read -0.071 ns of hold at the fast corner on the
placement estimate; it was not routed.

Trial E18a (not part of a build), on a copy of the ceded 5_6 database of R17
in a build folder of its own, 4 threads: four buffers moved (the table
above), 12 instances new or moved after legalisation, 34 nets routed again,
router 0 violations, antennas 0. Slow corner, ``func``: -0.005 ns before,
+0.107 ns on the placement estimate of the moved nets, +0.113 ns extracted
after the ECO route.

R18: a clean build, stopped
===========================

``make signoff RELEASE=1`` on commit 254e5b5 from an empty build folder was
started at the same time as trial E18a and stopped after 50 minutes
(base in stage 5_2, ceded in stage 5_1), to give its cores to R19 once stage
5_7 existed: a whole build from an empty folder takes about five and a half
hours (below), more than the time set aside for the run and its
record. It gave no result. Its stage times to that point, beside E18a and
R19: base 3_1 218 s, 3_3 239 s, 4_1 384 s, 5_1 1,208 s; ceded 3_1 272 s, 3_3
258 s, 4_1 423 s (R15 alone: 180, 227, 331, 786 and 243, 230, 333 s).

R19, commit 0a8e117
===================

``make signoff RELEASE=1`` in a fresh clone of commit 0a8e117. The build
folder held copies of R17's (synthesis and both revisions through stage 6_2,
with their content keys); make redid stage 5_7 and what follows it. Base's
stage 5_7 found 0.126 ns of setup and went on unchanged (99 s), so that its
6_final database, GDS and views equal R15's (stage 6_2 found its key
unchanged); ceded's took 785 s. Wall time 67 minutes. Its output is in
``runs/r19_excerpts.txt``, written by ``flow/release_record.py``.

- ``SIGNOFF PASS aqm-base: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults``
- ``SIGNOFF FAIL aqm-ceded (not signed off): 27 passed; failed: slack, record; not applicable: lock, frozen, rebuilt, levels, faults``

Both failed items of ceded follow from the fix, not from a miss: ``slack``
failed only on its pending row (``nothing fails under the pending row
aqm-ceded:slack:setup/func/slow_1p08V_125C: remove the row``), and ``record``
on the recorded setup slack (+0.11311 ns against R15's -0.10988 ns, more
than 2% of the period apart). Every item of the timing, layout and
electrical groups passed.

Stage 5_7 on ceded (flow's own extraction, ns):

=========  ===========  ===========  ==========  ==========
Corner     Setup before Setup after  Hold before Hold after
=========  ===========  ===========  ==========  ==========
slow       -0.005       +0.113       +0.184      +0.184
fast       +3.108       +3.108       +0.052      +0.052
=========  ===========  ===========  ==========  ==========

The figures equal E18a's. Sign-off read +0.11311 ns. The new worst ceded
path runs from ``now[5]`` to ``u_dequeue.sg_enter_count[9]`` (+0.113 ns),
a path of logic depth in the dequeue unit, not the forwarding-window path.

Sign-off figures of R19 by mode and corner (worst slack, ns; base is R15's
database judged again):

=======  =====  ===========  ===========  ===========  ===========  ===========  ===========
Rev.     Mode   setup slow   setup typ    setup fast   hold slow    hold typ     hold fast
=======  =====  ===========  ===========  ===========  ===========  ===========  ===========
base     func   +0.126       +2.221       +3.017       +0.156       +0.118       +0.056
base     shift  +18.192      +19.224      +19.380      +0.237       +0.094       +0.004
ceded    func   +0.113       +2.155       +3.027       +0.184       +0.110       +0.056
ceded    shift  +18.407      +19.241      +19.395      +0.256       +0.121       +0.045
=======  =====  ===========  ===========  ===========  ===========  ===========  ===========

Removal in ``shift`` at the fast corner: base +0.020 ns, ceded +0.044 ns.
Ceded layout: routing 0 violations, 0 opens, 0 shorts; LVS clean (11 of 11
items, 240,538 instances, the SRAMs as the kit's black boxes); DRC 0
violations over the 590 rules of a release run; antennas 0 nets; static drop
0.049% on VDD (0.593 mV) and 0.052% on VSS (0.624 mV); slew, capacitance and
fanout within their limits at every corner in both modes (19 of 19 items).
Power at the typical corner 61.78 mW; cell area 791,871 um2 (the moves add no
cell). Clock check: insertion delay and skew as in R15 at every corner. The
hand-off folders passed their reading check; ceded model less routed setup
slack within 0.032 ns at every corner. Every own check passed and failed
its damaged input.

Routed picture of ceded: ``runs/img/ceded_routed.png`` (R19, stage 6_final).

Record
------

A recording run of ceded's figure groups on R19's build (``signoff run
signoff/aqm.toml -D variant=ceded --record --only
bench,size,placement,routing,power,slack,exceptions,constrained -j 4``, in a
clone of its own, 12 minutes) wrote the ceded rows of ``runs/signoff.csv``:
setup slack +0.113114 ns, cell area 791,871 um2, power 61.7823 mW, wire
length 3,593,790 um; the other ceded figures are unchanged. Its verdict was
``SIGNOFF FAIL`` on ``slack`` for the pending row alone, as above. The base
rows stay R15's, whose database base still signs off. The pending row is
removed: ``signoff/pending`` is empty.

DRC with the full deck
----------------------

A DRC-only run of ceded's R19 GDS outside the release bars (``--only drc
-j 4``, its own ``--out``), which runs the kit's extra rules as well, was
started after R19. It ran 862 rules in 8,149 s, beside R20 and R21, with 0
violations (3 of 3 items; SRAMs as the kit's black boxes, density not
checked): ``SIGNOFF PARTIAL aqm-ceded (not signed off): 1 passed``. It
judged R19's ceded GDS; R21's differs from it by the pin swaps of stage
5_6's passes 2 and 3, which R21 does not make, and has had the 590 rules of
a release run only.

R20, commit ee82394
===================

``make signoff RELEASE=1`` in a fresh clone of commit ee82394 (R19's figures
recorded, the pending row removed), on a copy of R19's build folder: every
stage was up to date, and the run made the sign-offs, the own checks and the
hand-off again. Wall time 54 minutes; output in ``runs/r20_excerpts.txt``.

- ``SIGNOFF FAIL aqm-base (not signed off): 28 passed; failed: gatesim; not applicable: lock, frozen, rebuilt, levels, faults``
- ``SIGNOFF FAIL aqm-ceded (not signed off): 28 passed; failed: gatesim; not applicable: lock, frozen, rebuilt, levels, faults``

In both revisions the gate-level run ``test=wrap.seed1`` of the final netlist
gave no verdict within its 20 minutes, and the runs behind it were not made
(``reset_reg``, ``handshake``). In R19 the same run of the same netlist took
850 s (Verilator, 22 us of simulated time a second). The machine was loaded
past its 15 cores during R20: its two sign-offs at ``-j 7`` each, trial E20a
at 7 threads and the DRC-only run at ``-j 4`` (load average 20 to 23). Every
other group passed in both revisions, ``slack`` with the empty pending list
and ``record`` against the renewed figures. Commit 15763d4 doubles every
tool's time-out (``patience = 2`` in the sign-off configuration), which the
``signoff`` command provides for large designs; the run is not shortened, and
nothing else of the check changes.

Trial E20a: one setup pass in stage 5_6
=======================================

Stage 5_6 made three passes in R17 (-0.043, -0.017, -0.005 ns), and stage
5_7 then moved four buffers (R19). Trial E20a ran stage 5_6 with one pass
and then stage 5_7 on a copy of the ceded 5_5 database of R17 (equal to
R15's), 7 threads, a build folder of its own: pass 1 -0.043 ns (TNS
-0.079 ns), then stage 5_7 moved the same four buffers and ended at +0.113 ns
(TNS 0) at the slow corner, hold +0.184 ns (slow) and +0.052 ns (fast),
router 0 violations, antennas 0: the figures of three passes and stage 5_7.
The worst path after stage 5_7 is another one (R19: ``now[5]`` to
``u_dequeue.sg_enter_count[9]``), which passes 2 and 3 of stage 5_6 did not
change. Commit 8e11307 makes one pass; passes 2 and 3 took about 1,300 s of
ceded's stages, the longest chain of a build.

The same commit starts each revision's sign-off and own checks as soon as
its layout ends (``flow/signoff.sh``): base's, at ``-j 4``, beside the ceded
layout, and the last sign-off at ``-j 11`` when nothing else runs.


R21, commit 15763d4: the release run of release 1.1
===================================================

``make signoff RELEASE=1`` in a fresh clone of commit 15763d4 (one setup
pass in stage 5_6, the new order of ``make signoff``, doubled time-outs), on
a copy of R20's build folder. Stage 5_6 and what follows it were built again
in both revisions. Base's stage 5_6 found setup and hold met and wrote R15's
database again, so stages 5_7, 6_final and 6_2 of base were up to date
(base's GDS and views are R15's). Ceded's stage 5_6 took 1,027 s for its one
pass (-0.043 ns, TNS -0.079 ns) and stage 5_7 858 s (+0.113 ns); both wrote
databases equal in checksum to those of trial E20a (sha256 448a79262f77...
and 065c91c7f1df...), made at other times under other loads. Base's
sign-off started when its layout ended, at ``-j 4`` (about 80 minutes),
and ceded's at ``-j 7``, since base's was still running (47 minutes). Wall
time 90 minutes; output in ``runs/r21_excerpts.txt``.

- ``SIGNOFF PASS aqm-base: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults``
- ``SIGNOFF PASS aqm-ceded: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults``

Every own check passed and failed its damaged input (``runs/r21_excerpts.txt``).
The record group passed in both revisions (base against R15's figures, ceded
against R19's). ``lock`` is not applicable in a clone outside the project's
own tree; ``signoff lock`` passes in the project.

Sign-off figures of R21 by mode and corner (worst slack, ns; base is R15's
database judged again):

=======  =====  ===========  ===========  ===========  ===========  ===========  ===========
Rev.     Mode   setup slow   setup typ    setup fast   hold slow    hold typ     hold fast
=======  =====  ===========  ===========  ===========  ===========  ===========  ===========
base     func   +0.126       +2.221       +3.017       +0.156       +0.118       +0.056
base     shift  +18.192      +19.224      +19.380      +0.237       +0.094       +0.004
ceded    func   +0.113       +2.155       +3.027       +0.184       +0.110       +0.056
ceded    shift  +18.407      +19.241      +19.395      +0.256       +0.121       +0.045
=======  =====  ===========  ===========  ===========  ===========  ===========  ===========

Removal in ``shift`` at the fast corner: base +0.020 ns, ceded +0.044 ns.
Ceded setup at the slow corner is +0.11301 ns (R19: +0.11311 ns), on
``now[5]`` to ``u_dequeue.sg_enter_count[9]``. Layout of both revisions:
routing 0 violations, 0 opens, 0 shorts; LVS clean (11 of 11 items, the
SRAMs as the kit's black boxes); DRC 0 violations over the 590 rules of a
release run; antennas 0 nets; static drop base 0.058% on VDD (0.695 mV) and
0.059% on VSS (0.702 mV), ceded 0.049% (0.593 mV) and 0.052% (0.624 mV);
slew, capacitance and fanout within their limits at every corner in both
modes. Power at the typical corner: base 62.70 mW, ceded 61.78 mW. Cell
area: base 791,058 um2, ceded 791,871 um2. Clock check: insertion delay and
skew as in R15 at every corner (clk at the slow corner 2.161 ns and
0.332 ns in base, 2.150 ns and 0.360 ns in ceded). Hand-off folders read
back, model less routed setup slack within 0.032 ns at every corner in both
revisions.

Routed picture of ceded: ``runs/img/ceded_routed.png`` (R21, stage 6_final).

Release 1.1 is tag ``v1.1`` on commit 15763d4.

Stage times
===========

A whole build from an empty folder has not been made since R15. From R15's
stage times (record of R15), with R21's stage 5_6 (1,027 s for ceded, one
pass, against 578 s in R15 and 2,030 s in R17 and R19) and stage 5_7 (858 s),
ceded's stages come to 15,863 s (4 h 24 min). With synthesis (about 1
minute), ceded's views and ceded's sign-off (47 minutes in R21, beside the
end of base's), a ``make signoff RELEASE=1`` from an empty folder would take
about 5 h 15 min, over the goal of 5 hours; base's sign-off now runs beside
the ceded layout. The ceded global route (4,636 s), detailed route
(3,494 s) and repair rounds (3,174 s) set it.
