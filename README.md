# Archway-AQM

Archway-AQM is the flow-queue CoDel egress queue manager (RFC 8290 behaviour) of a Wi-Fi access-point network
processor. It sorts packet descriptors into 1,024 flow queues, serves four egress interfaces by deficit round robin
and drops from the head of a queue by the CoDel control law, with 2,048 buffers and 16 two-port SRAMs. It is one
flat block, `aqm`, in IHP SG13G2 at 116.6 MHz (8.571 ns), delivered in two outline revisions from one netlist:
`base`, and `ceded` with 6% of the width taken off the east side.

![Routed base revision](runs/img/base_routed.png)

*Routed base revision (run R12): four SRAM rows with the corridor in the middle, logic bands between them.*

## Status

**Not signed off.** The RTL is frozen at commit 496c66d. The latest sign-off of each revision:

- ceded, run R13 (`make signoff` in a fresh clone of 236e957 with an empty build folder; the clone moved to
  1bdd7ab before ceded stage 5_4, a change that acts only on a resizer refusal, which ceded stage 5_3 did not
  meet): `SIGNOFF FAIL aqm-ceded (not signed off): 24 passed; failed: routing, lvs, slack, electrical; open:
  record`. Setup and hold are met at every corner in both modes (func slow +0.155 ns, was -0.591 ns in R12), and
  slack failed only on its stale pending row. Routing and LVS failed on one short at the pin edge of `u_sched1`;
  electrical on one SRAM input 13 ps over its slew limit. DRC passed.
- base, run R12 (commit d3b4893): `SIGNOFF FAIL aqm-base (not signed off): 27 passed; failed: routing, lvs`, one
  short at the pin edge of `u_len3`. The base build of R13 stopped in stage 5_3 on a resizer refusal (RSZ-0074),
  which commit 1bdd7ab now handles.

