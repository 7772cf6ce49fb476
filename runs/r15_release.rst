.. ==========================================================================
.. r15_release.rst: make signoff of both revisions from one commit
.. ==========================================================================

=====================================================
R15 Release build: both revisions from one commit
=====================================================

Run R15 ran ``make signoff`` in a fresh clone of commit fc3d5b3 with an empty
build folder, on a machine of 15 cores and 47 GiB: synthesis once, the two
revisions side by side at 7 threads each (pinned in the Makefile), then both
sign-offs (``-j 7`` each) in the background while the own checks and the
hand-off folders ran. Commit fc3d5b3 differs from the last flow change
(22e8019) only in ``signoff/pending`` and the records. The full output of the
run is summarised in ``runs/r15_excerpts.txt``, written by
``flow/release_record.py`` from the build folder.

Repeatability
=============

The machine was a new one, with none of the earlier build folders. Stage 4_1
(clock tree) wrote the same databases as R12 and R13 (sha256 of
``4_1_cts.odb``: base 29f76593d844, ceded 1a2d9c4c2f3c), and the base revision gave
the same figures as R14 on commit 237c4bc in the two reports that R14
recorded: the correlation report (0.461 ns mean and 0.684 ns largest
difference at the worst 100 endpoints) and the report after the repair
rounds (setup +0.126 ns, hold +0.156 ns slow and +0.028 ns fast).

Setup through the flow
======================

Slow corner, ``func``, on the flow's extraction (the first row after the
global route is the extraction of the detailed route; each round repairs on
extracted wires and routes again):

=======================  ==============  ==============  ==============
Step                     R15 base        R15 ceded       R13 ceded
=======================  ==============  ==============  ==============
Global route (est.)      +0.534          +0.608          +0.388
After detailed route     -0.041          -0.027          +0.044
After round 1            +0.073          -0.309          -0.093
After round 2            +0.126          -0.153          +0.154
After round 3            +0.126          -0.157          +0.154
Stage 5_6 (setup ECO)    nothing to do   -0.110          nothing to do
=======================  ==============  ==============  ==============

Correlation at the worst 100 endpoints (global-route estimate against the
extraction of the detailed route): base 0.461 ns mean and 0.684 ns largest
difference, ceded 0.493 ns and 0.847 ns; every endpoint differs by more than
0.2 ns. The 0.80 ns margin of the repair at global route covers the mean, not
the spread.

Ceded: the first repair round on extracted wires took the slack from -0.027
to -0.309 ns (TNS -0.051 to -21.58 ns). The round repairs the endpoints it
sees and routes the changed nets again, and the reroute moves neighbouring
wires, so the next extraction finds other endpoints short. Rounds 2 and 3
came back to -0.153 and -0.157 ns. Stage 5_6 then started on 107 endpoints;
its repair was refused at ``net14596`` (RSZ-0074: the net's global route
reached 1 of its 2 pins), went on without buffering, and after its ECO route
and a fresh extraction read -0.110 ns on 7 endpoints (TNS -0.564 ns).

The worst ceded path at sign-off runs from ``u_flow_update.x_hits[0]`` to
``u_scheduler.new_head[1]``: 7.84 ns of data arrival after a clock arrival of
1.95 ns, through about 40 cells, of which the longest wires are the nets of
``place14758`` (145 fF) and ``place14344`` (132 fF). It is a path of logic
depth in the flow and scheduler units (the hit of the forwarding window
selects the new head of a list), not the decision class of R10.

Trial, not part of the release build: stage 5_6's script run once more on the
ceded 5_6 database (4 threads, a separate build folder) met the same refusal
at ``net14596`` and ended at -0.072 ns (TNS -0.267 ns) after its ECO route
and extraction. A repeated setup ECO gains about a third of the miss a pass,
so three passes would leave about -0.03 ns; it is not adopted, since the
cause is the round that lost 0.28 ns.

