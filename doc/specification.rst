.. ==========================================================================
.. specification.rst: design, memories, clocking, floorplan and test
.. ==========================================================================

================================
Archway-AQM design specification
================================

1. Overview
===========

Archway-AQM is the flow-queue CoDel egress queue manager of the access-point
network processor, built as one flat block in IHP SG13G2. It takes packet
descriptors from the receive DMA, hashes each 5-tuple to one of 1,024 flow
queues, serves four egress interfaces by deficit round robin and drops from
the head of a queue by the CoDel control law. The descriptors of 2,048 buffers
and the state of all flows are kept in 16 two-port SRAM macros. What is seen
at the ports and registers is defined in the interface specification, and is
not repeated here.

The core runs on ``clk`` at 8.571 ns (116.6 MHz, one eighth of the 933.33 MHz
DDR3L-1866 clock), which the block shares with the receive and egress DMAs.
The register port runs on ``reg_clk`` at 20 ns, asynchronous to ``clk``. With
every interface eligible, the block sustains one enqueue and one delivery
every 8 cycles, with up to three head drops in each delivery. At minimum frame
size this is 9.8 Gb/s, enough for two 2.5 GbE ports and a 4.8 Gb/s radio.

One netlist is laid out in two outline revisions. The base revision has a
1.5:1 outline, and the ceded revision gives up a strip of 6% of the base width
on the east side (section 6). The main figures are listed in the following
table.

========================  ==================================================
Item                      Value
========================  ==================================================
Core clock                ``clk``, 8.571 ns
Register clock            ``reg_clk``, 20 ns, asynchronous to ``clk``
Modes                     ``func`` and ``shift`` (section 5.1)
Flow queues               1,024
Buffers                   2,048
Egress interfaces         4
Standard cells            30,191 after synthesis (section 10)
Memories                  16 two-port SRAM macros, 2.162 mm2
Base die                  3,037.92 um by 2,022.30 um (section 6.1)
Signal layers             Metal1 to Metal5
Supply pins               VDD and VSS on TopMetal1
Scan                      8 chains
========================  ==================================================

2. Units
========

The RTL is written in SystemVerilog with one module per file. The top module
is ``aqm``. The units, their jobs and the floorplan band that each is placed
in (section 6.2) are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 62 24

   * - Unit
     - Job
     - Band
   * - ``enq_front``
     - Input registers of the enqueue port, the input queue, the CRC-32 flow
       hash in two pipeline stages and the time counter that stamps each
       arrival.
     - North, at the corridor
   * - ``flow_update``
     - The single owner of flow state (head, tail, count, deficit, list link,
       list state and interface, round tag and CoDel state). Every change is
       an ordered operation through its read-modify-write pipeline, which holds
       the forwarding window (section 4.1). It decides tail drops at the flow
       limit and the interface cap, clears the flow table after reset and runs
       the background pass.
     - North, west half
   * - ``scheduler``
     - Head and tail registers of the new and old lists of each interface,
       the old-list rounds, deficit round robin and the choice of interface
       from the registered ``egr_ready``.
     - North, beside ``flow_update``
   * - ``dequeue``
     - The delivery pipeline and the drop loop, the sojourn test against
       target and interval, the control law, and the delivery and drop report
       outputs.
     - South, west half
   * - ``desc_store``
     - The link and length banks and the allocation of their ports, with
       small queues where writes contend.
     - South, capture flops at each bank
   * - ``free_list``
     - The free list through the descriptor links, the counter that hands out
       buffers 0 to 2,047 after reset, the push queue of freed buffers, a small
       prefetch queue, buffer hand-out and buffer return.
     - South, at the corridor, with its output registers at the north pins
   * - ``reg_if``
     - The ``reg_clk`` front end, the request and acknowledge crossing, a
       register bus to registers that stand beside the units using them, the
       per-interface counters and the 64-entry control-law table.
     - South, east end

Macros, clock gates and synchronisers are used only through wrappers, which
are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Wrapper
     - Contents
   * - ``sram_2p_512x32``, ``sram_2p_512x16``
     - One macro (``u_macro``) with both port clocks on ``clk``. ``A_DLY`` and
       ``B_DLY`` are tied to 1 and the BIST inputs to 0. Both ports' ``MEN``
       are forced low while ``scan_en`` is high. The read data of each port
       are captured in a flop at the macro pins.
   * - ``clock_gate``
     - One ``sg13g2_slgcp_1`` with its test enable (``SCE``) on ``scan_en``.
   * - ``sync_2ff``
     - Two flops, reset to 0, with nothing between them.
   * - ``reset_sync``
     - Two flops with asynchronous clear, released by a 1 shifted in. In
       ``test_mode`` the pin drives the reset directly.

3. Memories
===========

3.1 Instances and banking
-------------------------

The 16 macros are listed in the following table. The descriptor store is
banked by buffer index, with bank ``index[1:0]`` and word address
``index[10:2]``. The flow state is banked by flow index, with bank ``flow[0]``
and word address ``flow[9:1]``.

