.. ==========================================================================
.. integration.rst: notes for placing the block on the chip
.. ==========================================================================

==============================
Archway-AQM integration notes
==============================

Archway-AQM is placed once on the chip as a hard block with its pins facing
its neighbours. The receive DMA lies at the north edge, the egress DMA and the
drop report receiver at the south edge, the register port and the far
schedulers' ``egr_ready`` at the east edge, and clock, reset and scan at the
west edge. It is delivered in two outline revisions, ``base`` and ``ceded``
(section 5). The ports and their behaviour are defined in the interface
specification, and the design behind them in the design specification.

Measured figures in these notes come from run R26 (release 1.6), which laid
out both revisions from one synthesised netlist of the RTL as it stands, from
an empty build folder, and signed them off on commit 67cca53, where R26 is
named; a figure from another run names that run.
The release verdicts are in the README.

1. Connections
==============

1.1 Clocks
----------

``clk`` is the core clock of the chip at 8.571 ns, one eighth of the
933.33 MHz DDR3L-1866 clock, which the block shares with the receive and
egress DMAs. The block takes it undivided at its ``clk`` pin on the west edge,
and all core ports are timed against it. ``reg_clk`` is the 50 MHz register
clock, asynchronous to ``clk``. It enters with the register port at the east
edge, and the block makes no assumption about its phase.

1.2 Resets
----------

``rst_n`` resets the core and ``reg_rst_n`` the register-port front end. Both
are active low and may be asserted at any time, with or without a clock. Each
is released inside the block through a two-flop synchroniser on its own
clock, so the clock must run while its reset is released. What each reset
does when it is asserted alone is listed in the following table, after the
interface specification, section 6.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Reset
     - Asserted alone
     - Effect
   * - ``rst_n``
     - Not allowed. It is asserted together with the resets of the receive
       and the egress DMA.
     - All buffers are taken back, including those that the DMAs hold. All
       flows become idle, the counters are cleared and the registers
       return to their reset values. ``enq_ready``, ``ret_ready``,
       ``buf_valid``, ``deq_valid`` and ``drop_valid`` stay low until the
       flow table has been cleared, at most 1,100 cycles after the release,
       and ``STATUS`` bit 0 then reads 1. A register access that is pending
       during the reset is made after the sweep and then acknowledged, so a
       write lands on the reset values.
   * - ``reg_rst_n``
     - Allowed.
     - ``reg_ack`` and ``reg_rdata`` are held at 0 and no request is taken.
       The core, its traffic and the registers are not disturbed. A write
       pending when the reset fell is made once or not at all. After the
       release, the first request is taken once the core side of the
       previous access has finished, within 10 ``reg_clk`` cycles.

The order of release is free, because the ready and valid outputs stay low
until the sweep has ended. The following order is recommended:

1. Release ``reg_rst_n`` and ``rst_n`` with both clocks running.
2. Wait until ``STATUS`` bit 0 reads 1. An access made earlier is made
   after the sweep and then acknowledged.
3. Write the configuration (seeds, quanta, caps, CoDel parameters and the
   control-law table if it differs from its reset values). 16 times
   ``INTERVAL`` must stay below 2^20 units and every ``LAW`` entry below
   2^19 units (the interface specification, section 3.6).
4. Release the DMAs, or let them start traffic.

Step 3 comes before step 4 to avoid the reordering that a changed seed causes
while traffic runs (the interface specification, section 4.3). Because the
core reset returns the registers to their reset values, the configuration
is written again after each core reset.

1.3 Test inputs in function
---------------------------

``test_mode`` and ``scan_en`` must be held at 0 in functional operation and
changed only while the block is idle or in reset. ``scan_in`` may be driven by
the test logic or tied to 0, and ``scan_out`` goes only to the test logic.

2. Port timing
==============

Each port has a budget, the external delay that the top may spend outside the
block. The budgets of the functional mode (``func``) are listed by interface
in the following table, as given in the interface specification, section 2,
and in the constraints. The minimum external delay is 0 on all ports.

