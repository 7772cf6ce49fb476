.. ==========================================================================
.. r08_fitted_rc.rst: fitted wire RC, repair rounds, both revisions routed
.. ==========================================================================

==========================================================
R08 Fitted wire RC and repair rounds, both revisions routed
==========================================================

This run is ``make VARIANT=base views`` and ``make VARIANT=ceded views`` at 7
threads each, side by side, from an empty build folder on commit 2e48247,
followed by the whole ``signoff run signoff/aqm.toml -D variant=base -j 7
--record``. Its two failures called for commits a637965 and dc75d0d, after
which the base revision was taken from its repaired database through the new
stage 5_5 to GDS again and signed off a second time on commit dc75d0d. The
ceded revision ran the same stages and its sign-off figures are given at the
end.

Cause
=====

Run R07 lost 2.5 ns of setup between global route and extraction. The
routed DEF and slow SPEF of R07 were read net by net (``flow/fit_rc.py``),
and the kit platform's estimate was found low where it matters most.

==========================  ===================  ====================
Value                       Platform estimate    Fitted to extraction
==========================  ===================  ====================
Metal5 capacitance          0.086 fF/um          0.216 fF/um
Metal4 capacitance          ..                   0.187 fF/um
Via resistance              2 ohm                20 ohm
Clock wire resistance       2.46 ohm/um          1.06 ohm/um
Signal wire, layer-free     ..                   0.88 ohm/um, 0.183 fF/um
==========================  ===================  ====================

The long nets that cross the macro rows run on Metal5, so every repair before
routing saw them at less than half their capacitance. The clock trunk, in
turn, read 0.5 ns late at the tree, so that ``reg_clk`` was delayed to match a
``clk`` insertion that the routed tree never had, and the shift mode missed
hold at the synchroniser between the clocks.

Changes and what each gained
============================

=============================================  ===========================================================
Change                                         Effect
=============================================  ===========================================================
Estimate fitted to R07's extraction            base setup after detailed route -0.114 ns extracted
(0badb51)                                      (R07: -2.537 ns); clock trees of the two clocks within
                                               0.02 ns of each other in mean insertion
A buffer at every data port (4459d29)          204 input and 108 output buffers; the port-buffer item
                                               passes
Two func repair rounds and one shift round     base setup +0.037 ns, hold +0.219 ns slow and +0.034 ns
on extracted wires (2e48247)                   fast; shift hold met without a round
Buffer ECO at load pins over their slew        one SRAM data input in base, seven in ceded, all mended,
limit, stage 5_5 (a637965)                     0 routing violations
Read-data crossing names ``reg_rdata_reg``     32 crossings listed again (the output buffer moved the
(dc75d0d)                                      name from the port net to the flops)
=============================================  ===========================================================

A trial that made detailed routing the parasitics source of the repair
(``est::set_parasitics_src detailed_routing``) stopped in its first round
with RSZ-0074 (a global route to 2 pins of 3) and was not kept.

Stage figures
=============

The flow's own slack tables (two-corner sessions, fitted estimates up to
global route, OpenRCX with sign-off's capacitance factors after it) were
these, in ns.

=====================================  ==========  ==========  ==========  ==========  ==========  ==========
Stage                                  Base setup  Base hold   Base hold   Ceded       Ceded hold  Ceded hold
                                       slow        slow        fast        setup slow  slow        fast
=====================================  ==========  ==========  ==========  ==========  ==========  ==========
Detailed placement                     -0.235      ..          ..          -0.060      ..          ..
Clock tree, after repair               -0.040      +0.057      +0.030      -0.060      +0.202      +0.032
Global route, after repair             +0.005      +0.025      +0.032      -0.454      +0.186      +0.031
Detailed route, extracted              -0.114      +0.013      -0.032      -0.468      +0.139      -0.022
After func round 1                     -0.775      +0.215      +0.031      -1.819      +0.169      +0.024
After func round 2                     +0.037      +0.219      +0.034      -1.115      +0.198      +0.052
After stage 5_5                        +0.037      +0.219      +0.034      -1.109      +0.198      +0.030
=====================================  ==========  ==========  ==========  ==========  ==========  ==========

