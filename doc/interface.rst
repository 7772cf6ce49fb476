.. ==========================================================================
.. interface.rst: ports, registers and behaviour at the ports
.. ==========================================================================

==============================
Archway-AQM port and registers
==============================

Archway-AQM is the flow-queue CoDel egress queue manager of the access-point
network processor. It accepts packet descriptors from the receive DMA, sorts
them into 1,024 flow queues, schedules them onto four egress interfaces by
deficit round robin and drops from the head of a queue by the CoDel control
law. This document states what is seen at the ports and registers. Every rule
that a testbench needs is given here once.

1. Conventions
==============

1.1 Clocks and cycles
---------------------

All ports except the register port are synchronous to the rising edge of
``clk`` (8.571 ns). The register port is synchronous to ``reg_clk`` (20 ns),
which is asynchronous to ``clk``. A cycle is one period of ``clk`` unless a
section says otherwise.

1.2 Handshakes
--------------

Every port with a ready uses valid/ready. A transfer happens at a rising edge
at which both valid and ready are high. Valid, once raised, is held with its
data unchanged until the transfer. Ready may be raised or lowered at any time
and does not wait for valid. Each transfer happens exactly once.

On the inputs of the block (``enq_*``, ``ret_*``) valid comes from outside and
ready comes from a flop. On the outputs (``buf_*``, ``deq_*``) valid and data
come from flops, and the input ``buf_ready`` or ``deq_ready`` acts in the cycle
of the transfer: it enables the output registers directly, so that the next
word, or a low valid, is presented in the cycle after a transfer. These two
inputs are the only inputs that do not go straight into a flop. Their budgets
leave at least 3.9 ns inside the block for that enable.

The drop report has no ready. Every cycle with ``drop_valid`` high carries one
report, and the receiver must take it.

1.3 Resets
----------

``rst_n`` resets the core, ``reg_rst_n`` the register-port front end. Both are
active low, asserted asynchronously and released through a two-flop reset
synchroniser on their own clock. In ``test_mode`` the synchronisers are
bypassed so that scan controls the resets.

2. Ports
========

Every input is captured by a flop and every output is driven by a flop, with
only a buffer between the flop and the pin, except ``buf_ready`` and
``deq_ready`` (section 1.2). The budgets are external delays, counted from the
mean clock arrival at the port registers. The ports are listed in the
following table.

===============  =====  ======  =========  ==========  =====================================
Port             Dir    Width   Clock      Budget ns   Function
===============  =====  ======  =========  ==========  =====================================
clk              in     1       ..         ..          core clock
rst_n            in     1       ..         ..          core reset, active low
enq_valid        in     1       clk        3.4         enqueue request
enq_tuple        in     104     clk        3.4         flow 5-tuple
enq_buf          in     11      clk        3.4         buffer index of the packet
enq_len          in     12      clk        3.4         packet length in bytes
enq_if           in     2       clk        3.4         egress interface
enq_ready        out    1       clk        3.4         enqueue accepted
buf_valid        out    1       clk        3.9         free buffer offered
buf_index        out    11      clk        3.9         free buffer index
buf_ready        in     1       clk        3.9         receive DMA takes the buffer
deq_valid        out    1       clk        4.3         packet delivered
deq_buf          out    11      clk        4.3         buffer index
deq_len          out    12      clk        4.3         packet length
deq_if           out    2       clk        4.3         egress interface
deq_ready        in     1       clk        4.3         egress DMA takes the packet
ret_valid        in     1       clk        4.3         buffer returned by the egress DMA
ret_buf          in     11      clk        4.3         returned buffer index
ret_ready        out    1       clk        4.3         return accepted
drop_valid       out    1       clk        3.9         drop report
drop_buf         out    11      clk        3.9         buffer of the dropped packet
drop_len         out    12      clk        3.9         its length
drop_if          out    2       clk        3.9         its interface
drop_head        out    1       clk        3.9         1 for a head drop, 0 for a tail drop
egr_ready        in     4       clk        4.7         interface may take packets (level)
reg_clk          in     1       ..         ..          register-port clock
reg_rst_n        in     1       ..         ..          register-port reset, active low
reg_req          in     1       reg_clk    8.0         request (four-phase)
reg_we           in     1       reg_clk    8.0         1 for a write
reg_addr         in     12      reg_clk    8.0         word address
reg_wdata        in     32      reg_clk    8.0         write data
reg_ack          out    1       reg_clk    8.0         acknowledge
reg_rdata        out    32      reg_clk    8.0         read data, valid while reg_ack is high
scan_en          in     1       clk        40%         scan shift enable
test_mode        in     1       clk        40%         test mode, static in operation
scan_in          in     8       clk        40%         scan chain inputs
scan_out         out    8       clk        40%         scan chain outputs
===============  =====  ======  =========  ==========  =====================================