.. list-table::
   :header-rows: 1
   :widths: 18 50 9 11 12

   * - Interface
     - Ports
     - Edge
     - Clock
     - Budget ns
   * - Enqueue
     - ``enq_valid``, ``enq_tuple``, ``enq_buf``, ``enq_len`` and
       ``enq_if`` in, ``enq_ready`` out
     - North
     - ``clk``
     - 3.4
   * - Buffer hand-out
     - ``buf_valid`` and ``buf_index`` out, ``buf_ready`` in
     - North
     - ``clk``
     - 3.9
   * - Dequeue
     - ``deq_valid``, ``deq_buf``, ``deq_len`` and ``deq_if`` out,
       ``deq_ready`` in
     - South
     - ``clk``
     - 4.3
   * - Buffer return
     - ``ret_valid`` and ``ret_buf`` in, ``ret_ready`` out
     - South
     - ``clk``
     - 4.3
   * - Drop report
     - ``drop_valid``, ``drop_buf``, ``drop_len``, ``drop_if`` and
       ``drop_head`` out
     - South
     - ``clk``
     - 3.9
   * - Egress ready
     - ``egr_ready`` in
     - East
     - ``clk``
     - 4.7
   * - Register port
     - ``reg_req``, ``reg_we``, ``reg_addr`` and ``reg_wdata`` in,
       ``reg_ack`` and ``reg_rdata`` out
     - East
     - ``reg_clk``
     - 8.0
   * - Scan and test
     - ``scan_en``, ``test_mode`` and ``scan_in`` in, ``scan_out`` out
     - West
     - ``clk``
     - 3.429 (40%)

``rst_n`` and ``reg_rst_n`` have no budget in ``func``, because they are
asserted asynchronously and released through the synchronisers inside the
block. In the scan shift mode (``shift``) each port, the resets included,
has 16.0 ns, 40% of the 40 ns shift period, on ``clk`` or ``reg_clk`` as in
the table.

A budget is counted from the mean clock arrival at the port registers of the
block, not from the clock pin. That mean lies one insertion delay (section 3)
after the clock pin, and the top must time the DMA side of each path against
it. Any offset between the DMA registers and that mean is part of the budget.
The constraints, and the SDC views made from them, represent the mean by the
clock pin of one register, the one whose arrival lies nearest the mean of the
registers of that clock at every corner, and name it as the reference pin of
each input and output delay.

Inputs may change from the mean clock arrival on, and outputs do not change
before it. The budgets hold for an ``sg13g2_buf_4`` driving each input and a
load of 20 fF on each output. A weaker driver or a heavier load comes out of
the share of the top.

``deq_ready`` and ``buf_ready`` act on the output registers in the cycle of a
transfer, without an input register (the interface specification, section
1.2). Their budgets hold like those of any other input.

3. Clock insertion delay
========================

The insertion delay from the ``clk`` pin to every flop and macro clock pin
must be at most 3.0 ns at every corner, with a skew within 0.6 ns. The same
limits apply to ``reg_clk``, whose tree serves the register-port flops at the
east end of the south band and is delayed at its root to the mean insertion
delay of ``clk`` (the design specification, section 5.5). The corners are
those of the kit: slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
(1.32 V, -40 C).

The insertion delays measured by the project's clock check
(``make check-clock``) on the final database of each revision with extracted
wires in run R26 are listed in the following table.

=========  ====  =========  =======  =======  =======  ========
Revision   Run   Clock      Corner   Min ns   Max ns   Skew ns
=========  ====  =========  =======  =======  =======  ========
base       R26   clk        slow     1.787    2.193    0.405
base       R26   clk        typ      1.133    1.435    0.301
base       R26   clk        fast     0.769    0.997    0.228
base       R26   reg_clk    slow     2.109    2.169    0.060
base       R26   reg_clk    typ      1.316    1.358    0.041
base       R26   reg_clk    fast     0.895    0.926    0.031
ceded      R26   clk        slow     1.731    2.127    0.396
ceded      R26   clk        typ      1.104    1.383    0.278
ceded      R26   clk        fast     0.755    0.949    0.194
ceded      R26   reg_clk    slow     2.092    2.177    0.084
ceded      R26   reg_clk    typ      1.306    1.361    0.055
ceded      R26   reg_clk    fast     0.886    0.924    0.038
=========  ====  =========  =======  =======  =======  ========