======================  ===============================  ==============  ==========
Instances               Macro                            Owner           Banked by
======================  ===============================  ==============  ==========
u_link0 to u_link3      RM_IHPSG13_2P_512x32_c2_bm_bist  desc_store      index[1:0]
u_len0 to u_len3        RM_IHPSG13_2P_512x16_c2_bm_bist  desc_store      index[1:0]
u_flow0, u_flow1        RM_IHPSG13_2P_512x32_c2_bm_bist  flow_update     flow[0]
u_sched0, u_sched1      RM_IHPSG13_2P_512x32_c2_bm_bist  flow_update     flow[0]
u_codel0 to u_codel3    RM_IHPSG13_2P_512x32_c2_bm_bist  flow_update     flow[0]
======================  ===============================  ==============  ==========

The CoDel state of a flow takes 64 bits and is split over two macros.
Bank b of the flow state holds its low words in ``u_codel(2b)`` and its high
words in ``u_codel(2b+1)``. The floorplan finds the macros by the patterns
``*u_link*``, ``*u_len*``, ``*u_flow*``, ``*u_sched*`` and ``*u_codel*``.

3.2 Word layouts
----------------

The word layouts are given in the following table. Fields not listed are
written as 0.

==========  =======  ========================================================
Memory      Bits     Field
==========  =======  ========================================================
u_link      31:21    next buffer
            20:0     arrival time
u_len       11:0     length in bytes
            13:12    interface of the packet
u_flow      31:21    head buffer
            20:10    tail buffer
            9:0      packet count
u_sched     31:18    deficit, 14-bit two's complement
            17:8     active-list link (next flow on the list)
            7:6      state: 0 idle, 1 new, 2 old, 3 old-empty
            5:4      interface of the list the flow stands on
u_codel     20:0     low word: first-above time
            30:21    low word: drop count
            31       low word: dropping flag
            20:0     high word: drop-next time
            30:21    high word: last drop count
            31       high word: stale flag
==========  =======  ========================================================

While the count of a flow is 0, its head and tail fields are free, and bits
31:10 of its ``u_flow`` word hold the 22-bit old-list round with which the flow
was tagged. The 10-bit count limits ``FLOW_LIMIT`` to 1,023. The deficit lies
between -4,094 (a deficit of 1 less a packet of 4,095 bytes) and 8,191 (the
largest ``QUANTUM``), which the 14-bit field holds.

3.3 Port use
------------

Each port has its users fixed, as listed in the following table. Port B of a
macro is used either to read or to write in a cycle, never both.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Memory
     - Port A (read)
     - Port B (read or masked write)
   * - ``u_link``
     - Drop-loop reads and the head read of the next flow to deliver.
     - Arrival writes (the time stamp of the new descriptor, and the next
       pointer of the old tail under the bit mask), free-list reads and writes.
   * - ``u_len``
     - Delivery and drop-loop reads.
     - Arrival writes.
   * - ``u_flow``, ``u_sched``, ``u_codel``
     - Reads of the ``flow_update`` pipeline.
     - Masked writes of the ``flow_update`` pipeline.

The macros have no collision handling. The only cases in which both ports
meet on one word are those of the interface specification, section 5, item 4,
and in both the read data are replaced or unused.

3.4 Read timing
---------------

The slow-corner clock-to-output of these macros is 6.6 ns (6.56 ns to 6.86 ns
over the Liberty tables), against a period of 8.571 ns. Each read data bit is
therefore captured by a flop beside its macro pin, with no logic in between,
and is used in the next cycle. The margin of that path at the slow corner is
derived in the following table.

===============================================================  ==========
Item                                                              ns
===============================================================  ==========
Clock period                                                      8.571
Setup uncertainty                                                 -0.26
Clock-to-output, 6.6 ns with the 5% late derate                   -6.93
Setup of the capture scan flop at ordinary slews                  about -0.3
Margin                                                            about 1.1
===============================================================  ==========

The wire to the capture flop and any skew between the macro clock pin and its
capture flops come off this margin, which leaves about 1.0 ns. The macro clock
pins are balanced with their capture flops, with no intended offset, because
both this margin and the input hold budget of section 3.5 assume a zero
offset.

3.5 Input timing
----------------

Address, data and bit-mask setup is near zero or negative at the slow corner,
but enable setup (``MEN``, ``WEN``, ``REN``) is 0.4 ns at ordinary slews and up
to 1 ns at the worst slews. The enables are driven from flops, with only the
wrapper's ``scan_en`` gate in between. Addresses may pass through a little
logic, such as the bank multiplexer of the drop loop (section 4.3).

Input hold binds at the slow corner, unlike most paths. It is 0.9 ns on
addresses and 1.0 ns on data and bit masks (0.35 ns to 0.4 ns at the fast
corner). A flop beside the pin launches after a clock-to-Q of 0.34 ns. With
the 0.05 ns hold uncertainty and the early derate, the slack is about -0.75 ns.
About 1,000 of the 1,184 address, data and mask inputs of the 16 macros are
driven by logic, and each of them needs one or two delay cells (an
``sg13g2_dlygate4sd3_1`` gives about 0.55 ns to 0.65 ns at the slow corner).
Room for about 2,000 delay cells is kept in the pin channels. Because
address and data setup is negative, the added delay costs no setup.

4. Pipelines
============

4.1 Flow read-modify-write
--------------------------

