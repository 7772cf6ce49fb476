# Archway-AQM

Archway-AQM is the flow-queue CoDel egress queue manager (RFC 8290 behaviour) of a Wi-Fi access-point network
processor. It sorts packet descriptors into 1,024 flow queues, serves four egress interfaces by deficit round robin
and drops from the head of a queue by the CoDel control law, with 2,048 buffers and 16 two-port SRAMs. It is one
flat block, `aqm`, in IHP SG13G2 at 116.6 MHz (8.571 ns), delivered in two outline revisions from one netlist:
`base`, and `ceded` with 6% of the width taken off the east side.

![Routed base revision](runs/img/base_routed.png)

*Routed base revision (run R15): four SRAM rows with the corridor in the middle, logic bands between them.*

## Status

**Base passes every sign-off check on the release build; ceded fails setup; release 1.0 not tagged.** The RTL is frozen at commit 496c66d. Run R15 is
the release build: `make signoff` in a fresh clone of commit fc3d5b3 with an empty build folder, both revisions
built side by side at 7 threads each and signed off (record: runs/r15_release.rst, figures written by
`flow/release_record.py` into runs/r15_excerpts.txt).

- base: `SIGNOFF PASS aqm-base: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record`, from a
  recording run of `signoff run` on the R15 build (commit fc3d5b3). The sign-off of `make signoff` itself, against the figures of R08 then in runs/signoff.csv: `SIGNOFF FAIL aqm-base (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults`, on cell area only (791,060 um2 against R08's 772,497), which the renewed runs/signoff.csv now holds.
- ceded: `SIGNOFF FAIL aqm-ceded (not signed off): 27 passed; failed: slack; open: record; not applicable: lock, frozen, rebuilt, levels, faults` (sign-off of `make signoff`). Setup misses by 0.110 ns at the slow corner on 7 of 18,403 endpoints (TNS -0.564 ns),
  on the path from `u_flow_update.x_hits[0]` to `u_scheduler.new_head[1]`, and stands in signoff/pending.
- runs/signoff.csv holds the figures of the R15 build (base from a full recording run, ceded from a recording run of
  the figure groups), committed in 4ae812c.

Closed: the specification set (doc/), the reference model and testbench, the RTL at full size and its freeze,
constraints for the `func` and `shift` modes, the flow from synthesis to GDS for both revisions with every stage
repeating exactly at its pinned thread count (R15 wrote the same clock-tree databases as R12 and R13 on another
machine), scan stitching with its shift simulation, a designed clock tree, SRAM capture cells at their pins, port
buffers, repair on extracted wires in both modes, ECO stages for slew and setup, the report of global-route against
extracted slack, the outline goals of both revisions, the pin-order tables of both revisions and their check, the
hand-off folder of each revision with its reading check, the integration notes, the own checks, coverage and
mutants in CI, mutant 14 read as equivalent at the ports (R11), routing and LVS of both revisions (the Metal5
shorts at the macro pin edges of R12 and R13 are gone in R15), and slew of both revisions.

Open, in order:
- Ceded setup: -0.110 ns (R15). The first repair round on extracted wires lost 0.28 ns as the reroute moved
  neighbouring wires (-0.027 to -0.309 ns), and the setup ECO of stage 5_6 recovered to -0.110 ns with its
  buffering refused (RSZ-0074 on `net14596`). A second ECO pass, tried on the R15 database, reached -0.072 ns.
- Release 1.0: the `--release` runs of both revisions and the tag wait for ceded to pass.
- Run time: `make signoff` took 354 min in R15, against the goal of 5 hours; the ceded global and detailed routes
  (4,636 s and 3,494 s) and DRC (about 95 minutes) set it.
- Holding the refused nets in the setup ECO (dont_touch) was tried on the R15 ceded database and stopped with
  ODB-0372; not adopted.
- Correlation: the global-route estimate stays 0.46 to 0.49 ns optimistic on average at the worst 100 endpoints
  (R15), against a target of about 0.2 ns; the global-route margin of 0.80 ns covers the mean, and the estimate is
  not corrected (runs/r13_margin_trial.rst, runs/r15_release.rst).
- Hold in `shift` at the fast corner is thin in base: +0.004 ns on `u_reg_if.held_wdata[25]` to `cfg_seed[121]`, a
  `reg_clk` to `clk` path of the register port's held data in shift, not a synchroniser input (R15).

## Targets and results

Figures come from run R15 (commit fc3d5b3, `make signoff` from an empty build folder) unless another run is named;
records in runs/. R12 ran on commit d3b4893, R11 on 17c9d9b, and earlier runs name theirs in their records.

| Target | Specification | Result | Run |
|---|---|---|---|
| Standard cells | about 32,000 | 29,313 without buffers and ties (FWD_DEPTH 4, see the specification, section 10) | R15 sign-off (size check) |
| Enqueue rate | 8 cycles or less a packet | 5.30 | R15 sign-off (`+test=workload`) |
| Delivery rate, up to 3 head drops a window | 8 cycles or less a packet | 5.10 | R15 sign-off |
| Delivery latency from `egr_ready` | 8 cycles or less | 6 | R15 sign-off |
| Testbench, RTL and both netlists | every run passes | 16 of 16 bench items; gatesim 24 of 24 (base) | R15 sign-off |
| Coverage | 90% of lines and branches | 99.1% of lines, 98.0% of branches | R15 sign-off |
| Mutants | 85% of all, 70% of control | 26 of 30 (86.7%), control 20 of 20; survivor 14 equivalent at the ports | R15 sign-off, R11 |
| Starting utilisation, ceded core | 48% | 48.00% | R15 own check |
| Base die | 1.5:1, long side east-west, within the locked bounds | 3029.76 x 2022.30 um (1.498), 6.127 mm2 | R15 (goals passed) |
| Ceded die | base less 6% of the width, within the locked bounds | 2847.84 x 2022.30 um (strip 181.92 um), 5.759 mm2 | R15 |
| Placed setup, slow corner, 5% OCV, 0.26 ns | within 5% of the period (-0.43 ns) | 0.000 ns base, -0.052 ns ceded | R15 placement |
| Clock insertion delay, every corner | 3.0 ns | clk 2.161 ns base, 2.150 ns ceded; reg_clk 2.145 and 2.108 ns (slow, extracted) | R15 own check |
| Clock skew, every corner | 0.6 ns | clk 0.332 ns base, 0.360 ns ceded; reg_clk 0.081 and 0.030 ns (slow) | R15 own check |
| Setup, `func`, slow corner | no negative slack | base +0.126 ns; ceded **-0.110 ns** on 7 endpoints (open) | R15 sign-off |
| Hold, `func`, slow, typical and fast | no negative slack | base +0.156, +0.118, +0.056 ns; ceded +0.184, +0.110, +0.056 ns | R15 sign-off |
| Setup, `shift` | no negative slack | base +18.192 ns, ceded +18.407 ns | R15 sign-off |
| Hold and removal, `shift` | no negative slack | hold base +0.237, +0.094, +0.004 ns; ceded +0.256, +0.121, +0.045 ns; removal base +0.146, +0.062, +0.020 ns; ceded +0.255, +0.115, +0.044 ns (slow, typical, fast) | R15 sign-off |
| Slew and capacitance | Liberty and SDC limits | base met (19 of 19); ceded met (19 of 19) | R15 sign-off |
| Static IR drop | 3% per rail | base 0.058% on VDD (0.695 mV) and 0.059% on VSS (0.702 mV); ceded 0.049% on VDD (0.593 mV) and 0.052% on VSS (0.624 mV) | R15 sign-off |
| Power, typical corner, workload run | none set | base 62.70 mW, ceded 61.79 mW | R15 sign-off |
| Routing | no violation, open or short | base and ceded: 0 violations, 0 opens, 0 shorts | R15 sign-off |
| DRC | clean, no waiver | base 0 violations, 3 of 3 items (862 rules; SRAMs as the kit's black boxes, density not checked); ceded 0 violations, 3 of 3 items | R15 sign-off |
| LVS | clean | base clean, 11 of 11 items (SRAMs as the kit's black boxes); ceded clean, 11 of 11 items | R15 sign-off |
| Scan | 8 chains of balanced length | 723, 723 and 6 x 722 flops; shift simulation passed on both final netlists | R15 own check |

## Own checks

These scripts cover what the `signoff` command does not measure. Each has been seen to fail on a damaged input.

| Check | Command | Result | Damaged input that failed it |
|---|---|---|---|
| Four-state simulation, no unknown control output after reset | `make xcheck` | passed on the RTL and the synthesised netlist (R15) | `make xcheck-bad` (`buf_valid` without reset) |
| Scan shift through every chain, no SRAM enabled in shift | `make scan-sim` | passed on both final netlists, 8 chains (R15) | `make scan-sim-bad` (two flops of a chain swapped) |
| Insertion delay and skew, every corner, extracted | `make check-clock` | passed on both revisions, figures above (R15) | `make check-clock-bad` (six delay cells ahead of one flop) |
| Utilisation, keep-outs, pin sides and the strip, orientation, chains, layers | `make check-floorplan` | passed on both revisions (R15) | an `enq_valid` pin moved into the strip (R03) |
| Ceded revision against base: macros and pins kept, east pins moved in | `make check-revision` | passed: 16 macros, 316 pins, 85 east pins moved in by the strip (R15) | `make check-revision-bad` (one east pin moved 0.42 um) |
| Committed pin-order tables against the routed databases | `make check-pins` | passed on both revisions, 316 pins each (R15) | `make check-pins-bad` (two east pins swapped) |
| Hand-off views read back, model against routed port paths | `make check-handoff` | passed on both revisions; model against routed within 0.032 ns at every corner (R15) | `make check-handoff-bad` (a Liberty model cut in half) |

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
| `flow/release_record.py BUILD RUN COMMIT LOG` | writes the figures of a `make signoff` run from its build folder and output (runs/r15_excerpts.txt) |

Stages are redone only when the content of their inputs changes. `build/` holds every result and can be removed.
Every layout stage runs at 7 threads, pinned in the Makefile, at which two runs of the same inputs wrote the same databases through global route (run R12), and run R15 on another machine wrote the same clock-tree databases as R12 and R13.