The top plans its clock tree with 3.0 ns for this block. For the final tree
it takes the insertion delay of the block at each corner from the timing view
of that corner, whose ``clk`` and ``reg_clk`` pins carry the minimum and
maximum clock tree path. The top balances the mean arrival inside the block
against the port registers of the receive and the egress DMA at each corner,
so that the DMA registers are clocked together with the port registers of the
block and the budgets of section 2 apply in full.

4. Egress ready
===============

``egr_ready[3:0]`` is a level from the far schedulers, one bit per interface,
sampled on ``clk``. After a bit is sampled low, at most three more packets for
that interface leave the block (the interface specification, section 3.5). A
far scheduler must therefore lower its bit while it still has room for three
packets of the largest size that it accepts.

5. Outline revisions
====================

5.1 Outlines
------------

One frozen netlist is delivered in two outline revisions, so that the chip
can take either while the floorplan of the Wi-Fi MAC offload to the east is
settled. The ceded revision is the base revision less a strip of 6% of the
base width on the east side. Both share the die origin at the south-west
corner, the height, the west edge and the macro positions. The measured
outlines of run R25 are listed in the following table. They agree with the
outline report of each build, the LEF abstracts and the headers of the pin
tables.

=========  =========================  =========================  ==========
Revision   Die um                     Core um                    Die mm2
=========  =========================  =========================  ==========
base       3,037.92 by 2,022.30       2,997.60 by 1,976.94       6.144
ceded      2,856.00 by 2,022.30       2,815.68 by 1,976.94       5.776
=========  =========================  =========================  ==========

The strip is 181.92 um wide and runs the full height of the die, from
x = 2,856.00 um to x = 3,037.92 um in base coordinates. The east edge of the
ceded die at x = 2,856.00 um is the new abutment line. The core lies 20.16 um
inside the east and west edges and 22.68 um inside the north and south edges.
No macro and no pin lies in the strip, and the macros keep 20 um of clearance
to the east edge of the ceded core.

5.2 Pins
--------

The 316 signal pins of each revision are listed in the committed pin tables,
``doc/pins/aqm_base_pins.tsv`` and ``doc/pins/aqm_ceded_pins.tsv``, which
``flow/pin_order.tcl`` writes from the final database of each revision
(written from the databases of run R25, whose outline follows the cell area of
the RTL as it stands). Each row gives the port, its edge and layer, the centre of the pin in
um from the die origin, its width along the edge and its order along the
edge. The order is counted from the south-west corner, west to east on the
north and south edges and south to north on the east and west edges. The
supply pins are not in the tables (section 6). The pin groups are summarised
in the following table, with positions along the edge.

.. list-table::
   :header-rows: 1
   :widths: 8 40 7 10 9 26

   * - Edge
     - Ports
     - Pins
     - Layer
     - Pitch um
     - Centres (um)
   * - North
     - ``enq_*``, ``buf_*``
     - 144
     - Metal4
     - 1.44
     - x 1,476.48 to 1,682.40
   * - South
     - ``deq_*``, ``drop_*``, ``ret_*``
     - 67
     - Metal4
     - 1.44
     - x 1,532.16 to 1,627.20
   * - East
     - ``reg_*`` with ``reg_clk`` and ``reg_rst_n``
     - 81
     - Metal3
     - 1.68
     - y 448.98 to 583.38
   * - East
     - ``egr_ready``
     - 4
     - Metal3
     - 1.68
     - y 1,502.34 to 1,507.38
   * - West
     - ``clk``, ``rst_n``, ``scan_*``, ``test_mode``
     - 20
     - Metal3
     - 1.68
     - y 995.40 to 1,027.32

Each pin is 0.20 um wide along its edge and 1.0 um deep. The north, south
and west pins lie at the same positions in both revisions. The east pins are
centred at x = 3,037.42 um in base and x = 2,855.50 um in ceded, at the same
heights.