Each change of flow state is an operation of ``flow_update``, started at most
one a cycle and carried out in order through the stages listed in the following
table. The operations are arrivals (append or tail drop), delivery reads,
delivery commits, list-link writes into the ``u_sched`` word of another flow,
the reset sweep and the background pass.

==========  ===============================================================
Stage       Work
==========  ===============================================================
Read        Port A read of the ``u_flow``, ``u_sched`` and both ``u_codel``
            words of the flow, in the bank of ``flow[0]``
Capture     Read data captured beside each macro
Merge       The newest matching updates of the forwarding window replace
            the fields that they wrote
Compute     New state: append or tail drop at ``FLOW_LIMIT`` and
            ``BUF_CAP``, pop and new head, deficit, list moves and CoDel
            state
Write       Port B masked write, and the update enters the window
==========  ===============================================================

The forwarding window holds the last ``FWD_DEPTH`` updates, each with its flow
and the whole merged state that the update wrote. A read misses the updates
that are written at or after the edge of the read, and the merge takes the
newest matching entry. A read beside the write of the same word returns
undefined data, which the merge replaces in the same way. The distance from a
read to the write of the same operation is four cycles, so four entries hold
every update that a read can miss, and the window never stalls.
``FWD_DEPTH`` is a parameter of ``aqm`` and ``flow_update``, 4 by default, and
any value from 4 to 12 is correct. Entries past the fourth never change a
merged value, so the depth is 4 (section 10).

List decisions are made at the compute stage, from merged values, so that a
link written after a delivery read is seen (for example a flow appended
behind the list head while the head is being delivered). Two further rules
keep deliveries and arrivals in order:

- The scheduler picks no window for an interface whose previous window has
  not reached its commit at the compute stage. The round robin still runs
  over every eligible interface, and the pick waits for such an interface
  when its turn comes, so that it keeps its turn.
- Each append is passed, with its flow, old tail and new buffer, to the
  dequeue engine and to the merge of a pending commit. A commit then leaves a
  packet appended after its delivery read at the head of the flow (the
  interface specification, section 5, item 1).

After reset the sweep clears both banks in parallel, all 1,024 entries in 512
cycles. The background pass uses free pipeline slots and visits each flow at
least once in 32,768 cycles. It sets old-empty flows of past rounds idle and
sets the stale flag of CoDel states that are not dropping and whose drop-next
time lies from 16 intervals up to 2^21 - 2^19 units in the past (the
interface specification, section 3.6). With 16 intervals below 2^20 units
that window is over 2^19 units wide, and the pass never misses it.

4.2 Delivery pipeline
---------------------

A delivery needs the head pointer of the flow at the head of the chosen list
(a flow read) and the head descriptor (a link and length read). The scheduling
rule of the interface specification, section 3.3, keeps each list head
deliverable, and no list walk is needed. The steps from a rising ``egr_ready``
at an idle engine are listed in the following table, counted in edges of
``clk`` from the edge E0 at which the rise is first sampled into its input
flop.

=====  =====================================================================
Edge   Step
=====  =====================================================================
E0     ``egr_ready[i]`` sampled high
E1     Interface and list head chosen from the registered ``egr_ready`` and
       the list registers, and the flow read made at this edge
E2     Flow state captured beside the macros
E3     Window merged, and the head pointer addresses the link and length
       read made at this edge
E4     Next pointer, arrival time, length and interface captured
E5     CoDel decision registered, and ``deq_*`` output registers loaded
E6     ``deq_valid`` seen high at the port
=====  =====================================================================

This chain takes 6 of the 8 cycles allowed, which leaves two cycles for a
register stage in the merge or the decision if placed timing needs one. In
sustained delivery the next flow's state and head descriptor are fetched while
the decisions of the present flow run, which gives the rate of section 1.
When ``egr_ready[i]`` is sampled low, up to two deliveries for interface i can
already be under way (one in the output registers or in its drop loop, and
one picked and being fetched). They complete, within the bound of three
packets in the interface specification, section 3.5.

4.3 Drop loop
-------------

Each CoDel decision takes two cycles. The loop for one descriptor D is shown
in the following table, from the edge R at which D is read.

=====  =====================================================================
Edge   Step
=====  =====================================================================
R      Link and length read of D in its bank
R+1    Next pointer, arrival time, length and interface of D captured
       beside the macros. In the following cycle the bank multiplexer
       selects the captured next pointer, which drives the address of all
       four link banks and all four length banks, while the CoDel decision
       for D is made.
R+2    Decision registered, and the read of the successor of D made at this
       edge. If D is dropped, the loop continues from the successor. If D
       is delivered, the successor becomes the new head of the flow.
=====  =====================================================================

A delivery window of 8 cycles therefore holds four decisions, which are one
delivery and up to three head drops (the interface specification,
section 3.6). The critical path of the loop is the macro read into its capture
flop (section 3.4). The multiplexer and the address wires that follow it have
time to spare, because address setup is negative.

Head drops from ``dequeue`` and tail drops from ``flow_update`` reach the
``drop_*`` output registers through a small queue, one report a cycle. At the
sustained rate a delivery window produces at most four reports (three head
drops and one tail drop) against eight output cycles, and five when a burst
brings arrivals four cycles apart, so the queue drains faster than it fills.

