.. ==========================================================================
.. design_review.rst: plan review findings, fixes and covering runs
.. ==========================================================================

=========================
Archway-AQM design review
=========================

Before design work the plan of the block was reviewed against its
requirements by working concrete cases through it and recomputing its
budgets. The findings cover ordinary operation (O), limits, errors and mode
changes (L) and budgets (B). The plan was then read a second time for cases
that the first review left open (S). Every fault shown with a failing case is
listed in the following table with its severity, its fix and the test or run
that covers it. Bench runs are named as in the design specification,
section 9.2, and their results are recorded with the runs.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 36 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - O1
     - Twenty-four one-packet flows are delivered from the new list of
       interface 0, empty there and are linked into its old list ahead of a
       bulk flow. Reaching the bulk flow takes 24 dependent list reads of 2
       cycles, 48 cycles against a delivery limit of 8.
     - High
     - The head of every list holds packets and a positive deficit. A flow
       that uses up its deficit is refilled and rotated in the same update,
       and a flow that empties on the new list is tagged old-empty with its
       round instead of being linked.
     - Bench run ``sparse`` (passed, run R15 sign-off)
   * - O2
     - Flow 37 has emptied on the new list of interface 0 and stands in its
       old list when a packet of interface 1 hashes to it. Relinking the flow
       strands the rest of the list, and neither queueing nor dropping the
       packet is correct.
     - Medium
     - No empty flow is linked (O1), and a flow may move to the list of
       another interface (L1). At an old-empty flow, a packet of another
       interface finds the flow idle.
     - Bench run ``collide`` (passed, run R15 sign-off)
   * - O3
     - A time unit of 1 us is 116.67 cycles. An integer prescaler makes it
       1.0034 us, and every CoDel time runs 0.3% long.
     - Low
     - The time unit is a host-set number of cycles, 1,024 by default
       (8.78 us).
     - Bench run ``wrap``, time stamps of the model against the cycle
       count (passed, run R15 sign-off)
   * - O4
     - The clock was constrained at 8.576 ns, 5 ps longer than one eighth of
       the 933.33 MHz DDR3L-1866 clock.
     - Low
     - ``clk`` is 8.571 ns in the constraints and the limits.
     - Every timing sign-off run (run R15: the sign-off reads 8.571 ns)
   * - L1
     - With 100 backlogged flows on interfaces 0, 1 and 3, a new flow of
       interface 2 hashes onto one of them with a probability of about 10%.
       If one interface owns a queue, every packet of the new flow is
       tail-dropped for as long as the other flow stays backlogged.
     - High
     - A flow queue holds packets of several interfaces and stands on the list
       of the interface of its head packet. It moves to the old list of
       another interface when a delivery or drop exposes a head for that
       interface.
     - Bench run ``collide`` (passed, run R15 sign-off)
   * - L2
     - With 21-bit time stamps in 1 us units (a range of 2.1 s), a flow that
       idles 2.5 s after dropping reads as 0.4 s and re-enters dropping at an
       18 ms spacing. A head packet 2.10 s old reads as 3 ms.
     - Medium
     - The default unit is 1,024 cycles (a range of 18.4 s), 16 intervals
       must stay below half the range, and a background pass sets a stale
       flag on old drop-next times.
     - Bench run ``wrap`` (passed, run R15 sign-off)
   * - L3
     - The egress ready of the radio is low. Its arrivals take all 2,048
       buffers in 0.29 ms, ``buf_valid`` stays low and both Ethernet ports
       stop although they are ready.
     - Medium
     - Each interface has a buffer cap (``BUF_CAP``), with a reported tail
       drop at the cap.
     - Bench run ``stall`` (passed, run R15 sign-off)
   * - L4
     - Buffer 17 is delivered, ``rst_n`` pulses and the free list restarts
       from its counter. The egress DMA then returns buffer 17, which is now
       on the free list twice, and two frames share it.
     - Medium
     - The core reset takes back every buffer and must be asserted together
       with the resets of both DMAs (the interface specification,
       section 6.1, and the integration notes, section 1.2).
     - Bench run ``reset_core``, with the DMA models reset with the core
       (passed, run R15 sign-off)
   * - L5
     - During scan shift, random flop contents enable both ports of a macro
       to write one word in the same cycle.
     - Low
     - The SRAM wrapper forces both ports' ``MEN`` low while ``scan_en`` is
       high.
     - Scan shift simulation, which checks that no macro is enabled during
       shift (passed on both revisions, run R15)
   * - B1
     - A row of three 512x32 macros and one 512x16 macro is 2,459 um long,
       2,709 um with the corridor. With the kit's 40 um halos it needs
       2,904 um, against a ceded core of about 2,810 um at 48%, and a macro
       lands in the strip.
     - Medium
     - Macros stand in abutted pairs, with halos of at most 20 um toward the
       corridor and the die edges only, a 40 um west gap and a 20 um east
       clearance. The ceded core must be at least 2,790 um wide. A narrower
       outline changes the macro arrangement, not the utilisation.
     - Floorplan check and the first placement (floorplan check passed on
       both revisions, run R15)
   * - B2
     - SRAM input hold at the slow corner is 0.89 ns on addresses and
       1.00 ns on data, against a clock-to-Q of 0.34 ns from a flop beside
       the pin. Slack is -0.75 ns without any clock offset, and the planned
       0.3 ns offset of the SRAM clock made it worse. Enable setup is 0.4 ns to 1 ns, not near
       zero.
     - Medium
     - The SRAM clock pins get no offset. The slow-corner hold is stated as
       binding, and the pin channels keep room for about 2,000 delay cells.
     - Hold at the slow and fast corners after the clock tree (met in both
       revisions and modes, run R15 sign-off; SRAM input hold at least
       +0.156 ns at the slow corner in base)
   * - B3
     - Metal5 runs east to west and carries the grid over the macros, and
       TopMetal1 belongs to the grid. The planned Metal5 crossing of the macro
       rows does not exist.
     - Low
     - The corridor and the west gap are the only north-south routes. The
       250 um corridor holds the 650 to 700 crossing nets at about 70% of its
       tracks and is never narrowed. ``reg_if`` stands in one band, with a
       register bus to registers beside their users.
     - Global route congestion over the corridor (no overflow in either
       revision, run R15)
   * - S1
     - With ``deq_ready`` and ``buf_ready`` registered like other inputs, the
       output registers learn of a transfer one cycle late and present the
       same word again, and the transfer happens twice.
     - High
     - ``deq_ready`` and ``buf_ready`` are exempt from the input-flop rule.
       They enable the output registers of their port in the cycle of the
       transfer, with at least 3.9 ns inside the block.
     - Bench run ``handshake`` (passed, run R15 sign-off)
   * - S2
     - A flow on the list of interface 0 holds later packets for interface 2,
       which is stalled. When the flow moves to the list of interface 2, its
       packets stay charged to interface 0 and fill its cap, and interface 0
       tail-drops while it is ready.
     - Medium
     - Packets are charged to the interface whose list holds their flow, and
       the charge moves with the flow.
     - Bench run ``stall`` (passed, run R15 sign-off)
   * - S3
     - The meaning of ``egr_ready`` was open. Read as one pulse a packet, it
       stalls the port while the far buffer has room. Read as a level that
       stops the block at once, the packets already in the pipeline overrun
       the far buffer.
     - Medium
     - ``egr_ready`` is a level. At most three packets for the interface
       follow after it is sampled low, and the far scheduler lowers it while
       it still has room for three.
     - Bench run ``egress`` (passed, run R15 sign-off)
   * - S4
     - With a quantum below the packet length, one refill leaves the deficit
       zero or negative. The list head then has no positive deficit, and the
       delivery limit no longer holds.
     - Medium
     - The quantum must be at least the longest packet. Otherwise the deficit
       is set to 1 after the single refill, and the flow stays deliverable
       within the delivery limit, without byte fairness.
     - Bench run ``order`` (passed, run R15 sign-off)
   * - S5
     - The control-law table has 64 entries, and the drop spacing for a count
       past 64 was undefined.
     - Medium
     - Entry n holds interval / sqrt(n + 1). A count of 64 or more is shifted
       right by two bits until it is below 64, and the entry is halved once
       for each shift. Counts saturate at 1,023.
     - Bench run ``codel`` (passed, run R15 sign-off)
   * - S6
     - The old-list round wraps in a 5-bit field. An old-empty flow tagged 32
       rounds earlier then matches the current round and is relinked with a
       stale deficit instead of being treated as idle.
     - Medium
     - The round is 22 bits, kept in the head and tail fields of an empty
       flow. The background pass sets old-empty flows of past rounds idle
       long before the round wraps.
     - Bench runs ``collide`` and ``sparse`` (passed, run R15 sign-off)

The review also recomputed and found sound the macro area and row length, the
word packing of every memory, the link-bank port load (7 of 8 slots in the
worst bank), the drop loop at the slow corner (about 1.0 ns of margin), the
port budgets (at least 3.6 ns inside), the clock tree estimate (2.3 ns to
2.6 ns), the static drop (under 1% at about 100 mA), the four-phase handshake
across either reset, and the lockup latch and clock-gate cells.