The checks that hold the tables and the two revisions together are listed in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Command
     - What is compared
     - Result
   * - ``make check-pins``
     - Each committed table against a table written again from the routed
       database of its revision, in all columns and in the header with the
       die outline. ``make pin-tables`` rewrites the tables from the final
       databases.
     - passed on both revisions, 316 pins each, on the tables written from
       R25's databases (R25, R26)
   * - ``make check-revision``
     - The placed databases of both revisions. The 16 macros keep their
       position and orientation, and the north, south and west pins their
       position. Every east pin moves in by exactly the strip width of the
       outline report at the same height, so the east pins keep their order
       and spacing, and each lies on the east edge of the ceded die.
     - passed, 16 macros, 316 pins, 85 east pins moved (R15, R23 to R26)
   * - ``make check-floorplan``
     - Among its 13 items, no north, south or west pin in the strip, and the
       pin count of each edge.
     - passed, both revisions (R15, R23 to R26)

Each comparison has a damaged input on which it must fail.
``make check-pins-bad`` swaps two east pins in a copy of a table, and
``make check-revision-bad`` moves one east pin by 0.42 um.

6. Power
========

The supply pins of the block (``VDD`` and ``VSS``) are its TopMetal1 straps.
They are 4 um wide and run north to south over the core in pairs, with the
VSS strap 8 um east of the VDD strap (between centres), at a pitch of 75.6 um
for each net. The first VDD strap is centred at x = 24.16 um over the west
gap. The base revision has 40 straps of each net, and the ceded revision 38
of ``VDD`` and 37 of ``VSS``. The top connects them with straps on TopMetal2,
which run east to west across the block and join each TopMetal1 pin of the
same net where they cross it. The TopMetal2 straps of the top must
be at most 100 um apart for each net.

The static drop analysis of the block feeds each rail at those crossings. Its
feed points are written from the power grid of each revision into the
sign-off configuration (``signoff/base.toml`` and ``signoff/ceded.toml``). They
lie on the TopMetal1 strap centres, 75.6 um apart in x for each net, and on
assumed TopMetal2 straps 100 um apart in y for each net. The VDD straps lie at
y = 50 um, 150 um and so on up to 1,950 um, and the VSS straps at y = 100 um up
to 1,900 um, so that the two nets alternate every 50 um. The feed points are
counted in the following table.

=========  =====  ===============  ===============  ===========
Revision   Net    TopMetal1        TopMetal2        Feed
                  straps           straps           points
=========  =====  ===============  ===============  ===========
base       VDD    40               20               800
base       VSS    40               19               760
ceded      VDD    38               20               760
ceded      VSS    37               19               703
=========  =====  ===============  ===============  ===========

A denser top grid only brings each point of a TopMetal1 pin nearer to a feed,
and so lowers the drop. A coarser top grid must be agreed with the block, and
the analysis of the block repeated at that pitch.

The limit of 3% of the supply on each rail is the share of the block in the
drop budget of the chip, counted from the TopMetal2 crossings. The drop of the
top from its bumps down to those straps adds to it, and must fit in the rest
of the chip budget. The measured static drop is listed in the following
table.

=========  ====  ======================  ======================  =============
Revision   Run   VDD                     VSS                     Power
=========  ====  ======================  ======================  =============
base       R26   0.044% (0.529 mV)       0.093% (1.12 mV)        62.31 mW
ceded      R26   0.053% (0.637 mV)       0.055% (0.659 mV)       61.40 mW
=========  ====  ======================  ======================  =============

The power is the sign-off's figure for the workload bench run at the typical
corner, with switching activity from a simulation without cell delays, so
glitch power is left out.

7. Layers
=========

Signals of the block, the clocks included, use Metal1 to Metal5 only and are
routed on Metal2 to Metal5. TopMetal1 carries the grid and the supply pins of
the block. TopMetal2 is left free over the whole block for the straps and
routing of the top, and the top must not route on Metal1 to TopMetal1 over the
block.

The LEF abstract of the base revision (run R15) agrees with these rules. Its
obstructions cover the whole outline on Metal1 to Metal5 and on TopMetal1, and
it has no shape on TopMetal2. The signal pins lie on Metal3 on the east and
west edges (105 pins) and on Metal4 on the north and south edges (211 pins).
``VDD`` and ``VSS`` are given as 40 TopMetal1 rectangles each, one for each
strap. Because the obstructions also cover the pin layers, the top reaches
each signal pin from outside the outline at its edge. The floorplan check
found no shape on TopMetal2 in either revision (run R15).

