.. ==========================================================================
.. r26_release.rst: antenna diodes at the SRAM pins, and the strict antenna
.. check (R26)
.. ==========================================================================

==========================================================================
R26 Antenna diodes at the SRAM pins
==========================================================================

The kit's SRAM views give each pin its partial metal area and gate area on
Metal2 only, and OpenROAD's ``check_antennas`` sees neither the metal nor
the gates inside a macro. The kit's antenna deck, run on the GDS, counts a
protection diode or a driver's drain once anything on the net joins it, at
whatever metal. A measurement on R25's base GDS with a stricter copy of that
deck, outside the project's runs, gave four SRAM inputs over the ratio of
200: ``u_desc_store.u_len1`` ``A_ADDR[8]`` 271 on Metal3,
``u_flow_update.u_sched1`` ``A_ADDR[6]`` 269 on Metal3,
``u_flow_update.u_flow1`` ``B_ADDR[8]`` 226 on Metal2 and
``u_desc_store.u_len3`` ``B_ADDR[5]`` 222 on Metal2. The copy counts a diode
or drain only from the layer that joins it to the gate, and sums the metal
of every layer up to that one, the metal inside the SRAMs included. R25's
build did not run it.

Changes
-------

- Commit b7ac788: stage 4_2 (``flow/macro_diodes.tcl``) between the clock
  tree and global route puts an ``sg13g2_antennanp`` beside each SRAM input
  whose net has no diode or standard-cell driver within 20 um of the pin,
  and beside each gate that an SRAM output drives. Each tie cell stands
  beside the one SRAM pin it drives, and its drain (0.30 um2 for ``tielo``,
  0.39 um2 for ``tiehi``, above the deck's diode threshold of 0.16 um2)
  joins the net there as a diode does. Own check ``make check-antenna``
  (``tests/antenna``) runs the strict copy of the deck on the final GDS;
  ``make check-antenna-bad`` runs it on three inverters with 400 um input
  wires and must see it fail on the two that no diode joins by Metal2.
- Commit 9ec22e4: each diode takes the free site nearest its pin among the
  diodes and the cells on the SRAMs' nets, and is fixed while the placer
  moves the cells it covers; the cells on the SRAMs' nets hold their sites.
  Legalised among the other cells, a quarter of base's 1,523 diodes had
  landed 20 to 54 um from their pins, and the pushed tie and capture cells
  left 244 inputs and 2 gates outside the reach. Stage 5_8 runs the script
  again after the last ECO, on the routed database.
- Commit eae49b2: Metal2 adjustment of the global route 0.25 (was 0.3), the
  antenna check in ``make signoff`` and in CI.
- Commit 036a6ea: the check names the cell and input nets under each
  marker.

Trial A26: commit 9ec22e4 from an empty build folder
----------------------------------------------------

Both revisions from an empty build folder, Metal2 at 0.3. Stage 4_2 put
1,039 diodes at SRAM inputs and 484 at gates in base (3,441 inputs beside
their own tie cell or driver; 3 diodes 20.6 to 22.5 um from their pins),
842 and 484 in ceded (3,638 beside a driver; farthest 15.25 um).

Ceded stopped in stage 5_1, in the global route after the first repair:

::

  Metal2          608428        151711           24.93%             0 /  1 /  1
  [ERROR GRT-0116] Global routing finished with congestion.
  violation type: Vertical congestion
        comment: capacity:8 usage:9 overflow:1
        bbox = (1116.0000, 1231.2000) - (1123.2000, 1238.4000) on Layer -

The tile is the one of R25's first layout, across row B's pin edge. Between
1000 and 1250 um and 1233 to 1242 um (the two rows in front of the pins)
stage 4_2 had put 80 diodes, and the cells there went from 95 to 161 for
1,950 against 1,780 um2 of cell area. Trial D26 ran ceded's stage 5_1 on
this stage 4_2 database with Metal2 at 0.25: the route after the first
repair ended clean after 9 rounds. Commit eae49b2 sets 0.25.

Base ran to the GDS; its stages from 5_4 on ran after the settings file
had taken eae49b2's Metal2 adjustment, which only stage 5_1 reads. Its stage 5_8 found 67 SRAM inputs and one gate without
protection after the repairs (35 fewer inputs had a diode within 20 um than
after stage 4_2) and added 68 diodes, 10 of them 20.9 to 29.4 um from their
pins in front of ``u_flow_update.u_codel3``'s port B, and routed 607 nets
again (0 violations, 0 antenna nets in OpenROAD's check). Extracted at the
slow corner: setup +0.113 ns, hold at the fast corner +0.037 ns. The strict
deck on its GDS (19 min at 4 threads, one core busy):

::

  ANTENNA rule Ant.b_Metal2: 4 markers, worst ratio 200.3
  ANTENNA CHECK PASS: no marker over the limits; 24 metal markers between 200 and 220 stand
  ANTENNA-NAME (1012.490, 1516.500): u_flow_update.win_flow_w\[1\]\[3\] (sg13g2_sdfrbpq_1) ...
  ANTENNA-NAME (1450.250, 1765.980): u_enq_front.in_tuple\[14\] (sg13g2_sdfrbpq_1) ...

No gate inside an SRAM and no gate on an SRAM output was marked. The two
nets are scan flops' inputs, at 200.1 and 200.3 on Metal2 and the same
cumulative ratio on every layer above (each marker repeats on Metal3 to
TopMetal2).

R26: commit eae49b2 from an empty build folder
----------------------------------------------

``make synth`` and ``make VARIANT=ceded views`` in a fresh clone of commit
eae49b2 whose build folder was empty, from 04:06 UTC; ``make VARIANT=base
views`` beside it from 04:35 UTC, once trial A26's base had ended. Ceded ended
at 06:08 UTC (122 min), base at 07:43 UTC (188 min). Stage times in seconds,
from ``runtimes.txt``:

==================  ======  ======
Stage               base    ceded
==================  ======  ======
2_1 to 3_4          285     200
4_1_cts             217     161
4_2_macro_diodes    22      14
5_1_grt             710     906
5_2_drt             2,113   1,942
5_2_correlation     32      32
5_3_route_repair    1,643   1,711
5_4_shift_repair    535     245
5_5_eco_slew        317     296
5_6_eco_setup       47      331
5_7_eco_move        52      321
5_8_macro_diodes    4,764   800
6_final             190     152
==================  ======  ======

Diodes (stage reports ``4_2_macro_diodes.txt`` and ``5_8_macro_diodes.txt``):

==============================================  ========  ========
Item                                            base      ceded
==============================================  ========  ========
4_2: SRAM inputs beside their tie cell/driver    3,441     3,638
4_2: diodes at SRAM inputs                      1,039     842
4_2: diodes at gates on SRAM outputs            484       484
4_2: farthest diode from its pin                22.50 um  15.25 um
5_8: SRAM inputs without protection on entry    80        36
5_8: gates on SRAM outputs without one          4         0
5_8: diodes added                               84        36
5_8: diodes beyond 20 um of the pin             12        0
5_8: farthest diode from its pin                29.58 um  11.47 um
5_8: instances new or moved, nets routed again  459, 804  ..
==============================================  ========  ========

The pins of stage 5_8 are those that the repairs of stages 5_1 to 5_7 put
behind a new driver, away from their diode. Base's stage 5_8 ran three
detailed routes (the ECO, then two rounds after OpenROAD's own antenna check
found 12 nets and ``repair_antennas`` put in 15 diodes) and took 4,764 s.

Slack on extracted wires as the stages report them (flow/extract.tcl), slow
corner setup and fast corner hold:

==================  ================  ================
Step                base              ceded
==================  ================  ================
5_3 after           +0.148 / +0.053   -0.067 / +0.053
5_6 after           +0.152 / +0.053   +0.016 / +0.053
5_7 after           +0.152 / +0.053   +0.153 / +0.053
6_final             +0.041 / +0.003   +0.115 / +0.053
==================  ================  ================

Stage 5_8 moved the cells in front of the pins and routed their nets again
after the last timing repair, and repaired nothing after: in base it cost
0.111 ns of setup and 0.050 ns of hold, in ceded 0.038 ns of setup.

Correlation, stage 5_2c, worst 100 endpoints: base mean -0.000 ns, largest
0.337 ns, 26 over 0.2 ns; ceded mean 0.030 ns, largest 0.598 ns, 1 over
0.2 ns.

Sign-off, commit 67cca53
------------------------

Before the sign-off, ``signoff run signoff/aqm.toml -D variant=ceded
--record --only bench,size,placement,routing,power,slack,sdc,constrained,exceptions``
renewed ceded's 16 figures in ``runs/signoff.csv`` (commit 67cca53). Base's
layout ended too late for one ``make signoff RELEASE=1`` before the session's
end, so in a fresh clone of commit 67cca53 with the build folder linked each
step of ``flow/signoff.sh`` ran on its own, every layout stage up to date by
its content key:

- ``signoff run signoff/aqm.toml -D variant=ceded -j 7 --release`` (07:30 to
  07:49 UTC) and the same for base (07:37 to 07:55 UTC);
- ``make VARIANT=<revision> check-antenna ANTENNA_THREADS=2`` for each
  revision beside them;
- ``make VARIANT=<revision>`` ``check-floorplan``, ``scan-sim``,
  ``check-clock``, ``check-pins``, ``handoff``, ``check-handoff`` for each,
  and ``xcheck``, ``xcheck-bad``, ``check-revision``, ``check-revision-bad``,
  ``scan-sim-bad``, ``check-clock-bad``, ``check-pins-bad``,
  ``check-handoff-bad`` and ``check-antenna-bad`` once. Every one passed.

Base's record check compared R25's rows (all within 2%); the record run of
base (``--record --only`` as above, 07:37 UTC) wrote its rows, which the
commit after the sign-off carries. Output in ``runs/r26_excerpts.txt``:

- ``SIGNOFF PASS aqm-base: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults``
- ``SIGNOFF PASS aqm-ceded: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults``

Sign-off figures of R26
-----------------------

==========================  ======================  ======================
Figure                      base                    ceded
==========================  ======================  ======================
Setup, func, slow           +0.015 ns               +0.115 ns
Setup, func, typical        +1.721 ns               +2.025 ns
Setup, func, fast           +2.704 ns               +2.888 ns
Hold, func, slow            +0.101 ns               +0.178 ns
Hold, func, typical         +0.036 ns               +0.106 ns
Hold, func, fast            +0.003 ns               +0.053 ns
Setup, shift, slow          +18.136 ns              +18.461 ns
Hold, shift, fast           +0.052 ns               +0.054 ns
Removal, shift, fast        +0.122 ns               +0.131 ns
clk at slow: insertion      1.787-2.193 ns          1.731-2.127 ns
clk at slow: skew           0.405 ns                0.396 ns
Routing                     0 (0 opens, 0 shorts)   0 (0 opens, 0 shorts)
Antenna (signoff)           0 nets                  0 nets
Antenna (strict deck)       no marker over 220; 2   no marker over 220; 2
                            nets up to 200.3 stand  nets up to 200.6 stand
DRC (590 rules)             0                       0
LVS                         11 of 11 clean          11 of 11 clean
Static drop VDD             0.044% (0.529 mV)       0.053% (0.637 mV)
Static drop VSS             0.093% (1.12 mV)        0.055% (0.659 mV)
Power, typical              62.31 mW                61.40 mW
Cell area                   815,243 um2             808,016 um2
Wire length                 3,728,042 um            3,513,699 um
Die                         6.144 mm2               5.776 mm2
Mutants                     27 of 30, control 20    27 of 30, control 20
Coverage, lines/branches    99.3% / 98.2%           99.3% / 98.2%
==========================  ======================  ======================

Base's worst setup path runs from ``scan_en`` to a scan-enable pin
(``u_flow_update.win_high_w[2][18]/SCE``) and its worst hold path from
``read_codel_low[3]`` to ``u_flow_update.u_codel0.u_macro/B_DIN[3]``.

Strict antenna check
--------------------

``make VARIANT=<revision> check-antenna`` on the final GDS, 2 threads,
beside the sign-offs: base 1,298 s, ceded 1,338 s (one core busy for most of
it). Both passed; every marker is a standard-cell gate at the top, none in an
SRAM and none on an SRAM output:

=========  ===========================================  ======  =============
Revision   Cell (master), from the final database        Ratio   From layer
=========  ===========================================  ======  =============
base       ``u_flow_update.win_flow_w[1][3]``            200.1   Metal2
           (``sg13g2_sdfrbpq_1``)
base       ``u_enq_front.in_tuple[14]``                  200.3   Metal2
           (``sg13g2_sdfrbpq_1``)
ceded      ``_27192_`` (``sg13g2_nor2_1``)               200.4   Metal4
ceded      ``u_enq_front.in_tuple[27]``                  200.6   Metal2
           (``sg13g2_sdfrbpq_1``)
=========  ===========================================  ======  =============

Each marker repeats on every layer above its first, since the ratio is
cumulative; each net has two gate markers (the two transistors of the input).
The check lets a ratio up to 220 stand and fails above it; OpenROAD's
``check_antennas`` in stage 6_final passed these nets. Base's two nets are
those of trial A26's base, at the same ratios.

``make check-antenna-bad``, in the same clone: the check failed on the
generated GDS of three inverters with 400 um Metal2 input wires, on the wire
without a diode and on the one whose diode is joined by Metal3 only (331.5 on
Metal2 each), and passed the one whose diode is joined by Metal2. CI runs it
too (6 min 49 s for the whole of ``.ci/run`` on commit 036a6ea with an empty
HOME).

Not checked
-----------

- The full 862-rule DRC deck did not run on R26's layouts (it ran clean on
  R25's); density and fill were not run.
- ``make signoff RELEASE=1`` did not run as one command on commit 67cca53;
  its steps ran one by one as listed above.
- The diodes that stand beyond 20 um of their pins (base: 3 from stage 4_2,
  12 from stage 5_8, up to 29.6 um) were not checked for the layer that joins
  them, beyond the strict deck passing their nets.