The first repair round made setup worse in both revisions. Its log shows the
cause:

.. code-block:: text

   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0035] Found 12 fanout violations.
   [INFO RSZ-0038] Inserted 22 buffers in 65 nets.

On read SPEF the resizer gives each net it creates no wire, so its fanout
and long-wire buffers come out as ``sg13g2_buf_1``. Routed, one of them
(``fanout29148``) drove 0.180 pF with a 1.13 ns slew. The fanout misses
themselves are antenna diodes, which the resizer counts as loads. The second
round sized those buffers up again in base; in ceded it left a
``reg_clk``-to-``clk`` path at -1.115 ns through ``fanout27159``
(``sg13g2_buf_1``, 0.281 pF, 1.42 ns). A trial on the ceded database of
stage 5_2 called ``estimate_parasitics -placement`` ahead of ``read_spef``,
so that a changed net is estimated from placement and every other net keeps
its extraction. It gave no EST-0027 and the following figures, in ns; it is
not yet part of the flow.

=====================================  ==========  ==========  ==========
Ceded, trial                           Setup slow  TNS slow    Hold fast
=====================================  ==========  ==========  ==========
After func round 1                     -0.446      -2.661      -0.019
After func round 2                     -0.454      -2.445      -0.020
=====================================  ==========  ==========  ==========

Its worst path is the one that global routing already showed: an SRAM's
``A_DOUT[26]`` through a ``buf_16`` that drives 0.618 pF of corridor wire to
``codel_word[122]`` (0.61 ns of wire), which no repair on the routed
placement can shorten.

Global routing of ceded took 5,434 s against 534 s for base: the first
global route itself took 7:38 against 2:00 with 23 rounds of overflow
removal, and each repair move rerouted its nets incrementally. Across rows B
and C the west gap carried 30.1% and 31.3% of its vertical tracks (base 5.4%),
and the corridor 46.0% and 45.5% (base 42.1% and 41.2%).

Clock tree
==========

The flow's report after the tree (placement parasitics, one corner a
session) gave these figures, in ns.

=========  ========  ============  ============  ============  ============
Clock      Corner    Base min-max  Base skew     Ceded min-max Ceded skew
=========  ========  ============  ============  ============  ============
clk        slow      2.026-2.254   0.228         1.927-2.142   0.216
clk        typ       1.342-1.516   0.174         1.264-1.432   0.168
clk        fast      0.942-1.085   0.143         0.883-1.013   0.130
reg_clk    slow      2.128-2.242   0.114         2.077-2.137   0.060
reg_clk    typ       1.326-1.422   0.095         1.299-1.350   0.051
reg_clk    fast      0.899-0.982   0.083         0.884-0.929   0.045
=========  ========  ============  ============  ============  ============

The project's clock script (``make check-clock``) on the final base database
with extracted wires gave the following.

=========  ========  =============  ========
Clock      Corner    Min-max        Skew
=========  ========  =============  ========
clk        slow      1.858-2.149    0.291
clk        typ       1.188-1.414    0.226
clk        fast      0.813-0.986    0.173
reg_clk    slow      2.141-2.243    0.102
reg_clk    typ       1.332-1.407    0.075
reg_clk    fast      0.901-0.963    0.061
=========  ========  =============  ========

Base sign-off
=============

The first sign-off of base (commit 2e48247) failed two groups.

.. code-block:: text

   FAIL  crossings    6 of 8 items passed, 183 s
     fail unlisted/func: 32 crossings with no [[crossing]] entry:
       u_reg_if.read_data[9] (clk) to reg_rdata_reg[9] (reg_clk).
   FAIL  electrical   17 of 19 items passed, 249 s
     fail slew/func/slow_1p08V_125C: 1 pins over; worst
       u_desc_store.u_link1.u_macro/B_DIN[24] 0.6642 ns (at most 0.5952)