4.4 Link-bank port load
-----------------------

At the sustained rate, one delivery window of 8 cycles places the accesses
listed in the following table on the link banks. The worst case puts all of
them in one bank.

=======  ======================================================  ========
Port     Access                                                  Slots
=======  ======================================================  ========
A        Drop-loop reads                                         up to 4
A        Head read of the next flow                              1
B        Arrival: time stamp of the new descriptor               1
B        Arrival: next pointer of the old tail (bit mask)        1
B        Free-list read at buffer hand-out                       1
B        Free-list write for a returned buffer                   1
B        Free-list writes for head drops                         up to 3
=======  ======================================================  ========

Port A carries at most 5 of 8 slots and port B at most 7 of 8. A tail-dropped
arrival frees its buffer with one write in place of the two writes of an
append. Port B serves next pointers first, time stamps second and the free
list last, and a time stamp that waits is held in a register in
``desc_store``. A freed buffer is not handed out again before all link writes
to it have landed (the interface specification, section 5, item 2).

Freed buffers wait in the push queue of ``free_list``, and one is linked
behind the tail in each cycle in which port B of the tail's bank is granted,
also while a hand-out read is under way. A hand-out read of the head's link
word starts only with the push queue empty. New delivery windows and arrivals
wait while the queue holds more than two buffers (``drop_room``), and
``ret_ready`` is then low too. The queue holds at most four buffers when it
first passes two, and at most seven more can enter after that (two returns
accepted before ``ret_ready`` falls, three head drops of the window under way
and two tail drops in flight). Its 12 entries therefore never overflow, even
with no buffer linked.

5. Clocking and reset
=====================

5.1 Clocks and modes
--------------------

The block has two clocks and two modes, which are listed in the following
table. Setup uncertainty is 0.26 ns and hold uncertainty 0.05 ns in both
modes, with 5% early and late derates on cells and nets.

=======  ===========  =========  ==============  ===========================
Mode     test_mode    scan_en    clk             reg_clk
=======  ===========  =========  ==============  ===========================
func     0            0          8.571 ns        20 ns, asynchronous to clk
shift    1            1          40 ns           40 ns, one group with clk
=======  ===========  =========  ==============  ===========================

In ``shift`` both clocks run at 40 ns and are timed as one synchronous group.
All ports are then budgeted at 40% of the shift period.

5.2 Crossings
-------------

The register port crosses between the two clocks by two levels and held data.
The host holds its request inputs from the rise of ``reg_req`` to the rise of
``reg_ack``, and the block holds the read data while the acknowledge level is
high. The crossings are listed in the following table.

================================  ================  ===========================
Signal                            Direction         Scheme
================================  ================  ===========================
Request level                     reg_clk to clk    ``sync_2ff``
reg_we, address, write data       reg_clk to clk    held, qualified by request
Acknowledge level                 clk to reg_clk    ``sync_2ff``
Read data                         clk to reg_clk    held, qualified by ack
rst_n                             pin to clk        ``reset_sync``
reg_rst_n                         pin to reg_clk    ``reset_sync``
================================  ================  ===========================

Each crossing and asynchronous reset input is bounded by
``set_max_delay 8.5 -ignore_clock_latency`` with ``set_false_path -hold``.
Clock groups and full false paths are not used, because they would remove the
bound. The bound of 8.5 ns is below one period of ``clk``, the faster clock,
so held data settle at the destination flops at least one edge before the
synchronised level that qualifies them is used.

5.3 Resets
----------

``rst_n`` resets the core and ``reg_rst_n`` the ``reg_clk`` front end. Each is
asserted asynchronously and released through a ``reset_sync`` on its own
clock. In ``test_mode`` the synchronisers are bypassed, so that the reset pins
control the resets during scan. What a reset of each domain alone does is
defined in the interface specification, section 6.

5.4 Clock gates
---------------

Clock gates are ``sg13g2_slgcp_1`` cells behind the ``clock_gate`` wrapper.
They gate the configuration registers and the control-law table in
``reg_if``, each group enabled by a write to it. The test enable of each gate
is ``scan_en``, so that the gated flops are clocked during shift. Synthesis
adds no clock gates of its own.

5.5 Clock tree
--------------

The insertion delay from the clock pin to every flop and macro clock pin must
be at most 3.0 ns at every corner, with a skew within 0.6 ns. The top balances
this block against the receive and egress DMAs at that figure. The tree is
planned for 2.6 ns and 0.4 ns, as follows:

- The root is the ``clk`` pin on the west edge. The clock enters through the
  west gap of the spine (section 6.2).
- A trunk of about 3.5 mm runs through the west gap into both bands and along
  them to their east ends.
- Each clock net has a fanout of at most 8, the Liberty limit on this kit,
  which binds the clock tree too. With several thousand flops, four or five
  buffer levels stand below the trunk.
- The 32 macro clock pins (``A_CLK`` and ``B_CLK`` of the 16 macros) are
  balanced with their capture flops, with no intended offset.