Inside the block, each SRAM input has an antenna diode (``sg13g2_antennanp``)
or its own tie cell or driver within 20 um of the pin, and each gate that an
SRAM output drives has a diode beside it (flow stages 4_2 and 5_8). In base
of run R26, 1,071 SRAM inputs have a diode within 20 um, 3,397 a tie cell or
driver, and 12 a diode 20 to 29.6 um away, where the rows in front of the
pins are full; all 484 gates on SRAM outputs have a diode. The final GDS
of each revision passes ``make check-antenna``: a copy of the kit's antenna
deck that counts a diode or a driver's drain only from the metal layer that
joins it to the gate, with the metal and the gates inside the SRAMs counted.
It lets a cumulative ratio up to 220 stand against the limit of 200; in run
R26 ceded has two such nets (up to 200.6) and base two (up to 200.3).

8. Hand-off views
=================

The views of a revision are built from a checkout by
``make VARIANT=base handoff`` or ``make VARIANT=ceded handoff``, once the
final stage of that revision has run, into ``build/handoff/base/`` or
``build/handoff/ceded/``. The target writes the views again from the final
routed database, one session for each corner, so that all views in the
folder come from the commit that the manifest names. It stops if the stream
is older than the database. The files of each folder are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 26 52 22

   * - File
     - Content
     - Corners
   * - ``aqm.gds``
     - Layout stream of the final database, with the SRAM layouts of the kit
       merged in under their cell names
     - ..
   * - ``aqm.lef``
     - Abstract with the outline, the signal and supply pins and the
       obstructions of section 7
     - ..
   * - ``aqm.v``
     - Netlist without fill cells and antenna diodes, with the tie cells
     - ..
   * - ``aqm_physical.v``
     - Netlist of all instances, matching the SPEF
     - ..
   * - ``aqm_slow.spef``, ``aqm_typ.spef``, ``aqm_fast.spef``
     - Extracted parasitics, maximum RC (capacitance times 1.12), nominal
       and minimum RC (times 0.88)
     - slow, typical, fast
   * - ``aqm_slow.lib``, ``aqm_typ.lib``, ``aqm_fast.lib``
     - Timing model of the block
     - slow, typical, fast
   * - ``aqm_func.sdc``, ``aqm_shift.sdc``
     - Constraints of ``func`` and ``shift`` as applied to the routed block
     - ..
   * - ``MANIFEST.txt``
     - Revision, commit, database and its checksum, and the size, checksum
       and commit of each file
     - ..

Each Liberty model is written in a session with only its own corner loaded,
so that it holds only the delays of that corner, and from the constraints
without their input driving cells: OpenROAD's ``write_timing_model`` counts
the clock port's driving cell into every arc, which added 20 ps to each
clock-to-output arc of the fast model of run R12 (base) and would show hold
at the top better than flat timing does. The SDC views keep the
driving cell and load of the constraints (section 2), which the drivers and
loads of the top replace in chip-level timing. Like the cell models of the
kit, neither netlist has supply connections, and the kit has no tap cells.
The netlists of the two revisions come from one synthesised netlist and differ
only in what layout adds (scan chain order, clock tree, repair buffers,
resized cells, hold delay cells and, in the physical netlist, fill and
antenna diodes). The pin tables of section 5.2 stay in the repository and are
not copied into the folder.

The stage that writes the stream keeps no record of its commit, so the
manifest gives the commit of ``aqm.gds`` as unrecorded. A commit that ends in
``-dirty`` marks a checkout with uncommitted changes. Views for the chip are
taken from a clean checkout.

``make VARIANT=base check-handoff`` (or ``VARIANT=ceded``) reads a folder
back. It holds the files to their sizes and checksums in the manifest and the
database to its checksum, reads the LEF and the stream in KLayout with the
technology of the kit, and reads both netlists in Yosys with the SRAMs taken
from their Liberty models. It reads both SDC views on the netlist in OpenSTA.
At each corner it times the input and the output with the longest paths
inside the block (``buf_ready`` and ``drop_buf[2]``) on the Liberty model and
on the routed database with its SPEF, and the two setup slacks must agree
within 0.10 ns. ``make signoff`` builds and reads back the folders of both
revisions. ``make VARIANT=base check-handoff-bad`` runs the check on a copy
with the typical Liberty model cut in half, on which it must fail.