In functional operation ``scan_en`` and ``test_mode`` are held at 0.

3. Operation
============

3.1 Buffers
-----------

The block owns 2,048 buffers, indexed 0 to 2,047. After a core reset every
buffer is free. Free buffers are offered on ``buf_*``, first in the order 0,
1, 2 and so on up to 2,047, then in the order in which they were freed. A
dropped buffer is freed at its report, and a returned one at its transfer. The
order of buffers freed within one cycle of each other is free. A
buffer leaves the free list when it is handed out, and comes back when it is
returned on ``ret_*`` after delivery, or at once when its packet is dropped at
the head or the tail. The receive DMA enqueues only buffers that it was handed,
and the egress DMA returns only buffers that were delivered, each once. The
block does not check either rule, and a buffer used twice corrupts the free
list.

``ret_ready`` is low during a core reset and the sweep after it (section 6.1),
and otherwise for at most 10 cycles at a time, while freed buffers wait to be
linked into the free list.

3.2 Enqueue and flow hash
-------------------------

A transfer on ``enq_*`` carries one packet. Its flow is bits 9:0 of a CRC-32
over the tuple. The CRC uses the polynomial 0x04C11DB7, starts from the
register ``SEED`` of the packet's interface, and shifts in ``enq_tuple`` from
bit 103 down to bit 0, most significant bit first, with no reflection and no
final inversion. The packet is time-stamped with the time counter (section
3.6) in the cycle of the transfer.

The packet is tail-dropped, and reported with ``drop_head`` = 0, if its flow
already holds ``FLOW_LIMIT`` packets, or if the interface that the packet is
charged to (section 3.4) already holds ``BUF_CAP`` buffers. A tail-dropped
buffer returns to the free list. Otherwise the packet is appended to its flow.
While no delivery window is under way and ``ret_ready`` is high, a tail drop is
reported 9 to 25 cycles after the edge of its enqueue transfer. Delivery
windows go ahead of arrivals, and arrivals wait while ``ret_ready`` is low, so
under load the report can come later, with no fixed bound.

The block sustains one enqueue every 8 cycles. Short bursts are absorbed by an
input queue of at least four packets, and ``enq_ready`` is low while it is
full. Packets of one flow are delivered in the order in which they were
enqueued.

3.3 Scheduling
--------------

Each interface has a new list and an old list of flows. A flow is in one of
four states: idle, new, old or old-empty. A flow stands on the list of the
interface of its head packet, and its state, interface and deficit are kept
in the flow table.

- A packet that arrives at an idle flow links the flow at the tail of its
  interface's new list, with a deficit of that interface's ``QUANTUM``.
- A packet that arrives at an old-empty flow of the same interface, within the
  round in which the flow was tagged, links the flow at the tail of the old
  list. Its deficit is kept if it is positive. Otherwise the ``QUANTUM`` is
  added once, and a result that is still not positive is set to 1. After that round, or for a packet of
  another interface, the flow is treated as idle.
- A packet that arrives at a flow holding packets is appended, and the lists
  do not change.

An interface is eligible while its sampled ``egr_ready`` is high and one of
its lists is not empty. The eligible interfaces are served in round-robin
order. The choice runs over every eligible interface, and when the interface
whose turn it is still has a window under way, the next window waits for that
window's update, so that the interface keeps its turn. Otherwise the next
window is chosen as the present one starts, so the choice does not see the
present window's update and may miss enqueues that land during that window.
An interface is served from the head of its new list, or of its old
list when the new list is empty. The head flow of every list holds packets and
a positive deficit, so it can always be delivered.