- ``reg_clk`` has a small tree of its own at the east end of band S, under the
  same limits. A chain of buffers at its root delays it to the mean insertion
  delay of ``clk``, because in scan shift both clocks come from the tester on
  one waveform and the register-port data cross from ``reg_clk`` flops into
  ``clk`` flops, which would otherwise miss hold by about 1 ns.

The 0.4 ns between the planned and the allowed insertion delay covers the
difference between this estimate and the built tree. The branches behind
clock gates are balanced with the others.

The built trees of run R25 (release 1.5), measured on the final databases
with extracted wires, are listed in the following table (slow corner; every
corner is in the integration notes, section 3). In both revisions the trees
meet the limits of 3.0 ns and 0.6 ns, and the ``clk`` skew of both revisions is
just over the planned 0.4 ns.

=========  =========  ==================  ========
Revision   Clock      Insertion ns        Skew ns
=========  =========  ==================  ========
base       clk        1.768 to 2.194      0.426
base       reg_clk    2.116 to 2.177      0.061
ceded      clk        1.737 to 2.147      0.410
ceded      reg_clk    2.109 to 2.190      0.080
=========  =========  ==================  ========

6. Floorplan
============

6.1 Outline
-----------

The outline is designed for the ceded revision. Its starting utilisation is
48%, counted as synthesised standard-cell area plus macro area over core area.
The base revision is a 1.5:1 rectangle with its long side east to west, and
the ceded revision is the base less a strip of 6% of the base width on the
east side. The outline is derived in the following table from the estimates,
with the measured values of the synthesis of the RTL as it stands beside them
(run R25).

.. list-table::
   :header-rows: 1
   :widths: 60 25 15

   * - Quantity
     - Value
     - Source
   * - Standard-cell area after synthesis, before scan
     - 0.510 mm2 (plan: about 0.6 mm2)
     - synthesis
   * - Macro area, 12 x 685.49 x 219.77 um plus 4 x 402.61 x 219.77 um
     - 2.162 mm2
     - macro LEF
   * - Ceded core area, (cells + macros) / 0.48
     - 5.566 mm2 (plan: about 5.75 mm2)
     - derived
   * - Base die W by W / 1.5 without core margins, with 0.94 W x W / 1.5
       equal to the ceded core area
     - about 2,980 um by 1,987 um
     - derived
   * - Base die W by W / 1.5 with core margins of 20.16 um and 22.68 um
     - 3,037.92 um by 2,022.30 um
     - floorplan
   * - Ceded die, 0.94 W by W / 1.5
     - 2,856.00 um by 2,022.30 um
     - floorplan
   * - Ceded core
     - 2,815.68 um by 1,976.94 um
     - floorplan
   * - Strip, 0.06 W
     - 181.92 um
     - floorplan

The core margins leave room for the pins, since no power ring is used. The
floorplan script solves the same condition from the measured area and snaps
the result to the row grid. Scan flops, the clock tree, repair and the hold
delay cells add to the cell area after synthesis. Even with them, the logic is
estimated to fill about a quarter of the core area outside the macros. After
layout the cell area was 0.805 mm2 in base and 0.801 mm2 in ceded (run R25).

6.2 Macro rows
--------------

The macros stand in four rows, each of three 512x32 macros and one 512x16
macro, with their pin edges facing a logic band. Rows A and D lie along the
north and south core edges. Rows B and C stand back to back in the middle and
form the spine. The arrangement is sketched below for the ceded outline, north
up.

::

    north edge   enq_* and buf_* pins over the corridor
    row A  pins S   u_flow0  u_flow1   | corridor |  u_codel2  u_len2
    band N          flow_update, scheduler        enq_front   u_codel2/3, u_len2/3 flops
    row B  pins N   u_sched0 u_sched1  | corridor |  u_codel3  u_len3
    row C  pins S   u_link0  u_link1   | corridor |  u_codel0  u_len0
    band S          dequeue, drop loop            free_list   reg_if, u_codel0/1, u_len0/1 flops
    row D  pins N   u_link2  u_link3   | corridor |  u_codel1  u_len1
    south edge   deq_*, drop_* and ret_* pins over the corridor

A row is built from west to east as listed in the following table.

============================================  ===========
Segment                                       Width um
============================================  ===========
West gap                                      40
Two 512x32 macros, abutted                    1,370.98
Corridor                                      250
One 512x32 and one 512x16 macro, abutted      1,088.10
East clearance to the ceded east edge         20
Total                                         2,769.08
============================================  ===========

The ceded core must be at least 2,790 um wide, which keeps about 17 um in hand
over the row. From the measured area it is 2,807.52 um wide. The west gap and
the east clearance are fixed, and the corridor takes the rest of the width,
288.44 um. If the 48% outline ever comes out
narrower than 2,790 um, the macro arrangement changes and the utilisation
stays at 48%.

The macros stand in abutted pairs. Halos of at most 20 um face only the
corridor and the die edges. There is none between the two macros of a pair or
between rows B and C. The channel in front of each pin edge holds only the
capture flops, input flops and hold delay cells of its macros. Four rows of
219.77 um take 879 um of the height, and each band is 551.35 um high in the
placed design (run R03). Rows A and D are flush with the core edges.

6.3 Corridor and west gap
-------------------------

