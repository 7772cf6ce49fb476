# Archway-AQM

Archway-AQM is the flow-queue CoDel egress queue manager (RFC 8290 behaviour) of a Wi-Fi access-point network
processor. It sorts packet descriptors into 1,024 flow queues, serves four egress interfaces by deficit round robin
and drops from the head of a queue by the CoDel control law, with 2,048 buffers and 16 two-port SRAMs. It is one
flat block, `aqm`, in IHP SG13G2 at 116.6 MHz (8.571 ns), delivered in two outline revisions from one netlist:
`base`, and `ceded` with 6% of the width taken off the east side.

![Routed base revision](runs/img/base_routed.png)

*Routed base revision (run R15; the same database was signed off in R17 to R22): four SRAM rows with the corridor in the middle, logic bands between them.*

## Status

**Release 1.2 (tag `v1.2`, commit 385fa33): both revisions give SIGNOFF PASS under the release bars from one
build of one commit from an empty build folder (run R22).** The RTL is frozen at commit 496c66d. R22 is
`make signoff RELEASE=1` in a fresh clone of commit 385fa33 with an empty build folder, each layout stage at 7
threads, both sign-offs with `--release`, on a machine of 15 cores and 47 GiB other than that of R15 to R21; wall
time 301 min (record: runs/r22_release.rst, figures written by `flow/release_record.py` into
runs/r22_excerpts.txt). Every database that R22 wrote has the checksum of the database of the same stage in R21's build
folder (stages built there by R15, R19 and R21 on earlier commits with the same inputs), so R22's figures are R21's.

- base: `SIGNOFF PASS aqm-base: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults` (R22).
- ceded: `SIGNOFF PASS aqm-ceded: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults` (R22).
  Setup +0.113 ns at the slow corner: stage 5_7 (flow/eco_move.tcl) moves the buffers that the placement repair
  left at the far end of weak drivers' nets next to those drivers (R19, R21, R22).
- runs/signoff.csv holds base's figures from R15 and ceded's from a recording run on R19's build; the record group
  of R22 passed against them in both revisions, and the file was not recorded again from R22, whose databases are
  those of R21's build folder. signoff/pending is empty.

Closed: the specification set (doc/), the reference model and testbench, the RTL at full size and its freeze,
constraints for the `func` and `shift` modes, the flow from synthesis to GDS for both revisions with every stage
repeating exactly at its pinned thread count (R15 wrote the same clock-tree databases as R12 and R13 on another
machine; R17's stage 5_6 gave the figures of its trial E17a on a copy of the same database at every pass), scan
stitching with its shift simulation, a designed clock tree, SRAM capture cells at their pins, port buffers, repair
on extracted wires in both modes, ECO stages for slew and setup (stage 5_6 removes the buffer runs that the repair
rounds string, R16 and R17; stage 5_7 moves buffers next to their weak drivers, R19 and R21), ceded setup (R19, R21), release 1.1 with both revisions at SIGNOFF PASS (R21), release 1.2 from one build of one commit from an empty build folder (R22), the report of global-route against extracted slack, the outline goals of both
revisions, the pin-order tables of both revisions and their check, the hand-off folder of each revision with its
reading check, the integration notes, the own checks, coverage and mutants in CI, mutant 14 read as equivalent at
the ports (R11), routing, DRC and LVS of both revisions, and slew of both revisions.

Open, in order:
- DRC under the release bars runs 590 rules of the deck (the kit's extra rules are left out of a release run of
  over 10,000 cells). The full 862 rules ran clean on base's GDS (R15, the GDS of releases 1.1 and 1.2) and on ceded's GDS
  of R19 (8,149 s), not on ceded's layout of R21 and R22, which differs from R19's by the pin swaps of two setup
  passes.
- Run time: `make signoff` from an empty build folder took 301 min in R22 (354 min in R15), one minute over
  the goal of 5 hours, with the probe and trials of runs/r22_release.rst running beside it. Ceded's chain sets it, and its global-route stage 5_1 (4,990 s in R22, base's 1,204 s) spends most of
  its time in the incremental global route that the first slew repair calls for each net it changes: a repaired
  net that overflows a tile at the pin edge of macro row B makes the router route the nets around that tile again
  (probe P22). Trial E22c (congestion allowed in that repair, then one whole global route) took the ceded stage
  from about 5,200 s to about 2,300 s with the global-route figures of both revisions within 0.09 ns of setup; it
  is not in the flow, since every later stage of both revisions changes with it and needs a build and sign-off
  (runs/r22_release.rst). Ceded's detailed route (3,587 s) and repair rounds of stage 5_3 come next.