After a delivery of length L the deficit is reduced by L, and then, in the
same update:

1. A flow that is now empty leaves its list. On the new list it becomes
   old-empty, tagged with its interface and the interface's current round. On
   the old list it becomes idle.
2. A flow whose new head packet is for another interface leaves its list and
   is linked at the tail of that interface's old list. Its packets are then
   charged to that interface (section 3.4). A deficit of zero or less is
   set to 1.
3. A flow whose deficit is now zero or negative gets the interface's
   ``QUANTUM`` added once and is linked at the tail of its interface's old
   list.
4. Otherwise the flow stays at the head of its list.

A delivery window that ends in head drops alone makes the same update with L
equal to 0. A head drop that exposes a packet of another interface ends the
window, and that packet is not judged.

In case 3 a deficit that is still zero or negative after the single refill
is set to 1. The quantum of each interface must be at least the longest
packet sent on it. With a smaller quantum the flow stays deliverable, but byte
fairness between flows is not kept.

The old-list round of an interface counts passes through its old list. It
advances at the update of a delivery window of the interface that serves the
round's marked flow at the head of the old list, or that finds the old list
empty, windows of head drops alone included. The marked flow is the old-list
tail after the update that began the round, or, when the old list was empty
then, the first flow linked to it. A flow that empties in the update that
advances the round is tagged with the new round. Rounds are counted in 22
bits, and a background pass visits
every flow at least once every 32,768 cycles and sets old-empty flows of past
rounds idle, so an old tag is never mistaken for the current round.

3.4 Interface buffer caps
-------------------------

Each queued packet is charged to the interface on whose list its flow stands,
whatever interface the packet itself is for. ``BUF_USED`` counts the charge.
An arrival is tail-dropped if the interface it would be charged to holds
``BUF_CAP`` or more packets. The charge of a flow moves with the flow when it
changes interface (section 3.3, case 2), and may then exceed the new
interface's cap for a time. A stalled interface therefore fills only its own
cap, and the other interfaces keep their full rate.

3.5 Delivery and egress ready
-----------------------------

``egr_ready[i]`` is a level. While it is sampled high, the block may start
deliveries for interface i back to back. At most three more packets for
interface i are transferred on ``deq_*`` after the edge at which
``egr_ready[i]`` is first sampled low. The far
scheduler must therefore lower ``egr_ready[i]`` while it still has room for
three packets.

With the engine idle, no drops and no other interface eligible, the first
packet for interface i is presented on ``deq_*`` at most 8 cycles after the
edge at which a rising ``egr_ready[i]`` is first sampled high. With every
interface eligible and ``deq_ready`` high, one packet is delivered every 8
cycles or faster, including up to three head drops in each delivery. With
fewer interfaces eligible, a flow served in consecutive delivery windows with
head drops takes up to 14 cycles a window.

The egress DMA may hold ``deq_ready`` low. Deliveries then wait, for every
interface.

3.6 Time and CoDel
------------------

The time counter is 21 bits wide and advances by one every ``PRESCALE`` + 1
cycles. With the reset value of 1,023 the unit is 1,024 cycles (8.78 us) and
the counter wraps every 18.4 s. Times are compared modulo 2^21. The age of a
first-above or drop-next time is the time now less that time, modulo 2^21. An
age of 2^21 - 2^19 or more counts as a time ahead, which is not yet reached,
and any smaller age as a time past, which is reached. The host must keep 16
times ``INTERVAL`` below 2^20 units and every ``LAW`` entry below 2^19 units,
so that neither time lies 2^19 units or more ahead.

Each flow holds a CoDel state: first-above time, drop-next time, drop count,
last drop count, a dropping flag and a stale flag. The head packet of a flow is
judged when the flow is served, as in the CoDel algorithm of RFC 8289, section
5, with these choices:

- The sojourn time is the time now less the packet's time stamp, modulo 2^21.
  A packet that waits longer than 2^21 units is judged by the remainder.
- The sojourn counts as good when it is below ``TARGET`` or when the packet is
  the last in its flow.
- A first-above time of 0 means unset, so a computed value of 0 is stored as 1.
- The spacing for drop count n is entry n - 1 of the control-law table
  (``LAW``). For a count of 64 or more the count is shifted right by two bits
  until it is below 64, and the entry is halved, rounding down, once for each
  shift. Counts saturate at 1,023.
- On entering the dropping state the count restarts from the previous run
  (count less last count) only if that difference is above 1, the stale flag
  is clear and the drop-next time is ahead or less than 16 intervals old.
- The background pass sets the stale flag of every flow that is not dropping
  and whose drop-next time lies from 16 intervals up to 2^21 - 2^19 units in
  the past.
- At most three head drops are made in one delivery. A packet that would be a
  fourth drop is delivered. The last packet of a flow is never head-dropped,
  because its sojourn counts as good.

Each head drop is reported with ``drop_head`` = 1, and its buffer returns to
the free list. Dropped packets are not charged to the deficit.

4. Registers
============

4.1 Register port
-----------------

An access is a four-phase handshake on ``reg_clk``. The host raises
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable. The block
performs the access in the core and raises ``reg_ack``, with ``reg_rdata``
valid for a read. The host then lowers ``reg_req``, and the block lowers
``reg_ack``. The host keeps every request input stable from the rise of
``reg_req`` to the rise of ``reg_ack``, and raises ``reg_req`` again only after
``reg_ack`` is low. ``reg_rdata`` is 0 when ``reg_ack`` is low. With the
clocks of section 1.1, and outside the resets of section 6, ``reg_ack`` rises
at most 6 ``reg_clk`` cycles after the edge at which ``reg_req`` is first
sampled high.

4.2 Register map
----------------

Addresses are word addresses. Reads of other addresses return 0, and writes to
them or to read-only registers are ignored. A write takes effect in the core
before ``reg_ack`` rises. The registers are listed in the following table.

============  ====================  =====  =======  ============  =====================================
Address       Name                  Type   Bits     Reset         Function
============  ====================  =====  =======  ============  =====================================
0x000         ID                    RO     31:0     0x41514D01    block identifier
0x001         STATUS                RO     0        ..            1 when the core is out of reset and initialised
0x002         PRESCALE              RW     15:0     1023          time unit less one, in cycles
0x003         TARGET                RW     20:0     569           CoDel target, in time units
0x004         INTERVAL              RW     20:0     11393         CoDel interval, in time units
0x005         FLOW_LIMIT            RW     9:0      1023          packets a flow may hold
0x008 + i     SEED i                RW     31:0     see below     CRC start value of interface i
0x00C + i     QUANTUM i             RW     12:0     1514          DRR quantum of interface i, bytes
0x010 + i     BUF_CAP i             RW     11:0     512           buffers charged to interface i at most
0x014 + i     BUF_USED i            RO     11:0     0             buffers charged to interface i
0x020 + 4i    ENQ_COUNT i           RO     31:0     0             packets accepted for interface i
0x021 + 4i    DELIVER_COUNT i       RO     31:0     0             packets delivered on interface i
0x022 + 4i    TAIL_DROP_COUNT i     RO     31:0     0             tail drops of packets for interface i
0x023 + 4i    HEAD_DROP_COUNT i     RO     31:0     0             head drops of packets for interface i
0x040 + n     LAW n                 RW     20:0     see below     drop spacing for count n + 1, time units
============  ====================  =====  =======  ============  =====================================

The reset values of ``SEED`` 0 to 3 are 0xFFFFFFFF, 0x1EDC6F41, 0x82F63B78 and
0x741B8CD7. ``LAW`` n resets to 11,393 / sqrt(n + 1), rounded to the nearest
integer with halves rounded up, which suits the reset interval. The host reloads the table when it
changes ``INTERVAL``. ``ENQ_COUNT`` counts accepted and tail-dropped arrivals
alike, by the interface of the packet. The counters wrap at 2^32. Counters
and ``BUF_USED`` are cleared by the core reset only.