Stage times
===========

The layout stages of both revisions ran side by side at 7 threads each
(seconds, from each build's ``reports/runtimes.txt``; synthesis ran once
before them, and stage 6_2, the hand-off views of the final stage, is not
timed there):

================  ========  =========
Stage             base (s)  ceded (s)
================  ========  =========
2_1_floorplan     4         6
2_2_macros        2         3
2_3_pins          2         3
2_4_scan          2         2
2_5_pdn           13        15
3_1_global_place  180       243
3_2_scan_stitch   3         5
3_3_detail_place  227       230
3_4_timing        11        13
4_1_cts           331       333
5_1_grt           786       4,636
5_2_drt           2,905     3,494
5_2_correlation   69        65
5_3_route_repair  3,091     3,174
5_4_shift_repair  160       178
5_5_eco_slew      1,167     1,303
5_6_eco_setup     137       578
6_final           263       275
sum               9,353     14,556
================  ========  =========

The ceded global route (5_1) took 4,636 s against 2,307 s in R13: its repair
at global route started from 2,301 endpoints short of its 0.80 ns margin,
stopped (RSZ-0062), repaired hold, and ran again from 561 endpoints. The base
repair started from 922 and then 409 endpoints (786 s); why the ceded one
started from more than twice as many was not read in this run.

Own checks
==========

Every own check passed on both revisions and failed on its damaged input:
four-state simulation (RTL and netlist), the revision comparison, the
floorplan check, scan shift through all eight chains (803 shift cycles, no
macro enabled), insertion delay and skew at every corner, the pin-order
tables (316 pins each), and the hand-off folders, read back with the model
against the routed database within 0.032 ns at every corner. The damaged
inputs: ``buf_valid`` without reset, one east pin moved by 0.42 um, two
flops of a chain swapped, six delay cells ahead of one flop (insertion
5.666 ns, skew 3.684 ns), two east pins swapped, and a Liberty model cut in
half.

Tools
=====

OpenROAD 26Q2 (with OpenSTA 3.1.0), Yosys 0.69+post with read_slang,
Verilator 5.046, Icarus Verilog 13.0, KLayout 0.30.8, Magic 8.3.629,
Netgen 1.5.321, the ``signoff`` command 1.6d and the IHP SG13G2 kit 0.3.0,
as the machine reported them on the day of the run.

Fixes since R12, before and after
=================================

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item and fix
     - Before
     - R15
   * - Metal5 routes into a macro's pin edge: Metal5 blocked one tile beyond each macro edge (237c4bc)
     - base 1 short at ``u_len3`` (R12); ceded 1 short at ``u_sched1`` (R13)
     - 0 shorts and 0 router violations in both revisions (sign-off)
   * - SRAM input slew after one buffering pass: stage 5_5 repeats, 3 passes at most (22e8019)
     - ceded ``u_len3/B_ADDR[3]`` 0.6082 ns against 0.5952 ns (R13)
     - 0 pins over in both; ceded used a second pass (1 buffer)
   * - Resizer refusal in the repair rounds: RSZ-0074 ends that repair (1bdd7ab)
     - base stopped in stage 5_3 (R13)
     - both revisions through every stage
   * - Setup margin at global route from 0.30 to 0.80 ns (ad525d0)
     - ceded -0.591 ns (R12)
     - ceded +0.155 ns (R13) and -0.110 ns (R15); base +0.126 ns (R15)
   * - Timing models written without input drivers (236e957)
     - fast clock-to-output 20 ps high (R12 base)
     - models within 0.032 ns of the routed timing (R15)

Verdicts
========

The sign-offs of ``make signoff`` (``-j 7`` each, into
``build/signoff/aqm-base`` and ``build/signoff/aqm-ceded``) judged the build
against commit fc3d5b3's ``signoff/pending`` and its ``runs/signoff.csv``,
which still held R08's figures:

- ``SIGNOFF FAIL aqm-base (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults``
- ``SIGNOFF FAIL aqm-ceded (not signed off): 27 passed; failed: slack; open: record; not applicable: lock, frozen, rebuilt, levels, faults``

A full recording run of ``signoff run`` on the same build and commit, started
by hand once the base build had ended (``--record -j 8``, its own ``--out``),
gave ``SIGNOFF PASS aqm-base: 28 passed; not applicable: lock, frozen,
rebuilt, levels, faults, record`` (the record is not judged in a run that
writes it). A recording run of the figure groups of ceded (``--only bench,
size, placement, routing, power, slack, exceptions, constrained``) wrote the
ceded figures. Commit 4ae812c holds both in ``runs/signoff.csv`` and takes the
ceded record rows out of ``signoff/pending``, which now holds only the ceded
setup miss. The ``--release`` runs of release 1.0 are not run: ceded does not
pass.

Sign-off figures by mode and corner (worst slack, ns):

=======  =====  ===========  ===========  ===========  ===========  ===========  ===========
Rev.     Mode   setup slow   setup typ    setup fast   hold slow    hold typ     hold fast
=======  =====  ===========  ===========  ===========  ===========  ===========  ===========
base     func   +0.126       +2.221       +3.017       +0.156       +0.118       +0.056
base     shift  +18.192      +19.224      +19.380      +0.237       +0.094       +0.004
ceded    func   -0.110       +2.155       +3.026       +0.184       +0.110       +0.056
ceded    shift  +18.407      +19.241      +19.395      +0.256       +0.121       +0.045
=======  =====  ===========  ===========  ===========  ===========  ===========  ===========

Removal in ``shift`` at the fast corner: base +0.020 ns, ceded +0.044 ns, on
``reg_rst_n`` into the register-port reset synchroniser's second stage. The
thinnest hold, base ``shift`` fast +0.004 ns, is the register port's held
write data (``u_reg_if.held_wdata[25]``, ``reg_clk``) into ``cfg_seed[121]``
(``clk``), a path between the two clocks that shift times as one group; it is
not a synchroniser input.

Layout: routing 0 violations, 0 opens and 0 shorts in both revisions; LVS
clean in both (11 of 11 items, the SRAMs as the kit's black boxes); DRC base
0 violations over 862 rules (recording run), ceded 0 violations (3 of 3 items); antennas 0
nets in both; static drop base 0.058% on VDD (0.695 mV) and 0.059% on VSS
(0.702 mV), ceded 0.049% (0.593 mV) and 0.052% (0.624 mV); slew, capacitance
and fanout within their limits at every corner in both modes (19 of 19
items in both). Power at the typical corner on the workload run: base
62.70 mW, ceded 61.79 mW. Cell area: base 791,058 um2, ceded 792,245 um2.
Clock tree: see the integration notes, section 3.

Open
====

- Ceded setup, -0.110 ns, above. A setup ECO that holds each refused net
  (dont_touch) and repairs again with buffering, in place of going on
  without buffering, was tried on the ceded 5_5 database (2 threads, a separate build folder). It
  held ``net14596``, was refused again on ``_07038_``, held that too, and
  then stopped with ODB-0372 when the resizer tried to move a load off the
  held net. Holding nets does not serve as written; the refused routes are
  short nets whose pins lie within one or two global-route tiles
  (``net14596``: three pins within 12 um in the corridor of band S), and the
  next attempt is a fresh global route of such nets before the repair.
- The correlation target (about 0.2 ns at the worst 100 endpoints) is not
  met: 0.461 ns (base) and 0.493 ns (ceded) mean differences.
- Wall time: 354 min (5 h 54 min) for the whole ``make signoff``, against the 5 hours of the run-time goal; the ceded
  global route (4,636 s) and detailed route (3,494 s) and the sign-off's DRC
  (about 95 minutes alone, longer beside the other sign-off) set it.

