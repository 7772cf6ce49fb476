.. ==========================================================================
.. r11_survivor14.rst: survivor 14 read against the ports
.. ==========================================================================

======================================
R11 Survivor 14 read against the ports
======================================

Run R09 left mutant 14 without a reading. It was read here against the RTL
and the interface specification, proved equivalent on a copy of the flow
update unit, and traced through the twelve runs. No traffic can make it
visible at the ports, so the testbench was not changed, and neither were the
RTL and the mutant draw.

The mutant
==========

Sign-off names it ``rtl/flow_update.sv:790: '~emptied' stuck at 1, in the
logic of u_flow_update.moves``. Line 790 reads
``assign moves = ~emptied & (next_if != served_if)``, which Yosys reads as a
``$not``, a ``$ne`` and an ``$and``. In the mutated netlist the ``$not`` gains
an OR with select bit 14 of ``signoff_select``, and its output has no other
load:

.. code-block:: text

   assign _2240_ = ~ _2236_;                 // ~emptied
   assign _1881_ = _2240_ | _2031_[14];      // mutant 14 on
   assign _2242_ = _1881_ & _2241_;          // moves

With the mutant on, ``moves`` is ``next_if != served_if``. It differs from
the RTL only at a final commit that empties its flow (``emptied``, that is
``mg_count`` equal to ``x_popped``) while ``next_if`` names another
interface.

Why no port can show it
=======================

``moves`` has two readers, both in stage X and both only for a final commit
(``x_valid``, ``x_type`` of ``OP_COMMIT`` and ``x_final``).

The list decision tests ``emptied`` before ``moves``. In the case above both
versions take the emptied branch, so ``remove``, ``append``, ``append_if``,
``append_old``, ``nx_flow_w``, ``nx_sched_w`` and ``nx_write`` are the same,
and so are the link write and the window entry built from them.

The charge update ``used_next`` reads ``moves`` under ``commit_counts``. For
``served_if`` the mutant takes ``used - mg_count`` where the RTL takes
``used - x_popped``, and for ``next_if`` it takes
``used + mg_count - x_popped`` where the RTL keeps ``used``. Since
``emptied`` compares all ten bits of ``mg_count`` with ``x_popped``
zero-extended, the two counts are equal in that case, and each pair gives the
same 12-bit value. The other two interfaces are not touched.

Every register and output of ``flow_update`` therefore takes the same value
in both versions in every cycle, from any state, and the difference ends at
the ``moves`` wire. ``BUF_USED``, the deliveries, drops, buffer returns and
their timing follow from those registers. This is the order of the interface
specification, section 3.3: a flow that empties leaves its list (case 1)
before a change of interface is looked at (case 2), and an empty flow has no
charge to move (section 3.4). The runs read ``BUF_USED`` against the model's
charge range, exactly in run ``regs`` with traffic held, and either version
agrees with those reads.

What was run
============

The mutant and the bench were run by ``signoff run signoff/aqm.toml --only
bench,mutants -j 4 --out build/owncheck/mutants14``. The RTL, model,
testbench and sign-off configuration of the tree were those of commit
17c9d9b.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 126 s
           note: the runs took 42 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      2 of 2 items passed, 539 s
           note: survivor 14 (all): rtl/flow_update.sv:790: '~emptied' stuck at 1,
             in the logic of u_flow_update.moves
     all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
     control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent,
       1 set aside)

Survivors 22, 23 and 29 came back as in R09. The last run of mutant 14 was
``test=wrap`` with ``+signoff_mutant=14``, and it ended in ``BENCH PASS``, so
all twelve runs passed with the mutant on. Its proof log is empty again, as
are those of 22, 23 and 29, while the other 26 of the draw end in a result
line. The proof command runs under ``prlimit --cpu=20``.

For the proof, a copy of the RTL outside the repository had line 790 changed
to ``assign moves = 1'b1 & (next_if != served_if)`` and the module renamed
``flow_update_m14``. Yosys read both units with the macro wrapper and the
link queue, turned the macros' read data into inputs and compared the two
with the script below. The file ``blacklist.txt`` holds the one name
``moves``, so that no proof may assume that wire equal.

.. code-block:: text

   read_verilog -sv -lib boxes.v
   read_slang --top flow_update --top flow_update_m14 --ignore-timing
     --ignore-assertions sram_2p_512x32.sv shift_fifo.sv flow_update.sv
     flow_update_m14.sv
   proc
   memory
   async2sync
   opt_clean
   expose -cut t:RM_IHPSG13_2P_512x32_c2_bm_bist %x:+[A_DOUT,B_DOUT]
     t:RM_IHPSG13_2P_512x32_c2_bm_bist %d
   delete t:RM_IHPSG13_2P_512x32_c2_bm_bist
   opt_clean
   equiv_make -blacklist blacklist.txt flow_update flow_update_m14 equiv
   hierarchy -top equiv
   equiv_simple
   equiv_induct
   equiv_status -assert

.. code-block:: text

   Proved 4397 previously unproven $equiv cells.       (equiv_simple)
   Found 4397 $equiv cells in equiv:
     Of those cells 4397 are proven and 0 are unproven.
     Equivalence successfully proven!

The 4,397 signals cover every port, register and named wire of the unit but
``moves``, with ``used``, ``buf_used`` and the macros' inputs among them. All were proved
in one step, so induction added nothing. As a check of the method, the same
script on ``~emptied`` stuck at 0 left 70 signals unproven, 48 of them bits
of ``used_next`` and the rest in ``nx_sched_w``, ``remove`` and ``append``.

A third copy counted, in stage X, the final commits that empty their flow and
those among them with ``next_if`` unlike ``served_if``. It was built with
the options of the sign-off bench build and run with each of the twelve
plusargs. All twelve printed ``BENCH PASS``. There were 6,760 emptying commits (2,266 in
``reset_core``, 2,197 in ``sparse``, 1,268 in ``regs``), and none had
``next_if`` unlike ``served_if``, so in these runs the mutant never changes
even the ``moves`` wire. Whether allowed traffic can reach that case at all
was not settled. The proof does not depend on it.

==========================  =========  =========  =========
Figure                      R09        R11        Required
==========================  =========  =========  =========
Mutants caught, all         26 of 30   26 of 30   26 of 30
Mutants caught, control     20 of 20   20 of 20   14 of 20
Proved equivalent, all      0          0          ..
Bench runs passed           12 of 12   12 of 12   12 of 12
Simulation time, all runs   30.0 s     42.1 s     40 s
==========================  =========  =========  =========

Open and unchecked
==================

Sign-off still counts mutant 14 as a survivor, and the count of 26 still meets
the bar with nothing to spare. The sign-off proof of mutant 14 was not
repeated with a longer CPU limit, since its per-mutant netlist was not
kept in the run folder. Mutant 14 is equivalent and no new test can catch it.

The own proof covers ``flow_update`` with its macros cut out. It does not
need a reset state, because every signal of the unit was proved equal from
any common state.

The twelve runs took 42.1 s together in this run (``rtl_simulation_s``),
against 32.2 s and 30.0 s in the two runs of R09 with the same testbench,
and sign-off noted the excess over 40 s. The load average of the machine
read 5.8 at the start of the run and 5.3 to 7.1 at its end. The runs were
not repeated on a quiet machine, and the netlists were not simulated.