4.3 Register writes during traffic
----------------------------------

A register may be written while traffic runs. Each decision uses one value of
each register, the old or the new. A changed ``SEED`` can move later packets
of a tuple to another flow, so their order relative to packets enqueued before
the change is free. A new ``PRESCALE`` acts from the next cycle. The unit
under way then ends once it has lasted the new ``PRESCALE`` + 1 cycles, or at
once if it already has. A changed ``QUANTUM`` is used at the next refill. A
``BUF_CAP`` or ``FLOW_LIMIT`` below the present use tail-drops arrivals until
the use falls below it. A ``LAW`` entry written while it is read gives the old
or the new spacing.

5. Hazards and their outcomes
=============================

The cases in which requests meet on one flow, buffer or memory word are listed
below with their outcome.

1. An enqueue and a delivery on one flow. The order of the two is free, and
   either way the flow's packets are delivered in enqueue order. A delivery of
   the last packet of a flow while an append to it is in flight leaves the
   appended packet at the head. The delivered packet is judged as the last of
   its flow, and the flow is updated as one that still holds packets
   (section 3.3, cases 2 to 4). A head drop that reads the next pointer of the
   flow's tail follows an append that lands after the read.
2. A buffer freed by a head or tail drop while an append's link write to it is
   in flight. The buffer returns to the free list only after the write, and is
   handed out again with its link word in any state.
3. Back-to-back arrivals on one flow. Each sees the state that the previous
   one left. With the forwarding window full, the later arrival waits for up
   to four cycles.
4. Two ports of one memory on one address in one cycle. A flow-table read
   beside the write of the same flow returns data that the forwarded update
   replaces. A link read beside a write of the same word occurs for a flow's
   tail (case 1 covers it) and for the read ahead of the drop loop, whose
   address can be a stale next pointer and whose data is then not used. A
   length read meets a write of its word only in that read ahead, because a
   buffer being enqueued is in no queue yet.
5. Tuples of different interfaces that hash to one flow. The flow holds both,
   in arrival order, and moves between the interfaces' lists as its head
   changes (section 3.3). At an old-empty flow, a packet of another interface
   finds the flow idle.
6. Time-stamp wrap and long waits, as in section 3.6. A flow that is not
   dropping and whose drop-next time lies 16 intervals or more in the past
   re-enters dropping with a count of 1, however long it waits, because the
   background pass sets its stale flag before that time can count as ahead.
7. One interface stalled while the others run. Its cap limits its share of
   buffers (section 3.4), and the other interfaces keep one delivery every 8
   cycles.
8. A reset of one domain alone (section 6).
9. Register writes during traffic (section 4.3).

6. Reset behaviour
==================

6.1 Core reset
--------------

While ``rst_n`` is low, and until the block has cleared all 1,024 flow entries
after its release, ``enq_ready``, ``ret_ready``, ``buf_valid``, ``deq_valid``
and ``drop_valid`` are low and no transfer is accepted. The sweep takes at
most 1,100 cycles. Then all buffers are free, all flows idle, all counters 0,
and all registers hold their reset values. ``STATUS`` bit 0 is 1 from then on.

The core reset takes back every buffer, including those held by the receive
and the egress DMA, so it must be asserted together with the resets of both
DMA neighbours. A register access that is pending during a core reset is
made after the sweep and then acknowledged, so a write lands on the reset
values.

6.2 Register-port reset
-----------------------

While ``reg_rst_n`` is low, ``reg_ack`` and ``reg_rdata`` are 0 and no request
is taken. The core and its traffic are not disturbed, and the registers keep
their values. A write that was pending when ``reg_rst_n`` fell is made once or
not at all. After the release, the first request is taken once the core side
of the previous access has finished, which can take up to 10 ``reg_clk``
cycles.

6.3 First cycle after a reset
-----------------------------

A request held at a port across the end of its reset is taken when the port's
ready rises, or for the register port when the access above can start, and
never earlier.