- Correlation: the global-route estimate stays 0.46 to 0.49 ns optimistic on average at the worst 100 endpoints
  (R15), against a target of about 0.2 ns; the global-route margin of 0.80 ns covers the mean, and the estimate is
  not corrected (runs/r13_margin_trial.rst, runs/r15_release.rst).
- The buffer runs come from the setup repair of the rounds in stage 5_3, and the far buffers of weak drivers from
  the placement repair; stages 5_6 and 5_7 mend them after the fact, and the repairs themselves are unchanged.
- Hold in `shift` at the fast corner is thin in base: +0.004 ns on `u_reg_if.held_wdata[25]` to `cfg_seed[121]`, a
  `reg_clk` to `clk` path of the register port's held data in shift, not a synchroniser input (R15, R17, R19, R21).

## Releases

Release 1.2 is tag `v1.2` on commit 385fa33, the commit of run R22.

- Verdicts under the release bars (`make signoff RELEASE=1` from an empty build folder, `signoff run
  signoff/aqm.toml --release` for each revision into build/signoff/aqm-base and build/signoff/aqm-ceded): base
  `SIGNOFF PASS`, ceded `SIGNOFF PASS`.
- Build: 301 min of wall time for R22, from an empty build folder in a fresh clone; 15 cores, 47 GiB, 7 threads a
  layout stage; stage times in runs/r22_release.rst.
- Tools: those of release 1.1, below.
- Hand-off views: built by `make signoff` as for release 1.1, from the same databases (R22's databases have
  R15's and R21's checksums); sizes in runs/r22_excerpts.txt.

Release 1.1 is tag `v1.1` on commit 15763d4, the commit of run R21.

- Verdicts under the release bars (`make signoff RELEASE=1`, `signoff run signoff/aqm.toml --release` for each
  revision into build/signoff/aqm-base and build/signoff/aqm-ceded): base `SIGNOFF PASS`, ceded `SIGNOFF PASS`.
- Build: 90 minutes of wall time for R21, which rebuilt stage 5_6 onward of both revisions on R20's stages (every
  stage before 5_6 as R15 built it in 354 minutes from an empty build folder on commit fc3d5b3); 15 cores, 47 GiB,
  7 threads a layout stage.
- Tools, as the machine reported them: OpenROAD 26Q2 with OpenSTA 3.1.0, Yosys 0.69+post with read_slang,
  Verilator 5.046, Icarus Verilog 13.0, KLayout 0.30.8, Magic 8.3.629, the `signoff` command 1.6d, the IHP SG13G2
  kit in `$PDK_ROOT`.
- Hand-off views, built by `make VARIANT=<revision> handoff` into build/handoff/<revision>/ with MANIFEST.txt
  (sizes in bytes, R21, base / ceded): aqm.gds 68,327,912 / 67,235,288; aqm.lef 54,090 / 53,860; aqm.v
  5,923,652 / 5,911,204; aqm_physical.v 13,551,222 / 12,657,803; SPEF at slow, typical and fast 52,376,943 to
  52,409,550 / 52,968,530 to 53,003,023; Liberty at slow, typical and fast 231,840 to 231,843 each; aqm_func.sdc
  124,531 / 122,959; aqm_shift.sdc 124,862 / 123,274. What each holds and what was not checked: the integration
  notes.