Every slack item passed in that run. The second sign-off, on commit dc75d0d
after stage 5_5, gave the following slacks from its timing reports, in ns.

======  ===================  ==========  ==========
Mode    Corner               Setup       Hold
======  ===================  ==========  ==========
func    slow_1p08V_125C      +0.037      +0.192
func    typ_1p20V_25C        +1.902      +0.096
func    fast_1p32V_m40C      +2.798      +0.036
shift   slow_1p08V_125C      +17.099     +0.111
shift   typ_1p20V_25C        +19.317     +0.040
shift   fast_1p32V_m40C      +19.445     +0.007
======  ===================  ==========  ==========

The verdict was ``SIGNOFF PASS aqm-base: 29 passed; not applicable: frozen,
rebuilt, levels, faults, record``. DRC ran 862 rules of the kit's deck with
no marker (5,739 s, SRAMs as the kit's black boxes, density not checked), LVS
compared 266,368 instances and 45,850 nets with no fault, and the static drop
was 0.058% on VDD and 0.049% on VSS at 62.6 mW. The figures line read as
follows.

.. code-block:: text

   synth_cells=29324 die_area_um2=6.1271e+06 core_area_um2=5.9099e+06
   cell_area_um2=7.725e+05 wire_length_um=3.4595e+06 power_mw=62.564
   period_ns=8.571 setup_slack_ns=0.036706 hold_slack_ns=0.00684
   timed_endpoints=35726 exceptions=11 excepted_endpoints=3852

The project's own checks ran on the same base database:
``make xcheck``, ``check-floorplan``, ``scan-sim`` and ``check-clock`` passed,
and ``xcheck-bad``, ``scan-sim-bad`` and ``check-clock-bad`` failed their
damaged inputs as they must. The new time-stamp check of run R09 ran on the
synthesised and final netlists in the gatesim group (24 of 24 passed).

Ceded sign-off
==============

The sign-off of the ceded revision on commit dc75d0d, started before its
misses were put on the pending list, ended ``SIGNOFF FAIL aqm-ceded (not
signed off): 27 passed; failed: slack, electrical``. Its failing items were
these.

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -1.1088 ns (at least 0),
     u_reg_if.held_addr[1]/Q to u_reg_if.read_data[12]/D; 25 of 18403
     endpoints miss, by 10.87 ns in all
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst wire27164/X
     364.7 fF (at most 300)
   fail slew/func/fast_1p32V_m40C: 1 pins over; worst
     u_flow_update.u_codel0.u_macro/B_ADDR[1] 0.3815 ns (at most 0.38)

The capacitance item failed at the typical corner too (325.9 fF), and each
item again in the ``shift`` mode. Hold was met in both modes (+0.045 ns fast
in ``func``, +0.037 ns fast in ``shift``). DRC ran the 862 rules with no
marker, LVS compared 242,002 instances and 45,963 nets with no fault, and the
static drop was 0.054% on VDD and 0.053% on VSS at 62.2 mW. The project's own
checks passed on the ceded database as well (floorplan, scan shift, clock,
and the comparison with base, whose damaged input failed as it must). Every
failing item stands in the pending list with its figure.

=========  ========  =============  ========
Clock      Corner    Min-max        Skew
=========  ========  =============  ========
clk        slow      1.791-2.101    0.310
clk        typ       1.148-1.386    0.238
clk        fast      0.786-0.968    0.182
reg_clk    slow      2.066-2.127    0.061
reg_clk    typ       1.291-1.340    0.050
reg_clk    fast      0.878-0.921    0.043
=========  ========  =============  ========

The figures line read as follows.

.. code-block:: text

   synth_cells=29324 die_area_um2=5.7592e+06 core_area_um2=5.5503e+06
   cell_area_um2=7.7183e+05 wire_length_um=3.6681e+06 power_mw=62.169
   setup_slack_ns=-1.1088 hold_slack_ns=0.03655