The macros block Metal1 to Metal4 and have their signal pins on one long
edge, on Metal2. Metal5 runs east to west and carries the grid over the
macros, and TopMetal1 belongs to the grid. No signal can therefore cross a
macro row north to south, and the corridor and the west gap are the only
routes between the bands. The corridor lies at the same x in every row,
starting 1,411 um east of the core's west edge, near the die centre, so
that the north pins, the spine crossing and the south pins line up.

About 650 to 700 nets cross the spine in the corridor. Among them are the
arrival writes into the descriptor store, the delivery reads and commits
between ``flow_update`` and ``dequeue``, the words of ``u_codel0`` and
``u_codel1`` and of ``u_len2`` and ``u_len3``, which stand in the rows of the
other band, the register bus and the buffer hand-out. At the 0.48 um pitch of
Metal2 and Metal4, a corridor of 250 um holds about 520 tracks on each of the
two north-south layers, and the crossing nets use about 70% of them. The
corridor is therefore never narrower than 250 um. At 200 um the same nets
would need about 84% of its tracks. The west gap carries the clock, reset and
scan nets from the west pins into both bands.

6.4 Pins
--------

Pins are placed by interface, as listed in the following table. North and
south pins lie on a vertical routing layer and east and west pins on a
horizontal one, all within Metal2 to Metal5.

=====  ==============================================  =====  =========================
Edge   Interfaces                                      Pins   Position
=====  ==============================================  =====  =========================
North  ``enq_*``, ``buf_*``                            144    over the corridor
South  ``deq_*``, ``drop_*``, ``ret_*``                67     over the corridor
East   ``reg_*`` with ``reg_clk`` and ``reg_rst_n``    81     beside band S
East   ``egr_ready``                                   4      beside band N
West   ``clk``, ``rst_n``, ``scan_*``, ``test_mode``   20     at the spine
=====  ==============================================  =====  =========================

No macro and no pin lies in the strip. The north, south and west pins keep
their exact positions in both revisions. The east pins move with the east
edge and keep their order, spacing and height. The pin order of each revision
is written out for the hand-off.

6.5 Power grid
--------------

The grid has Metal1 rails along the cell rows, Metal5 straps east to west and
TopMetal1 straps north to south. The TopMetal1 straps are the supply pins of
the block (``VDD`` and ``VSS``). Over each macro, Metal5 straps cross the
macro's supply pins on Metal4, connecting ``VDD!`` and ``VDDARRAY!`` to ``VDD``
and ``VSS!`` to ``VSS``. TopMetal2 is left to the top.

The static drop must stay within 3% of the supply on each rail. Each rail is
fed at the crossings of its TopMetal1 straps with the straps of the top on
TopMetal2, at the pitch given in the integration notes, section 6. In run R25
the base revision dropped 0.676 mV on ``VDD`` and 1.12 mV on ``VSS`` (at most
0.09%) at 62.2 mW, and the ceded revision 0.638 mV and 0.637 mV (0.05%) at
61.4 mW.

7. Timing budgets
=================

7.1 Corners and closure
-----------------------

Setup is signed off at the slow corner (1.08 V, 125 C) with 5% OCV and
0.26 ns uncertainty. Hold is signed off at the slow and the fast corner with
0.05 ns. The kit's fast views are 1.32 V at -40 C for the standard cells and
-55 C for the macros. Long paths are fixed in the RTL until placed timing at
the slow corner, with scan flops, clock gates, OCV and uncertainty, is within
5% of the period (0.43 ns).

7.2 Port budgets
----------------

Each port budget is an external delay counted from the mean clock arrival at
the port registers. The minimum external delay is 0 on all ports. The time
that a budget leaves inside the block is the period less the budget and the
0.26 ns uncertainty, as listed in the following table. For an input this time
holds the wire, any hold delay and the setup of the port flop. For an output
it holds the clock-to-output of the port flop, its buffer and the wire to the
pin.

====================  ======================  ==========  ============  ===========
Interface             Ports                   Direction   Budget ns     Inside ns
====================  ======================  ==========  ============  ===========
Enqueue               ``enq_*``               in, out     3.4           4.91
Buffer hand-out       ``buf_*``               out, in     3.9           4.41
Dequeue               ``deq_*``               out, in     4.3           4.01
Buffer return         ``ret_*``               in, out     4.3           4.01
Drop report           ``drop_*``              out         3.9           4.41
Egress ready          ``egr_ready``           in          4.7           3.61
Register port         ``reg_*``               in, out     8.0 of 20     11.74
Scan and test, func   ``scan_*``, test_mode   in, out     3.43 (40%)    4.88
Every port, shift     all                     in, out     16.0 (40%)    23.74
====================  ======================  ==========  ============  ===========

``deq_ready`` and ``buf_ready`` do not go into a flop. They enable the output
registers of their port in the cycle of a transfer. The 4.01 ns and 4.41 ns
inside are the time for that enable to reach all of those registers. The
constraints drive each input with an ``sg13g2_buf_4`` and load each output
with 20 fF.

7.3 Memory and clock budgets
----------------------------

The memory and clock tree budgets derived in sections 3.4, 3.5 and 5.5 are
collected in the following table.

