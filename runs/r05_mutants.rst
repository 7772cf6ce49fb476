.. ==========================================================================
.. r05_mutants.rst: better tests for the surviving mutants
.. ==========================================================================

=====================================
R05 Surviving mutants answered
=====================================

Run R04 left six mutants alive (24 of 30 caught, against 26). Each survivor
was read against the interface specification, and the testbench and model
gained directed traffic where a survivor was observable at the ports: a
one-packet flow churn on one interface, rounds that make the round mark
matter, and hashes that reach the flow limit. The design was not changed.

The mutant draw is repeated in every whole sign-off run. In run R06
(``signoff run signoff/aqm.toml -j 8``, the RTL of commit 496c66d with the
testbench of commit a745b81) it gave the following.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 930 s
     all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
     control: 100 % (at least 70), 20 of 20 caught (1 others proved
     equivalent, 1 set aside)
     survivor 22 (all): rtl/flow_update.sv:194: bit 3 of a constant inverted
       in 'scan_wait >= 5'd15'
     survivor 23 (all): rtl/scheduler.sv:152: u_scheduler.old_tail is never
       reset
     survivor 29 (all): rtl/desc_store.sv:110: bit 0 of a constant inverted
       in 'end else if (time_hit[b]) begin'

==========================  =========  =========  =========
Mutants caught              R04        R06        Required
==========================  =========  =========  =========
All modules                 24 of 30   27 of 30   26 of 30
Control logic               20 of 20   20 of 20   14 of 20
==========================  =========  =========  =========

Three mutants survive. None was proved equivalent, and no directed test has
been written for them yet, so each stands as a known weakness of the
testbench.

- Survivor 22 makes the background pass ask for a flow read every 8 cycles
  instead of every 16. Its outcomes (old-empty flows turned idle, stale
  drop-next times marked) do not depend on its pace while a sweep ends well
  inside 16 intervals, so only a test that measures the port slots it takes
  could see it.
- Survivor 23 removes the reset of the old-list tail registers. The bench
  found no case in which an old-list tail is read before an append writes it.
- Survivor 29 changes one bit of a link bank's write mask on a time-stamp
  write. Why no run sees it has not been settled.

Which of R04's six survivors are among the caught ones was not traced, since
the RTL changed between the two draws (commit 496c66d) and the draw follows
the source lines.

One more weakness of the testbench is known by reasoning rather than by a
mutant: the wrap of the 22-bit old-list round is never simulated, since it
needs about 2^22 rounds. The runs ``collide`` and ``sparse`` cover the
old-empty tag and the background pass over a few rounds only.