In runs R15, R19 and R21 to R26 both folders passed the check. The
differences between the model and the routed database (model less routed
setup slack, in ns; run R25) are listed in
the following table. The routed figures without derates are those of the
same timing as the model; the last columns apply the sign-off's derates of
0.95 and 1.05, which the model does not hold. A top that times the block from
its models applies its own derates to the block's arcs, or keeps that much
of each budget in hand.

========  ======  ===================  ===============  =================
Revision  Corner  Path                 Without derates  Derates 0.95/1.05
========  ======  ===================  ===============  =================
base      slow    ``buf_ready`` in     -0.009           +0.234
base      slow    ``drop_buf[2]`` out  +0.031           +0.173
base      typ     ``buf_ready`` in     -0.006           +0.144
base      typ     ``drop_buf[2]`` out  +0.018           +0.108
base      fast    ``buf_ready`` in     -0.003           +0.094
base      fast    ``drop_buf[2]`` out  +0.009           +0.070
ceded     slow    ``buf_ready`` in     -0.016           +0.224
ceded     slow    ``drop_buf[2]`` out  +0.032           +0.176
ceded     typ     ``buf_ready`` in     -0.009           +0.141
ceded     typ     ``drop_buf[2]`` out  +0.018           +0.109
ceded     fast    ``buf_ready`` in     -0.004           +0.094
ceded     fast    ``drop_buf[2]`` out  +0.010           +0.071
========  ======  ===================  ===============  =================

The sizes of the files of each folder are listed in the following table, in
bytes (run R25).

==================  ==========  ==========
File                base        ceded
==================  ==========  ==========
``aqm.gds``         70,632,454  67,924,950
``aqm.lef``         54,086      53,371
``aqm.v``           6,007,502   6,003,669
``aqm_physical.v``  13,657,424  12,792,092
``aqm_slow.spef``   54,760,933  53,390,315
``aqm_typ.spef``    54,772,918  53,402,040
``aqm_fast.spef``   54,796,559  53,422,991
``aqm_slow.lib``    231,842     231,842
``aqm_typ.lib``     231,840     231,841
``aqm_fast.lib``    231,842     231,843
``aqm_func.sdc``    123,441     124,049
``aqm_shift.sdc``   123,766     124,370
==================  ==========  ==========

9. Test
=======

The block has full scan in 8 chains. Chain k runs from ``scan_in[k]`` to
``scan_out[k]``, both on the west edge. The 5,778 flops are split over the
chains as listed in the following table, with the same lengths in both
revisions (runs R15 and R23 to R26).

==================  ===========  ==============================================
Chains              Flops each   Content
==================  ===========  ==============================================
0 and 1             723          ``clk`` flops
2, 3, 4, 6 and 7    722          ``clk`` flops
5                   722          590 ``clk`` flops, the lockup latch and the 132
                                 ``reg_clk`` flops
==================  ===========  ==============================================

The lockup latch (``sg13g2_dllrq_1``) is transparent while ``clk`` is low and
holds the last ``clk`` bit for half a cycle, so a skew between the two trees
cannot cause a hold race in shift. The chains are stitched by location, and
their order is that of the final netlist of each revision, which the flow
also writes to ``build/<revision>/reports/scan_chains.txt``.

Shift runs at 25 MHz (40 ns) with ``test_mode`` and ``scan_en`` at 1. Both
``clk`` and ``reg_clk`` must carry the shift clock. The shift constraints time
them as one synchronous group with no offset between the two pins, so the top
must bring both to the pins from one tester source with matched arrival. An
offset between them at the pins comes out of the hold margin of the paths
between the two clocks. The project's scan shift simulation passed through
all eight chains on the final netlists of both revisions, 803 shift cycles
with no SRAM enabled (runs R15 and R23 to R26).

In ``test_mode`` the reset synchronisers are bypassed, so that ``rst_n`` and
``reg_rst_n`` act directly from the tester. During shift both ports of each
SRAM are disabled and the clock gates pass the clock. The BIST ports of the
macros are tied off inside the block, so the memories cannot be tested
through the ports of the block.