=============================================  ==========  ==================
Budget                                         Corner      Value
=============================================  ==========  ==================
Macro read data into the capture flop          slow        about 1.0 ns left
Enable setup (``MEN``, ``WEN``, ``REN``)       slow        0.4 ns to 1 ns
Address hold                                   slow        0.9 ns
Data and bit-mask hold                         slow        1.0 ns
Address, data and bit-mask hold                fast        0.35 ns to 0.4 ns
Clock insertion delay, limit and plan          every       3.0 ns, 2.6 ns
Clock skew, limit and plan                     every       0.6 ns, 0.4 ns
=============================================  ==========  ==================

8. Test
=======

The block has full scan in 8 chains, from ``scan_in[7:0]`` to
``scan_out[7:0]`` on the west edge. Flops are replaced by their scan twins
(``sg13g2_sdfrbp`` and ``sg13g2_sdfrbpq``) after pin placement and before the
power grid, because the tool's scan replacement fails on this kit once the
grid is built. The chains are stitched by location after global placement, with
lengths that differ by at most one flop. Until then ``scan_out`` is tied low
and each scan data input is tied to the data input of its flop.

The following rules apply to the chains:

- The flops of the ``reg_clk`` domain stand at the end of one chain, behind a
  lockup latch (``sg13g2_dllrq_1``, transparent while ``clk`` is low, with
  ``RESET_B`` tied high). The latch holds the last ``clk`` bit for half a
  cycle, so a skew between the two trees cannot cause a hold race in shift.
- No chain ends on the first stage of a synchroniser, whose output must go
  only to its second stage.
- Synchroniser flops are scanned like any other flop.

During shift the SRAM wrappers force both ports' ``MEN`` low, so that random
flop contents cannot make two ports write one word. The clock gates pass the
clock because their test enable is ``scan_en``, and the reset synchronisers
are bypassed by ``test_mode``. The BIST ports of the macros are tied off, and
the memories are not tested through scan.

As built in runs R15 and R23 to R25, both revisions hold the 5,778 flops in chains of 723,
723 and six of 722 flops. Chain 5 holds 590 ``clk`` flops, the lockup latch
and the 132 ``reg_clk`` flops. The project's shift simulation passed through
all eight chains on both final netlists (803 shift cycles, no macro enabled).

9. Verification
===============

9.1 Model and testbench
-----------------------

A transaction-level reference model (``model/aqm_model.sv``) implements the
interface specification: the CRC-32 flow hash, the free-list order, the flow
limit and interface caps with their charge, the lists and deficit round robin
with the single refill, old-empty flows and rounds, CoDel with the stated
choices, and the counters and registers. The self-checking testbench
(``aqm_tb``, under ``tb/``) is written from the interface specification alone,
independently of the RTL. It instantiates the design once as ``dut``, overrides
no parameter, and checks every output in every cycle in which the interface
specification defines it.

Because the design's timing decides which packets are present at a delivery,
the testbench keeps the model in step with what is seen at the ports. For each
delivery or drop the model checks that the outcome is legal, and it predicts
the exact outcome wherever the interface specification fixes it: order within
a flow, deficit round robin order and byte shares when all arrivals precede
the deliveries, free-list order, counters and ``BUF_USED``.

9.2 Runs
--------

The testbench has twelve runs, each started with ``+test=NAME``. A run passes
when its last line is ``BENCH PASS``, with no ``BENCH FAIL``, error or failed
assertion, and each run has a watchdog. The twelve runs together must finish
in less than 40 s of wall time. The runs are listed in the following table.

=============  ==============================================================
Run            Content
=============  ==============================================================
workload       Sustained workload, delivery rate with three head drops in
               every window, and the three throughput figures
regs           Register map, reset values, read-back, unused addresses,
               register writes during traffic
order          Order within a flow, exact deficit round robin order and byte
               shares, quantum below the packet length, round robin between
               interfaces while a window is under way
codel          CoDel drops, the control law past a count of 64, drop reports
sparse         Sparse flows among a bulk flow, back-to-back arrivals on one
               flow
collide        Cross-interface hash collisions on a flow with packets and on
               an old-empty flow
stall          One interface stalled: the caps, the rate of the others, the
               charge moving with a flow
egress         ``egr_ready`` as a level, at most three packets after it
               falls, delivery latency
wrap           Time-stamp wrap, long waits, an idle flow past 16 intervals
               (also with 16 intervals just below 2^20 units), a dropping
               flow served 2^20 units or more after its drop-next time, the
               time unit against the cycle count
reset_core     Core reset alone in mid-traffic with the DMA models reset
               with it, an access in the first cycle after it
reset_reg      Register-port reset alone in mid-access, an access in the
               first cycle after it
handshake      ``deq_ready`` and ``buf_ready`` held low and toggled,
               back-pressure on ``ret_*`` and ``enq_*``
=============  ==============================================================

9.3 Throughput figures
----------------------