Release 1.0 is tag `v1.0` on commit db8a6e9 (run R17): base `SIGNOFF PASS`, ceded `SIGNOFF FAIL` on setup alone
(-0.005 ns on one endpoint); built in 83 minutes on R15's stages.

## Targets and results

Run R22 (commit 385fa33, release 1.2, `make signoff RELEASE=1` from an empty build folder) wrote the databases of
R21's build folder and gave their sign-off figures; where a row names R21, R22 gave the same figure. Figures come from run R21 (commit 15763d4, release 1.1, `make signoff RELEASE=1` on the stages of R20 kept by
their content keys, stage 5_6 onward rebuilt) where R21 is named, and otherwise from run R15 (commit fc3d5b3,
`make signoff` from an empty build folder); base's databases in R17 to R21 are R15's. R17 ran on commit db8a6e9,
R19 on 0a8e117. Records in runs/. R16 ran on commit 895c46e, R12
on d3b4893, R11 on 17c9d9b, and earlier runs name theirs in their records.

| Target | Specification | Result | Run |
|---|---|---|---|
| Standard cells | about 32,000 | 29,313 without buffers and ties (FWD_DEPTH 4, see the specification, section 10) | R15 sign-off (size check) |
| Enqueue rate | 8 cycles or less a packet | 5.30 | R15 sign-off (`+test=workload`) |
| Delivery rate, up to 3 head drops a window | 8 cycles or less a packet | 5.10 | R15 sign-off |
| Delivery latency from `egr_ready` | 8 cycles or less | 6 | R15 sign-off |
| Testbench, RTL and both netlists | every run passes | 16 of 16 bench items; gatesim 24 of 24 (both revisions) | R21 and R22 sign-off |
| Coverage | 90% of lines and branches | 99.1% of lines, 98.0% of branches | R21 and R22 sign-off |
| Mutants | 85% of all, 70% of control | 26 of 30 (86.7%), control 20 of 20; survivor 14 equivalent at the ports | R17 sign-off, R11 |
| Starting utilisation, ceded core | 48% | 48.00% | R15 own check |
| Base die | 1.5:1, long side east-west, within the locked bounds | 3029.76 x 2022.30 um (1.498), 6.127 mm2 | R15 (goals passed) |
| Ceded die | base less 6% of the width, within the locked bounds | 2847.84 x 2022.30 um (strip 181.92 um), 5.759 mm2 | R15 |
| Placed setup, slow corner, 5% OCV, 0.26 ns | within 5% of the period (-0.43 ns) | 0.000 ns base, -0.052 ns ceded | R15 placement |
| Clock insertion delay, every corner | 3.0 ns | clk 2.161 ns base, 2.150 ns ceded; reg_clk 2.145 and 2.108 ns (slow, extracted) | R15 to R22 own check (same figures) |
| Clock skew, every corner | 0.6 ns | clk 0.332 ns base, 0.360 ns ceded; reg_clk 0.081 and 0.030 ns (slow) | R15 to R22 own check (same figures) |
| Setup, `func`, slow corner | no negative slack | base +0.126 ns; ceded +0.113 ns (-0.110 ns in R15, -0.041 ns in R16, -0.005 ns in R17) | R21 and R22 sign-off |
| Hold, `func`, slow, typical and fast | no negative slack | base +0.156, +0.118, +0.056 ns; ceded +0.184, +0.110, +0.056 ns | R21 and R22 sign-off |
| Setup, `shift` | no negative slack | base +18.192 ns, ceded +18.407 ns | R21 and R22 sign-off |
| Hold and removal, `shift` | no negative slack | hold base +0.237, +0.094, +0.004 ns; ceded +0.256, +0.121, +0.045 ns; removal base +0.146, +0.062, +0.020 ns; ceded +0.255, +0.115, +0.044 ns (slow, typical, fast) | R21 and R22 sign-off |
| Slew and capacitance | Liberty and SDC limits | base met (19 of 19); ceded met (19 of 19) | R21 and R22 sign-off |
| Static IR drop | 3% per rail | base 0.058% on VDD (0.695 mV) and 0.059% on VSS (0.702 mV); ceded 0.049% on VDD (0.593 mV) and 0.052% on VSS (0.624 mV) | R21 and R22 sign-off |
| Power, typical corner, workload run | none set | base 62.70 mW, ceded 61.78 mW | R21 and R22 sign-off |
| Routing | no violation, open or short | base and ceded: 0 violations, 0 opens, 0 shorts | R21 and R22 sign-off |
| DRC | clean, no waiver | base and ceded 0 violations, 3 of 3 items, over the 590 rules of a release run (R21); 862 rules with 0 violations on base's GDS, the same file (R15), and on ceded's GDS of R19 (DRC-only run), not on ceded's of R21; SRAMs as the kit's black boxes, density not checked | R21, R22, R19 and R15 sign-off |
| LVS | clean | base clean, 11 of 11 items (SRAMs as the kit's black boxes); ceded clean, 11 of 11 items | R21 and R22 sign-off |
| Scan | 8 chains of balanced length | 723, 723 and 6 x 722 flops; shift simulation passed on both final netlists | R21 and R22 own check |

## Own checks

These scripts cover what the `signoff` command does not measure. Each has been seen to fail on a damaged input.

| Check | Command | Result | Damaged input that failed it |
|---|---|---|---|
| Four-state simulation, no unknown control output after reset | `make xcheck` | passed on the RTL and the synthesised netlist (R21, R22) | `make xcheck-bad` (`buf_valid` without reset) |
| Scan shift through every chain, no SRAM enabled in shift | `make scan-sim` | passed on both final netlists, 8 chains (R21, R22) | `make scan-sim-bad` (two flops of a chain swapped) |
| Insertion delay and skew, every corner, extracted | `make check-clock` | passed on both revisions, figures above (R21, R22) | `make check-clock-bad` (six delay cells ahead of one flop) |
| Utilisation, keep-outs, pin sides and the strip, orientation, chains, layers | `make check-floorplan` | passed on both revisions (R21, R22) | an `enq_valid` pin moved into the strip (R03) |
| Ceded revision against base: macros and pins kept, east pins moved in | `make check-revision` | passed (R21); 16 macros, 316 pins, 85 east pins moved in by the strip (R15) | `make check-revision-bad` (one east pin moved 0.42 um) |
| Committed pin-order tables against the routed databases | `make check-pins` | passed on both revisions, 316 pins each (R21, R22) | `make check-pins-bad` (two east pins swapped) |
| Hand-off views read back, model against routed port paths | `make check-handoff` | passed on both revisions (R21); model against routed within 0.032 ns at every corner (R15) | `make check-handoff-bad` (a Liberty model cut in half) |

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
| `make signoff` | synthesis once, both revisions side by side; each revision's sign-off in the background as soon as its layout ends, with its own checks and hand-off meanwhile |
| `make VARIANT=base handoff` | the hand-off folder build/handoff/base/ with its manifest (`check-handoff` reads it back) |
| `signoff run signoff/aqm.toml` | the whole sign-off of `base` (`-D variant=ceded` for the other outline) |
| `flow/release_record.py BUILD RUN COMMIT LOG [START]` | writes the figures of a `make signoff` run from its build folder and output (runs/r17_excerpts.txt) |
| `make signoff RELEASE=1` | the same, with the sign-offs under the release bars (`signoff run --release`), as in R16 to R21 |
| `openroad -python -exit flow/probe_pin_wires.py DB` | a probe, not a sign-off check: lists signal pins of a routed database without a wire of their own net |

Stages are redone only when the content of their inputs changes. `build/` holds every result and can be removed.
Every layout stage runs at 7 threads, pinned in the Makefile, at which two runs of the same inputs wrote the same databases through global route (run R12), and run R15 on another machine wrote the same clock-tree databases as R12 and R13.
