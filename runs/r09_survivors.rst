.. ==========================================================================
.. r09_survivors.rst: survivors of R06 and a time-stamp check
.. ==========================================================================

============================================
R09 Survivors of R06 read against the ports
============================================

Run R06 left mutants 22, 23 and 29 alive. Each was applied by hand to a copy
of the RTL outside the repository, run through the testbench with Verilator,
and read against the interface specification. None of the three can make a
run fail under traffic that the specification allows, and two of them do not
change the ports at all. The testbench gained one directed check of the
time stamps in run ``wrap``. The RTL and the mutant draw were not changed.

Survivor 22 lets the background pass ask for a slot after 8 cycles instead of
16. An arrival waits while a pass request is pending, so the mutant moves the
issue of some arrivals by a cycle, and the pass visits every flow twice as
often. On the scratch copy the workload run gave 5.371 cycles per enqueue
against 5.299, with the other two figures unchanged (testbench of commit
2e48247). Both are within the interface specification, which bounds the
enqueue rate at 8 cycles (section 3.2) and the pass at one visit in 32,768
cycles (section 3.3). A faster pass sets a stale flag (section 3.6) only in
windows shorter than that bound, where either outcome is correct. No check
that follows from the specification can fail on it.

Survivor 23 removes the reset of the old-list tail registers. The tail of an
old list is read for the link write of an append, for the end of a serve from
the old list and for the round mark, and each of these reads is made only
while that old list is valid. The valid bit is reset, and the only event that
sets it, an append to the empty list, loads the tail at the same edge. The
outputs are therefore the same in every cycle after any reset. The
equivalence proof cannot show this, because it cuts the flow-state macros out
and may then read a flow as standing on an old list that holds nothing.

Survivor 29 was taken in run R05 for a change of the time-stamp write mask.
The sign-off note names pin A of the multiplexer behind ``u_link2.b_mask``,
which is the free-list branch. With the mutant, a free-list write into link
bank 2 also writes bits 20:0 of the word, the arrival time, with zeros. The
free list writes only the link word of its own tail, which is always a free
buffer, and the next arrival in that buffer writes all 21 time bits before
the dequeue engine reads them. All twelve runs pass on a scratch copy with
this change, with uninitialised state set to ones as in the mutant runs.

The time stamps had no exact check all the same. Run ``wrap`` now finds the
drop boundary at one-cycle units with the first packet of each trial in link
bank 0. Every bank and both parities of the arrival cycle must then drop at
that boundary and not one cycle before. A time-stamp write that leaves bit 0
unwritten now fails the run in each of the five cases tried on scratch copies
(one bank at a time and all four), where before only the four-bank case did.
The check adds about 10,000 cycles to the run. To name the buffer of each
packet, the receive DMA model takes every free buffer for the length of the
check.

Sign-off
========

The figures below come from ``signoff run signoff/aqm.toml --only
lock,design,bench,coverage,mutants -j 2`` on commit 0ce6b6a, after
``make THREADS=2 synth``. The command was run twice on the same tree and gave
the same counts and survivors. The lines of the second run follow.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  coverage     3 of 3 items passed, 134 s
   PASS  bench        16 of 16 items passed, 157 s
   PASS  mutants      2 of 2 items passed, 768 s
     all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
     control: 100 % (at least 70), 20 of 20 caught (1 others proved
     equivalent, 1 set aside)
     survivor 14 (all): rtl/flow_update.sv:790: '~emptied' stuck at 1, in
       the logic of u_flow_update.moves
     survivor 22 (all): rtl/flow_update.sv:194: bit 3 of a constant inverted
       in 'scan_wait >= 5'd15', in the logic of u_flow_update.scan_request
       (Yosys's $ge, pin B, bit 3 of 4)
     survivor 23 (all): rtl/scheduler.sv:152: u_scheduler.old_tail is never
       reset
     survivor 29 (all): rtl/desc_store.sv:110: bit 0 of a constant inverted
       in 'end else if (time_hit[b]) begin', in the logic of
       u_desc_store.u_link2.b_mask (Yosys's $mux, pin A, bit 0 of 2)

==========================  =========  =========  =========  =========
Figure                      R04        R06        R09        Required
==========================  =========  =========  =========  =========
Mutants caught, all         24 of 30   27 of 30   26 of 30   26 of 30
Mutants caught, control     20 of 20   20 of 20   20 of 20   14 of 20
Proved equivalent, all      0          1          0          ..
Lines covered               98.9%      ..         99.1%      90%
Branches covered            97.7%      ..         98.0%      90%
==========================  =========  =========  =========  =========

Open and unchecked
==================

Mutant 14 survived here, although no port can show it. When a flow empties,
its count equals its pops, so the charge that ``moves`` would carry to
another interface is zero, and the commit takes the emptied branch before the
moving one. R06 did not list it and counted one mutant of the whole draw as
proved equivalent, where both runs here counted none. Each proof runs under a
CPU limit of 20 s, and in the second run the proof logs of mutants 14, 22, 23
and 29 are empty, so the proof of mutant 14 most likely stopped at that limit
on the loaded machine. The count of 26 meets the bar with nothing to spare.

The runs on the synthesised and final netlists were not part of this
command, so the new check has not been run on a netlist. The twelve runs took
32.2 s and 30.0 s of simulation together in the two runs (the
``rtl_simulation_s`` figure), against 40 s. Run ``wrap`` alone takes about
20 s of that.