The ``workload`` run has three phases. The sustained phase keeps all four
``egr_ready`` and ``deq_ready`` high, holds eight backlogged flows on each
interface with the source always valid, and sets ``PRESCALE`` 15, ``TARGET``
2, ``INTERVAL`` 64 and ``LAW`` entries 5 to 7 to 0 (the others 48), so that
each flow passes one window with three head drops. It exercises all units,
with enqueues, deliveries, drops, buffer returns and register reads. The
three-drop phase sets ``PRESCALE`` 0, ``TARGET`` 20, ``INTERVAL`` 100, every
``LAW`` entry 1 and every ``BUF_CAP`` 2,047, queues 440 packets of 60 to 259
bytes on one flow of each interface with egress stalled, and then raises all
four ``egr_ready`` with ``deq_ready`` high. The receive DMA takes every buffer
offered, and the egress DMA returns each buffer 1 to 20 cycles after its
delivery. Every window of this phase ends in three head drops and one
delivery. The latency trials follow at ``PRESCALE`` 0. The activity of the
whole run, fill phases included, is the one used for power.

The run prints the three figures listed in the following table, each of which
must be 8 or less.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Figure
     - Measurement
   * - ``enqueue_cycles_per_packet``
     - Sustained phase: cycles per accepted ``enq_*`` transfer over 10,000
       cycles, with the source always valid and buffers available.
       Tail-dropped arrivals count as accepted.
   * - ``delivery_cycles_per_packet``
     - Three-drop phase: cycles per ``deq_*`` transfer over deliveries 20 to
       420, with all interfaces ready. The run prints the head drops a
       delivery beside it and fails below 2.5 of them or above 8.0 cycles.
   * - ``delivery_latency_cycles``
     - With the engine idle and one flow backlogged for one interface whose
       ``egr_ready`` is low, ``egr_ready`` is raised. The figure is the number
       of cycles from the edge at which ``egr_ready`` is first sampled high to
       the edge at which ``deq_valid`` is first seen high, the worst of
       several trials.

Sign-off reads these lines as the figures ``bench_enqueue_cycles_per_packet``,
``bench_delivery_cycles_per_packet`` and ``bench_delivery_latency_cycles``, and
holds each to 8.0.

9.4 Coverage and mutants
------------------------

All runs together must reach 90% of the lines and of the branches of the RTL.
Mutants of the RTL (one bit of an operator, condition, constant or register,
inverted or stuck, or a lost reset) must be caught by a failing or hanging
run: 26 of 30 drawn over all modules, and 14 of 20 drawn from control logic. A
surviving mutant is answered with a better test. The runs are also repeated
on the synthesised and the final netlist.

9.5 Sign-off
------------

The design is signed off by the ``signoff`` command, with the configuration
``signoff/aqm.toml`` for the base revision and ``-D variant=ceded`` for the
ceded one, both from one clean build. The command checks the testbench on the
RTL and the netlists, coverage and mutants, equivalence, clock-domain
crossings, setup and hold in both modes at the slow and fast corners with
extracted parasitics, port budgets, electrical limits, placement, routing,
antennas, the power grid, static drop, DRC and LVS.

Continuous integration runs the lock, design and bench checks on each change,
with mutants once the testbench passes and coverage from RTL freeze on. It
also runs the flow through global placement and the early constraint check on
the placed database. The project's own scripts cover what the command does not
measure: a scan shift simulation through every chain (which also checks that
no macro is enabled during shift), a short four-state simulation in which no
control output is unknown after reset, and the floorplan check, which holds
the placed design to the utilisation, keep-outs, pin sides, macro orientation,
routing layers and chain count of section 6 and section 8. Further scripts
measure the clock insertion delay and skew of section 5.5 at every corner on
the final database with extracted parasitics, and compare the placed ceded
revision with the base one (macros, north, south and west pins in place, east
pins moved in by the strip in the same order and spacing). Each of these
scripts has been seen to fail on a deliberately damaged input.

10. Size
========

The block is planned at about 32,000 standard cells, counted after synthesis
without buffers and tie cells, and at about 0.6 mm2 of cell area. The first
synthesis gave 29,323 cells, 5,778 flops, 80 clock gates and 0.503 mm2 with
``FWD_DEPTH`` at 4, and the RTL as it stands gives 30,191 cells and 0.510 mm2
(run R25). The limits
allow at most 64,000 cells. The largest register groups follow from the
widths in the interface specification and in section 3, as listed in the
following table.

=====================================  ======================  ==============
Group                                  Size                    Flops
=====================================  ======================  ==============
Control-law table (``reg_if``)         64 entries of 21 bits   1,344
Counters (``reg_if``)                  16 of 32 bits           512
Configuration (``reg_if``)             16 registers            296
Forwarding window (``flow_update``)    ``FWD_DEPTH`` updates   about 140 each
=====================================  ======================  ==============

A window entry holds a flow index of 10 bits and 128 bits of flow state, and
the merge adds a multiplexer for each state bit of each entry. The forwarding
window therefore moves the size most. A trial synthesis over ``FWD_DEPTH`` at
4, 8 and 12 gave 29,323, 30,526 and 31,781 cells. A depth of 12 comes nearest
to the planned count, but its entries past the fourth never change a merged
value (section 4.1) and would be cells without a function, so the depth is 4.

11. RTL freeze
==============

The RTL is frozen at commit 496c66d. From the freeze on, an RTL change needs
a reason from a report, a review finding or a failing test, and its commit
names that reason. The last such change is commit 0f36122. Both revisions are
built from one netlist of the RTL as it stands.
