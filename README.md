# Archway-AQM

Archway-AQM is the flow-queue CoDel egress queue manager (RFC 8290 behaviour) of a Wi-Fi access-point network
processor. It sorts packet descriptors into 1,024 flow queues, serves four egress interfaces by deficit round robin
and drops from the head of a queue by the CoDel control law, with 2,048 buffers and 16 two-port SRAMs. It is one
flat block, `aqm`, in IHP SG13G2 at 116.6 MHz (8.571 ns), delivered in two outline revisions from one netlist:
`base`, and `ceded` with 6% of the width taken off the east side.

![Routed base revision](runs/img/base_routed.png)

*Routed base revision (run R23): four SRAM rows with the corridor in the middle, logic bands between them.*

## Status

**Release 1.3 (tag `v1.3`, commit 4dd4799): both revisions give SIGNOFF PASS under the release bars from one
build of one commit from an empty build folder, in 232 minutes (run R23).** The RTL is frozen at commit 496c66d.
R23 is `make signoff RELEASE=1` in a fresh clone of commit 4dd4799 with an empty build folder, each layout stage at 7
threads, both sign-offs with `--release`, on a machine of 15 cores and 47 GiB (record: runs/r23_release.rst,
figures written by `flow/release_record.py` into runs/r23_excerpts.txt).

- base: `SIGNOFF PASS aqm-base: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults` (R23).
  Setup +0.236 ns at the slow corner; hold in `shift` at the fast corner +0.020 ns.
- ceded: `SIGNOFF PASS aqm-ceded: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults` (R23).
  Setup +0.133 ns at the slow corner, reached by the repair rounds of stage 5_3; the setup ECO (5_6) and the buffer
  moves (5_7) found nothing to do.