10. Not checked
===============

The items that the records leave unchecked or unmeasured are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - State
   * - SRAM layouts
     - The 16 SRAMs are black boxes in DRC and LVS. Their layouts come from
       the kit and are merged into the stream as they are.
   * - DRC rule set
     - A release run of the ``signoff`` command runs 590 rules of the kit's
       deck on a layout of over 10,000 cells and leaves out the kit's extra
       rules. The full 862 rules ran with 0 violations on both revisions'
       GDS of run R25 (release 1.5) in DRC-only runs of the ``signoff``
       command, as they had on the layouts of runs R15, R19, R21 and R24.
   * - Fill and density
     - The layout holds standard-cell filler only, with no metal fill on
       Metal1 to Metal5 or TopMetal1 and no Activ or GatPoly fill. The
       density rules of the kit's DRC deck, for the active, gate poly and
       metal layers, were not run in run R08, and the project has not run
       them since. Fill and the density check over
       the block therefore remain to be done in the chip layout.
   * - SRAM timing
     - Timing into and out of the SRAMs rests on the Liberty models of the
       kit, which are abstracts, and any figure that rests on them is marked
       as an estimate. The fast SRAM model of the kit is characterised at
       -55 C, against -40 C for the standard cells. No path behind the port
       budgets of section 2 passes through an SRAM, since each port meets a
       flop.
   * - Setup after the ECO stages
     - Run R26 meets setup at the slow corner in ceded by +0.115 ns after
       the setup ECO: its repair rounds ended at -0.067 ns, stage 5_6 reached
       +0.016 ns and stage 5_7 +0.153 ns. Base meets setup by +0.015 ns: its
       repair rounds ended at +0.148 ns, and stage 5_8, which adds the antenna
       diodes that the repairs left out and routes the touched nets again,
       cost it about 0.11 ns (section 7).
   * - Antenna data of the abstract
     - The LEF abstract that OpenROAD writes carries no antenna data: no
       ``ANTENNAGATEAREA`` or ``ANTENNADIFFAREA`` on any pin. The top's
       antenna check therefore sees no gate behind an input pin of the block
       and no driver behind an output pin. Inside the block each input bit
       drives the gate of a buffer or a hold delay cell (in base's netlist
       of run R21, 90 connections to ``sg13g2_dlygate4sd3_1``, gate area
       0.109 um2, 99 to ``sg13g2_buf_1``, 0.181 um2, and 19 to
       ``sg13g2_buf_2``, ``sg13g2_buf_4`` and ``sg13g2_buf_16``), so a
       top-level wire of more than about 22 um2 of metal, joined to such a pin
       before its driver is, breaks the kit's cumulative area ratio of 200. Each
       output is driven by an ``sg13g2_buf_1`` (diffusion 0.709 um2). The
       top places an antenna diode (``sg13g2_antennanp``) beside each input
       pin of the block, or checks the nets that cross the block's edge in the
       merged stream with an antenna deck that counts a diode or driver only
       from the metal that joins it, as ``make check-antenna`` does inside
       the block (section 7). The block's own checks cover its wires only up
       to its pins.
   * - Power grid
     - Only static drop was analysed, with the TopMetal2 straps at the
       positions of section 6. Other offsets at the same pitch, dynamic drop
       and electromigration were not analysed.
   * - Budget reference
     - The constraints take the mean arrival over all registers of a clock,
       not over the port registers alone. The difference between the two has
       not been measured.
   * - Hold at the fast corner
     - Base holds by +0.003 ns at the fast corner in ``func``, on the path
       ``read_codel_low[3]`` to ``u_flow_update.u_codel0.u_macro/B_DIN[3]``
       (run R26), after stage 5_8 had taken it from +0.053 ns in the flow's
       extraction; ceded holds by +0.053 ns. In ``shift`` both hold by
       +0.052 and +0.054 ns on input paths (``reg_wdata[7]`` and
       ``reg_wdata[23]`` to ``u_reg_if.port_wdata``) whose margin rests on
       the minimum input delays of section 2, and on both clock pins driven
       from one tester source with matched arrival (section 9); any offset
       between them comes out of it.