Both shorts come from Metal5 routes in global-route tiles across a macro's pin edge. Commit 237c4bc blocks Metal5
one tile beyond each macro edge; run R14 built base with it and routed with no marker (setup +0.126 ns on the
flow's extraction), but was not signed off. The global-route setup margin of 0.80 ns (ad525d0) closed ceded setup.

Closed: the specification set (doc/), the reference model and testbench, the RTL at full size and its freeze,
constraints for the `func` and `shift` modes, the flow from synthesis to GDS for both revisions with every stage
repeating exactly at its pinned thread count (R12: equal checksums through global route), scan stitching with its
shift simulation, a designed clock tree, SRAM capture cells at their pins, port buffers, repair on extracted
wires in both modes, ECO stages for slew and setup, the report of global-route against extracted slack, the
outline goals of both revisions, the pin-order tables of both revisions and their check, the hand-off folder of
each revision with its reading check, the integration notes, the own checks, coverage and mutants in CI, and
mutant 14 read as equivalent at the ports (R11).

Open, in order:
- The release run on one commit (237c4bc or later): `make signoff` from an empty build folder with both
  revisions passing, then `signoff run --record`, the `--release` runs and release 1.0. `runs/signoff.csv` holds
  R08's figures; ceded's record items stand in signoff/pending.
- Routing and LVS: the shorts of R12 base and R13 ceded, whose fix (237c4bc) has routed base clean (R14) but has
  not run on ceded nor been signed off.
- Ceded slew at `u_len3/B_ADDR[3]` (R13): stage 5_5 now repeats its buffering; cleared on the R13 database, not
  yet in a full run.
- Correlation: the global-route estimate stays 0.37 to 0.46 ns optimistic on average at the worst 100 endpoints
  (R13, R14); the margin covers it, the estimate is not corrected (runs/r13_margin_trial.rst).
- Integration notes and the specification still carry R08 to R12 figures, to be replaced by the release run.

## Targets and results

Figures come from the runs named (records in runs/). R13 ran on commit 236e957 (ceded from stage 5_4 on 1bdd7ab) and R14 on 237c4bc. R12: its databases are those
of commit d3b4893, and its sign-off and own checks ran on that commit. R11 ran on commit 17c9d9b, R08
on commits 2e48247 and dc75d0d, and earlier runs name theirs in their records.

| Target | Specification | Result | Run |
|---|---|---|---|
| Standard cells | about 32,000 | 29,314 without buffers and ties (FWD_DEPTH 4, see the specification, section 10) | R07 synthesis (R01: 29,323) |
| Enqueue rate | 8 cycles or less a packet | 5.30 | R12 sign-off (`+test=workload`) |
| Delivery rate, up to 3 head drops a window | 8 cycles or less a packet | 5.10 | R12 sign-off |
| Delivery latency from `egr_ready` | 8 cycles or less | 6 | R12 sign-off |
| Testbench, RTL and both netlists | every run passes | 16 of 16 bench items; gatesim 24 of 24 (base) | R12 sign-off |
| Coverage | 90% of lines and branches | 3 of 3 items passed (R09 and R08 figures: 99.1% of lines, 98.0% of branches) | R12 sign-off |
| Mutants | 85% of all, 70% of control | 26 of 30 (86.7%), control 20 of 20; survivor 14 equivalent at the ports | R12 sign-off, R11 |
| Starting utilisation, ceded core | 48% | 48.00% | R12 own check |
| Base die | 1.5:1, long side east-west, within the locked bounds | 3029.76 x 2022.30 um (1.498), 6.127 mm2 | R12 (goals passed) |
| Ceded die | base less 6% of the width, within the locked bounds | 2847.84 x 2022.30 um (strip 181.92 um), 5.759 mm2 | R12 (goals passed) |
| Placed setup, slow corner, 5% OCV, 0.26 ns | within 5% of the period (-0.43 ns) | 0.000 ns base, -0.052 ns ceded | R12 placement |
| Clock insertion delay, every corner | 3.0 ns | clk 2.161 ns base, 2.146 ns ceded; reg_clk 2.134 and 2.109 ns (slow, extracted) | R12 own check |
| Clock skew, every corner | 0.6 ns | clk 0.315 ns base, 0.350 ns ceded; reg_clk 0.078 and 0.033 ns (slow) | R12 own check |
| Setup, `func`, slow corner | no negative slack | base +0.113 ns (R12); ceded +0.155 ns (R13) | R12, R13 sign-off |
| Hold, `func`, slow, typical and fast | no negative slack | base +0.170, +0.125, +0.052 ns (R12); ceded +0.180, +0.105, +0.056 ns (R13) | R12, R13 sign-off |
| Setup, `shift` | no negative slack | base +18.097 ns (R12), ceded +18.308 ns (R13) | R12, R13 sign-off |
| Hold and removal, `shift` | no negative slack | base +0.147, +0.061, +0.002 ns (R12); ceded +0.243, +0.117, +0.045 ns (R13) (slow, typical, fast) | R12, R13 sign-off |
| Slew and capacitance | Liberty and SDC limits | base met (R12, 19 of 19); ceded **1 SRAM input 13 ps over** (R13, open) | R12, R13 sign-off |
| Static IR drop | 3% per rail | base 0.06% on VDD and VSS (worst 0.758 and 0.698 mV), fed at 800 and 760 top-level strap crossings | R12 sign-off |
| Routing | no violation, open or short | base **1 short** at the pin edge of `u_len3` (R12, open); ceded **1 short** at the pin edge of `u_sched1` (R13, open); base R14 no marker (flow's report) | R12, R13 sign-off, R14 |
| DRC | clean, no waiver | base 0 violations, 3 of 3 items (SRAMs as the kit's black boxes, density not checked); ceded 0 violations, 3 of 3 items | R12 sign-off |
| LVS | clean | base **1 short** (the routing short, open); ceded clean, 11 of 11 items (SRAMs as the kit's black boxes) | R12 sign-off |
| Scan | 8 chains of balanced length | 723, 723 and 6 x 722 flops; shift simulation passed on both final netlists | R12 own check |

## Own checks

These scripts cover what the `signoff` command does not measure. Each has been seen to fail on a damaged input.

| Check | Command | Result | Damaged input that failed it |
|---|---|---|---|
| Four-state simulation, no unknown control output after reset | `make xcheck` | passed on the RTL and the synthesised netlist (R12) | `make xcheck-bad` (`buf_valid` without reset) |
| Scan shift through every chain, no SRAM enabled in shift | `make scan-sim` | passed on both final netlists, 8 chains (R12) | `make scan-sim-bad` (two flops of a chain swapped) |
| Insertion delay and skew, every corner, extracted | `make check-clock` | passed on both revisions, figures above (R12) | `make check-clock-bad` (six delay cells ahead of one flop) |
| Utilisation, keep-outs, pin sides and the strip, orientation, chains, layers | `make check-floorplan` | passed on both revisions (R12) | an `enq_valid` pin moved into the strip (R03) |
| Ceded revision against base: macros and pins kept, east pins moved in | `make check-revision` | passed: 16 macros, 316 pins, 85 east pins moved in by the strip (R12) | `make check-revision-bad` (one east pin moved 0.42 um) |
| Committed pin-order tables against the routed databases | `make check-pins` | passed on both revisions, 316 pins each (R12) | `make check-pins-bad` (two east pins swapped) |
| Hand-off views read back, model against routed port paths | `make check-handoff` | passed on both revisions (R12 databases) | `make check-handoff-bad` (a Liberty model cut in half) |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module a file, top `aqm` |
| model/ | reference model of the specification |
| tb/ | self-checking testbench, twelve runs |
| tests/ | test inputs, and the own checks (xcheck, scan, clock, revision, pins, hand-off) |
| constraints/ | `func.sdc` and `shift.sdc` |
| flow/ | Yosys and OpenROAD scripts, one a stage, and their settings |
| signoff/ | sign-off configuration, locked limits, supply feed points, pending items |
| doc/ | specification, interface, design review, integration notes, pin-order tables |
| runs/ | run table, run records, layout pictures, sign-off figures |

## Tools and commands

The project needs the installed `signoff` command (the sign-off), Yosys with read_slang, OpenROAD, Verilator,
Icarus Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants through `signoff`, the flow through placement of `base` with the floorplan check, and `signoff run --early` on the placed database |
| `make VARIANT=base views` | synthesis to GDS and the hand-off views (`VARIANT=ceded` for the other outline) |
| `make signoff` | synthesis once, both revisions side by side, then both sign-offs in the background while the own checks and the hand-off run |
| `make VARIANT=base handoff` | the hand-off folder build/handoff/base/ with its manifest (`check-handoff` reads it back) |
| `signoff run signoff/aqm.toml` | the whole sign-off of `base` (`-D variant=ceded` for the other outline) |

Stages are redone only when the content of their inputs changes. `build/` holds every result and can be removed.
Every layout stage runs at 7 threads, pinned in the Makefile, at which two runs of the same inputs wrote the same databases through global route (run R12).