- Against release 1.2 (R22, 301 min), commit 4dd4799 changes two stages: the first slew repair of stage 5_1 reroutes
  with congestion allowed and one whole global route follows it (ceded's stage 1,733 s instead of 4,990 s), and the
  shift round of stage 5_4 runs while shift hold is under 0.05 ns.
- Commits after 4dd4799 correct the fast-corner scale of `flow/extract.tcl` and add probes; they have not been
  built, and every figure here is from commit 4dd4799 unless a row says otherwise.
- runs/signoff.csv still holds base's figures from R15 and ceded's from the recording run on R19's build; R23's record
  group passed against them in both revisions (every main figure within 2%). Recording runs on R23's build
  (`signoff run --record`, not a release run) had passed 26 checks after 80 minutes, with DRC running and goals and
  record still to come, and were stopped in the kit's extra DRC rules, which a run that is not a release runs in full (over two hours a revision); the file was
  not recorded from R23 (open). signoff/pending is empty.

Closed: the specification set (doc/), the reference model and testbench, the RTL at full size and its freeze,
constraints for the `func` and `shift` modes, the flow from synthesis to GDS for both revisions with every stage
repeating exactly at its pinned thread count (R15 wrote the same clock-tree databases as R12 and R13 on another
machine; R23 wrote R22's databases through stage 4_1 and trial E22c's stage 5_1), scan stitching with its shift
simulation, a designed clock tree, SRAM capture cells at their pins, port buffers, repair on extracted wires in both
modes, ECO stages for slew and setup (stage 5_6 removes the buffer runs that the repair rounds string, R16 and R17;
stage 5_7 moves buffers next to their weak drivers, R19 and R21), ceded setup (R19, R21, R23), release 1.1 with both
revisions at SIGNOFF PASS (R21), release 1.2 from one build of one commit from an empty build folder (R22), the run
time of `make signoff` within 5 hours (232 min, R23), the report of global-route against extracted slack, the outline
goals of both revisions, the pin-order tables of both revisions and their check, the hand-off folder of each
revision with its reading check, the integration notes, the own checks, coverage and mutants in CI, mutant 14 read
as equivalent at the ports (R11), routing, DRC and LVS of both revisions, the full 862-rule DRC deck on ceded's
layout of releases 1.1 and 1.2 (0 violations, beside R23), and slew of both revisions.

Open, in order:
- Hold in `shift` at the fast corner in base: +0.020 ns on `u_reg_if.held_wdata[21]` to `cfg_seed[117]`, a
  `reg_clk` to `clk` path of the register port's held data, not a synchroniser input (R23; +0.004 ns in R15 to R22),
  below R10's margin of +0.035 ns. Cause found after R23: `flow/extract.tcl` wrote the fast SPEF of the repair stages
  (5_3 to 5_7) with 1/1.12 of sign-off's capacitance on every net, so the flow read this path at +0.045 ns and
  repaired nothing on it. The fix (each corner's factor applied to the extracted values) is committed after R23: its
  SPEF equals sign-off's on every net at both corners and the path then reads +0.020 ns, as in sign-off. Not yet
  built (runs/r23_release.rst).
- Correlation: the global-route estimate stays optimistic by 0.33 ns (base) and 0.50 ns (ceded) on average at the
  worst 100 endpoints (R23), against about 0.2 ns. Probe P23 finds the estimate's layer capacitance low for the
  nets of the worst paths: times 1.15 to 1.18 it brings the mean under 0.11 ns in both revisions, and trial E23a
  (base, factor 1.15, repair margin 0.35 ns) gave 0.002 ns mean and 0.238 ns largest after detailed routing with the
  routed slack within 0.05 ns of R23's. Not in the flow: it changes every stage from 5_1 of both revisions and needs
  a build and sign-off of both (runs/r23_release.rst).
- DRC under the release bars runs 590 rules of the deck (the kit's extra rules are left out of a release run of
  over 10,000 cells). The full 862 rules ran clean on base's GDS of R15 and on ceded's GDS of R19 and of R21/R22,
  not on R23's layouts of either revision.
- The global router wrote the congestion report of two incremental routes in ceded's stage 5_3 to two files with
  garbage names in the working tree, so the hand-off manifests of R23 give the commit with `-dirty` (the tracked files
  were those of the commit).
- runs/signoff.csv is not recorded from R23 (above); its record group passes against R15's and R19's figures.
- The buffer runs come from the setup repair of the rounds in stage 5_3, and the far buffers of weak drivers from
  the placement repair; stages 5_6 and 5_7 mend them after the fact when they occur (in R23 they found nothing in
  either revision), and the repairs themselves are unchanged.

## Releases

Release 1.3 is tag `v1.3` on commit 4dd4799, the commit of run R23.

- Verdicts under the release bars (`make signoff RELEASE=1` from an empty build folder, `signoff run
  signoff/aqm.toml --release` for each revision into build/signoff/aqm-base and build/signoff/aqm-ceded): base
  `SIGNOFF PASS`, ceded `SIGNOFF PASS`.
- Build: 232 min of wall time for R23, from an empty build folder in a fresh clone; 15 cores, 47 GiB, 7 threads a
  layout stage; stage times in runs/r23_release.rst.
- Tools: those of release 1.1, below.
- Hand-off views, built by `make signoff` into build/handoff/<revision>/ (sizes in bytes, R23, base / ceded):
  aqm.gds 68,297,330 / 66,949,896; aqm.lef 54,090 / 53,860; aqm.v 5,923,654 / 5,908,336; aqm_physical.v
  13,548,352 / 12,657,091; SPEF at slow, typical and fast 52,298,364 to 52,331,110 / 52,599,475 to 52,632,483;
  Liberty at slow, typical and fast 231,840 to 231,844 each; aqm_func.sdc 124,531 / 122,959; aqm_shift.sdc 124,862 /
  123,274. Their manifests name the commit as `4dd4799...-dirty` (open items).

Release 1.2 is tag `v1.2` on commit 385fa33, the commit of run R22: base and ceded `SIGNOFF PASS` under the release
bars from an empty build folder in 301 min, every database equal in checksum to R21's build folder.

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

Figures come from run R23 (commit 4dd4799, release 1.3, `make signoff RELEASE=1` from an empty build folder) where
R23 is named, and otherwise from the run named: R15 (commit fc3d5b3, `make signoff` from an empty build folder), whose
synthesis, floorplan, placement and clock tree R23 wrote again with the same checksums, R17 (db8a6e9), R19 (0a8e117)
and R11 (17c9d9b). Records in runs/.

| Target | Specification | Result | Run |
|---|---|---|---|
| Standard cells | about 32,000 | 29,313 without buffers and ties (FWD_DEPTH 4, see the specification, section 10) | R15 sign-off (size check) |
| Enqueue rate | 8 cycles or less a packet | 5.30 | R15 sign-off (`+test=workload`) |
| Delivery rate, up to 3 head drops a window | 8 cycles or less a packet | 5.10 | R15 sign-off |
| Delivery latency from `egr_ready` | 8 cycles or less | 6 | R15 sign-off |
| Testbench, RTL and both netlists | every run passes | 16 of 16 bench items; gatesim 24 of 24 (both revisions) | R23 sign-off |
| Coverage | 90% of lines and branches | 99.1% of lines, 98.0% of branches | R23 sign-off |
| Mutants | 85% of all, 70% of control | 26 of 30 (86.7%), control 20 of 20; survivor 14 equivalent at the ports | R23 sign-off, R11 |
| Starting utilisation, ceded core | 48% | 48.00% | R15 own check |
| Base die | 1.5:1, long side east-west, within the locked bounds | 3029.76 x 2022.30 um (1.498), 6.127 mm2 | R15 (goals passed) |
| Ceded die | base less 6% of the width, within the locked bounds | 2847.84 x 2022.30 um (strip 181.92 um), 5.759 mm2 | R15 |
| Placed setup, slow corner, 5% OCV, 0.26 ns | within 5% of the period (-0.43 ns) | 0.000 ns base, -0.052 ns ceded | R15 placement |
| Clock insertion delay, every corner | 3.0 ns | clk 2.172 ns base, 2.114 ns ceded; reg_clk 2.138 and 2.113 ns (slow, extracted) | R23 own check |
| Clock skew, every corner | 0.6 ns | clk 0.335 ns base, 0.349 ns ceded; reg_clk 0.079 and 0.031 ns (slow) | R23 own check |
| Setup, `func`, slow corner | no negative slack | base +0.236 ns; ceded +0.133 ns (-0.110 ns in R15, +0.113 ns in R21 and R22) | R23 sign-off |
| Hold, `func`, slow, typical and fast | no negative slack | base +0.195, +0.119, +0.049 ns; ceded +0.169, +0.101, +0.052 ns | R23 sign-off |
| Setup, `shift` | no negative slack | base +18.105 ns, ceded +18.359 ns | R23 sign-off |
| Hold and removal, `shift` | no negative slack | hold base +0.254, +0.122, +0.020 ns; ceded +0.249, +0.125, +0.052 ns; removal base +0.475, +0.290, +0.186 ns; ceded +0.490, +0.280, +0.175 ns (slow, typical, fast) | R23 sign-off |
| Slew and capacitance | Liberty and SDC limits | base met (19 of 19); ceded met (19 of 19) | R23 sign-off |
| Static IR drop | 3% per rail | base 0.058% on VDD (0.692 mV) and 0.058% on VSS (0.699 mV); ceded 0.049% on VDD (0.591 mV) and 0.052% on VSS (0.622 mV) | R23 sign-off |
| Power, typical corner, workload run | none set | base 62.73 mW, ceded 61.75 mW | R23 sign-off |
| Routing | no violation, open or short | base and ceded: 0 violations, 0 opens, 0 shorts | R23 sign-off |
| DRC | clean, no waiver | base and ceded 0 violations, 3 of 3 items, over the 590 rules of a release run (R23); 862 rules with 0 violations on base's GDS of R15 and on ceded's GDS of R19 and of R21/R22 (DRC-only runs), not on R23's layouts; SRAMs as the kit's black boxes, density not checked | R23, R22 build, R19 and R15 sign-off |
| LVS | clean | base clean, 11 of 11 items (SRAMs as the kit's black boxes); ceded clean, 11 of 11 items | R23 sign-off |
| Scan | 8 chains of balanced length | 723, 723 and 6 x 722 flops; shift simulation passed on both final netlists | R23 own check |
| Run time of `make signoff` | within 5 hours from an empty build folder, 15 cores, 48 GiB | 232 min (301 min in R22, 354 min in R15) | R23 |
| Correlation at the worst 100 endpoints | about 0.2 ns | mean 0.329 ns base, 0.497 ns ceded (open; 0.002 ns in trial E23a, base) | R23 stage 5_2c |

## Own checks

These scripts cover what the `signoff` command does not measure. Each has been seen to fail on a damaged input.

| Check | Command | Result | Damaged input that failed it |
|---|---|---|---|
| Four-state simulation, no unknown control output after reset | `make xcheck` | passed on the RTL and the synthesised netlist (R23) | `make xcheck-bad` (`buf_valid` without reset) |
| Scan shift through every chain, no SRAM enabled in shift | `make scan-sim` | passed on both final netlists, 8 chains (R23) | `make scan-sim-bad` (two flops of a chain swapped) |
| Insertion delay and skew, every corner, extracted | `make check-clock` | passed on both revisions, figures above (R23) | `make check-clock-bad` (six delay cells ahead of one flop) |
| Utilisation, keep-outs, pin sides and the strip, orientation, chains, layers | `make check-floorplan` | passed on both revisions (R23) | an `enq_valid` pin moved into the strip (R03) |
| Ceded revision against base: macros and pins kept, east pins moved in | `make check-revision` | passed (R23); 16 macros, 316 pins, 85 east pins moved in by the strip (R15) | `make check-revision-bad` (one east pin moved 0.42 um) |
| Committed pin-order tables against the routed databases | `make check-pins` | passed on both revisions, 316 pins each (R23) | `make check-pins-bad` (two east pins swapped) |
| Hand-off views read back, model against routed port paths | `make check-handoff` | passed on both revisions (R23); model against routed within 0.032 ns at every corner without derates (R23) | `make check-handoff-bad` (a Liberty model cut in half) |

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
| `make signoff RELEASE=1` | the same, with the sign-offs under the release bars (`signoff run --release`), as in R16 to R23 |
| `openroad -python -exit flow/probe_pin_wires.py DB` | a probe, not a sign-off check: lists signal pins of a routed database without a wire of their own net |
| `openroad -no_init -exit flow/probe_estimate_scale.tcl` | a probe, not a sign-off check: global-route estimate against extraction at the worst 100 endpoints of a routed database, with the estimate's R and C scaled (probe P23; usage in its header) |
| `flow/probe_spef_ratio.py EXTRACTED.spef ESTIMATED.spef` | a probe: extracted over estimated capacitance and resistance, net by net, by net size (probe P23); any two SPEF files of one database, first over second |
| `openroad -no_init -exit flow/probe_path_slack.tcl` | a probe: the hold path between two pins on a given SPEF, clock paths expanded (usage in its header) |

Stages are redone only when the content of their inputs changes. `build/` holds every result and can be removed.
Every layout stage runs at 7 threads, pinned in the Makefile, at which two runs of the same inputs wrote the same databases through global route (run R12), and run R15 on another machine wrote the same clock-tree databases as R12 and R13.
