.. ==========================================================================
.. r06_first_route.rst: first routed base revision and its sign-off
.. ==========================================================================

=========================================
R06 First routed base revision, sign-off
=========================================

This run is ``make VARIANT=base views`` at 8 threads from the uncommitted tree
after commit a745b81 (scan stitching, clock tree, global and detailed route,
one repair round on extracted wires, fill and GDS), followed by the whole
``signoff run signoff/aqm.toml -j 8`` on the result. It decided the fixes of
run R07.

Stage figures
=============

The flow's own slack tables (two-corner sessions, placement or global-route
estimates up to routing, OpenRCX at nominal RC after it) were these.

=====================================  ==========  ==========  ==========
Stage                                  Setup slow  Hold slow   Hold fast
=====================================  ==========  ==========  ==========
Detailed placement, after stitching    -0.045      ..          ..
Clock tree, after repair               -0.087      +0.051      +0.032
Global route, after repair             +0.022      +0.067      +0.027
Detailed route, extracted              -1.032      -0.101      -0.098
After one repair round, extracted      -0.766      +0.116      +0.048
=====================================  ==========  ==========  ==========

Detailed routing took 1,003 s and ended with 0 violations and 0 antenna nets
after three diode rounds. Global routing had no overflow. The nets across
each macro row at its half height used 40.7% of the corridor's vertical tracks
in rows B and C (Metal4 60.5% and 60.3%, Metal2 21%), 16.9% in row A and 5.6%
in row D, and under 4% of the west gap.

Sign-off
========

Sign-off passed lock, design, size, bench (16 of 16), coverage, mutants
(27 of 30), gatesim, equiv, rtl, placement, antenna, grid, macros, routing
(0 router violations), corners, clocks, sdc, constrained and exceptions. Its
failures were these.

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -1.2028 ns, u_flow_update.x_hits[0]/Q to
        read_enter_count[4]/D; 483 of 18405 endpoints miss, by 200.1 ns in all
   fail hold/shift/slow_1p08V_125C: -1.0465 ns, u_reg_if.held_wdata[13]/Q to
        u_reg_if.g_law[9].entry[13]/D; 413 of 11635 endpoints miss
   fail slow_1p08V_125C: 93 of 44990 loaded nets have no or partial parasitics:
        buf_index[0], buf_index[10], ...
   error run: the parasitics do not fit the layout (pin deq_buf[3]:12 not found)
   fail slew/func/slow_1p08V_125C: 11 pins over; worst
        u_flow_update.u_codel3.u_macro/B_DIN[16] 2.737 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 34 pins over; worst
        u_flow_update.sched_word[52]/Q 359.5 fF (at most 300)
   fail macro/RM_IHPSG13_2P_512x32_c2_bm_bist: 6 faults at the macro's edge:
        a wire touches its inner Metal1 at (2063.28, 1776.71), ...
   fail unlisted/func: 5955 crossings with no [[crossing]] entry
   fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup
   fail port_buffers: 108 ports meet logic with no buffer or pad between
   fail rule/NW.d: 4388 of 'Min. NWell space to external N+Activ not inside
        ThickGateOx = 0.31' at (2465.62, 1776.25) ...; also NW.b1 (2), pSD.c,
        pSD.d and pSD.f (1326 each) and pSD.g (1267), 9,635 in all

Causes and fixes
================

Setup. The extracted slack is 1.05 ns below the global-route estimate on the
same wires. A sample of 875 nets (every 50th signal net) gave the following
ratio of extracted to estimated wire capacitance. Long nets, most of which
cross the corridor, come out heavier than estimated, and sign-off adds 12% of
capacitance at the slow corner on top. The one repair round then saw its new
and changed nets without parasitics, and so recovered only 0.27 ns. Fix: cut
wires over 400 um by buffers in every repair_design, extract at sign-off's
1.12 and 0.88 capacitance factors, and repair in up to three rounds, each on
a fresh extraction.

===================  ======  ==============
Estimated wire cap   Nets    Extracted/est.
===================  ======  ==============
under 5 fF           505     0.50
5 to 20 fF           238     0.78
20 to 100 fF         117     1.05
over 100 fF          15      1.25
===================  ======  ==============

Shift-mode hold. In scan shift both clocks come from the tester on one
waveform, and the register-port data cross from reg_clk flops into clk flops.
The reg_clk tree had an insertion delay of about 0.6 ns against 2.3 ns for
clk, and the flow, which times only the functional mode, never saw these
paths. Fix: a buffer chain at the reg_clk root brings its mean insertion delay
to that of clk.

Parasitics, power and drop. Flops that drive output ports took the port's
name (``deq_buf[3]``), and the SPEF reader took the port net's nodes
``deq_buf[3]:12`` for pins of that flop, which left 93 port nets without
parasitics and stopped the power analysis. Fix: such flops get a ``_reg``
suffix in synthesis.

LVS and DRC at the macro edges. The rows that abutted the pin edge of each R0
macro carried a Metal1 rail that reaches 0.11 um into the macro and touches
its own Metal1, and the cells in them broke the NWell and pSD spacing rules
against the macro's own layers: every one of the 9,635 DRC markers lies
within 1.2 um of the pin edge of row A or row C. Fix: the rows stop 1 um
short of every macro's north and south edge, so the row next to each edge
is removed.

Port buffers. Sign-off wants a buffer between each switching port and the
logic, and the flow inserts none, since every port goes straight to or from
a flop. Not fixed yet.

Crossings and the lockup latch. The configuration had no [[crossing]]
entries and no [[allow]] entry for the lockup latch, and with ``test_mode``
free in the functional constraints the reset bypass let the raw resets reach
every register. Fix: entries for the resets, the request and acknowledge
synchronisers, the held register-port data and the scan outputs, and case
analysis of 0 on ``test_mode`` in the functional mode.

ECO routing. The first repair round stopped in detailed routing with
``[ERROR DRT-1010] Unsupported non-orthogonal wire`` on nets that were not
touched. The stored wires had no such segment: extraction in the same session
had changed the router's patches. Fix: extraction runs in a session of its
own, and a refused net loses its wire and is routed again.

DRC took 2,725 s of the run. Not checked in this run: insertion delay and
skew by the project's script on the final database, the scan shift
simulation on the final netlist, and the ceded revision beyond global route.
