# Archway-AQM

Archway-AQM is the flow-queue CoDel egress queue manager (RFC 8290 behaviour) of a Wi-Fi access-point network
processor. It sorts packet descriptors into 1,024 flow queues, serves four egress interfaces by deficit round robin
and drops from the head of a queue by the CoDel control law, with 2,048 buffers and 16 two-port SRAMs. It is one
flat block, `aqm`, in IHP SG13G2 at 116.6 MHz (8.571 ns), delivered in two outline revisions from one netlist:
`base`, and `ceded` with 6% of the width taken off the east side.

![Routed base revision](runs/img/base_routed.png)

*Routed base revision (run R24): four SRAM rows with the corridor in the middle, logic bands between them.*

## Status

**Release 1.4 (tag `v1.4`, commit 3c20a19): both revisions give SIGNOFF PASS under the release bars from one
build of one commit from an empty build folder, in 240 minutes (run R24).** The RTL is frozen at commit 496c66d.
R24 is `make signoff RELEASE=1` in a fresh clone of commit 3c20a19 with an empty build folder, each layout stage at 7
threads, both sign-offs with `--release`, on a machine of 15 cores and 47 GiB (record: runs/r24_release.rst,
figures written by `flow/release_record.py` into runs/r24_excerpts.txt).

- base: `SIGNOFF PASS aqm-base: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults` (R24).
  Setup +0.253 ns at the slow corner; hold at the fast corner +0.051 ns in `func` and +0.054 ns in `shift`.
- ceded: `SIGNOFF PASS aqm-ceded: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults` (R24).
  Setup +0.120 ns at the slow corner, reached by the ECO stages: the repair rounds of stage 5_3 ended at -0.074 ns,
  stage 5_6 removed 35 buffers in runs (+0.066 ns) and stage 5_7 moved 4 buffers next to their drivers. Hold at the
  fast corner +0.052 ns in `func` and +0.047 ns in `shift`.
- Against release 1.3 (R23, 232 min), commit 3c20a19 multiplies the layer capacitances of the global-route estimate
  by 1.15 and lowers the setup margin of the repair at global route from 0.80 to 0.35 ns, writes the fast SPEF of
  the repair stages with sign-off's capacitance (0.786 of the extracted values before, 0.88 now), and names the
  congestion report of incremental global routes, so that no stage writes into the working tree.
- runs/signoff.csv is recorded from R24's build folder (`signoff run --record --only` with the checks that give the
  16 figures of each revision; runs/r24_release.rst). signoff/pending is empty.
- Commits after 3c20a19 change only the README, the records and the documents; every figure here is from commit
  3c20a19 (R24) unless a row names another run.

Closed: the specification set (doc/), the reference model and testbench, the RTL at full size and its freeze,
constraints for the `func` and `shift` modes, the flow from synthesis to GDS for both revisions with every stage
repeating exactly at its pinned thread count (R15 wrote the same clock-tree databases as R12 and R13 on another
machine; R24 wrote the placement and tree of R23 again, DEF equal), scan stitching with its shift simulation, a
designed clock tree, SRAM capture cells at their pins, port buffers, repair on extracted wires in both modes, ECO
stages for slew and setup (stage 5_6 removes the buffer runs that the repair rounds string, R16, R17 and R24; stage
5_7 moves buffers next to their weak drivers, R19, R21 and R24), ceded setup (R19, R21, R23, R24), hold at the fast
corner at or above R10's +0.035 ns in both modes and revisions (R24), releases 1.1 to 1.4 with both revisions at
SIGNOFF PASS (R21 to R24), the run time of `make signoff` within 5 hours (240 min, R24; 232 min, R23), the
correlation of global-route and extracted slack in base (mean 0.002 ns, R24), the report of global-route against
extracted slack, the outline goals of both revisions, the pin-order tables of both revisions and their check, the
hand-off folder of each revision with its reading check and a manifest naming a clean commit, the integration
notes, the own checks, coverage and mutants in CI, mutant 14 read as equivalent at the ports (R11), routing, DRC
and LVS of both revisions, the full 862-rule DRC deck on R24's layouts (0 violations in both revisions, runs of
`--only drc`), runs/signoff.csv from the release build, and slew of both revisions.

Open, in order:
- Ceded setup needs the ECO stages again: the repair rounds of stage 5_3 ended at -0.074 ns (R24), since the hold
  repair of round 1 on the corrected fast SPEF (50 buffers) was followed by -0.523 ns after its ECO route, and
  `repair_timing` then stopped with RSZ-0074 on one net in rounds 2 and 3 (its global route no longer reached both
  pins after the ECO routes), leaving a run of 24 rebuffer cells. Stages 5_6 and 5_7 closed it (+0.120 ns at
  sign-off). The aim that stage 5_6 trims and does not close is met in base and in R23's ceded, not in R24's ceded.
- Correlation in ceded: the global-route estimate is optimistic by 0.165 ns on average at the worst 100 endpoints,
  largest 0.295 ns on `dec_codel_low[29]`, 18 endpoints over 0.2 ns (R24; 0.497 ns mean in R23). Probe P23 reads a
  factor near 1.18 for ceded, against the 1.15 that serves base (runs/r23_release.rst, runs/r24_release.rst).
- DRC under the release bars runs 590 rules of the deck (the kit's extra rules are left out of a release run of
  over 10,000 cells); the full 862 rules ran clean on R24's layouts in runs of `--only drc`, outside `make signoff`.
  Density and fill are not checked (integration notes, section 10).
- The buffer runs come from the setup repair of the rounds in stage 5_3, and the far buffers of weak drivers from
  the placement repair; stages 5_6 and 5_7 mend them after the fact (ceded, R24: 35 buffers in 5 runs removed, 4
  buffers moved), and the repairs themselves are unchanged.

## Releases

Release 1.4 is tag `v1.4` on commit 3c20a19, the commit of run R24.

- Verdicts under the release bars (`make signoff RELEASE=1` from an empty build folder, `signoff run
  signoff/aqm.toml --release` for each revision into build/signoff/aqm-base and build/signoff/aqm-ceded): base
  `SIGNOFF PASS`, ceded `SIGNOFF PASS`.
- Build: 240 min of wall time for R24, from an empty build folder in a fresh clone; 15 cores, 47 GiB, 7 threads a
  layout stage; stage times in runs/r24_release.rst.
- Tools: those of release 1.1, below.
- Hand-off views, built by `make signoff` into build/handoff/<revision>/ (sizes in bytes, R24, base / ceded):
  aqm.gds 68,351,200 / 67,085,984; aqm.lef 54,090 / 53,860; aqm.v 5,927,368 / 5,912,692; aqm_physical.v
  13,554,397 / 12,662,916; SPEF at slow, typical and fast 52,384,192 to 52,417,332 / 52,793,544 to 52,827,259;
  Liberty at slow, typical and fast 231,840 to 231,842 each; aqm_func.sdc 124,531 / 122,959; aqm_shift.sdc 124,862 /
  123,274. Their manifests name commit 3c20a190b3ca52e42047011dc924b9b321bf6a0a with no untracked file.

Release 1.3 is tag `v1.3` on commit 4dd4799, the commit of run R23: base and ceded `SIGNOFF PASS` under the release
bars from an empty build folder in 232 min; its hand-off manifests name the commit with `-dirty`, since the global
router wrote two congestion reports into the working tree (runs/r23_release.rst).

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

Figures come from run R24 (commit 3c20a19, release 1.4, `make signoff RELEASE=1` from an empty build folder) where
R24 is named, and otherwise from the run named: R15 (commit fc3d5b3, `make signoff` from an empty build folder), whose
synthesis, floorplan, placement and clock tree R23 (commit 4dd4799) wrote again with the same checksums and R24 with
the same DEF, R17 (db8a6e9), R19 (0a8e117) and R11 (17c9d9b). Records in runs/.

| Target | Specification | Result | Run |
|---|---|---|---|
| Standard cells | about 32,000 | 29,313 without buffers and ties (FWD_DEPTH 4, see the specification, section 10) | R15 sign-off (size check) |
| Enqueue rate | 8 cycles or less a packet | 5.30 | R15 sign-off (`+test=workload`) |
| Delivery rate, up to 3 head drops a window | 8 cycles or less a packet | 5.10 | R15 sign-off |
| Delivery latency from `egr_ready` | 8 cycles or less | 6 | R15 sign-off |
| Testbench, RTL and both netlists | every run passes | 16 of 16 bench items; gatesim 24 of 24 (both revisions) | R24 sign-off |
| Coverage | 90% of lines and branches | 99.1% of lines, 98.0% of branches | R24 sign-off |
| Mutants | 85% of all, 70% of control | 26 of 30 (86.7%), control 20 of 20; survivor 14 equivalent at the ports | R24 sign-off, R11 |
| Starting utilisation, ceded core | 48% | 48.00% | R15 own check |
| Base die | 1.5:1, long side east-west, within the locked bounds | 3029.76 x 2022.30 um (1.498), 6.127 mm2 | R15 (goals passed) |
| Ceded die | base less 6% of the width, within the locked bounds | 2847.84 x 2022.30 um (strip 181.92 um), 5.759 mm2 | R15 |
| Placed setup, slow corner, 5% OCV, 0.26 ns | within 5% of the period (-0.43 ns) | 0.000 ns base, -0.052 ns ceded | R15 placement |
| Clock insertion delay, every corner | 3.0 ns | clk 2.107 ns base, 2.170 ns ceded; reg_clk 2.145 and 2.107 ns (slow, extracted) | R24 own check |
| Clock skew, every corner | 0.6 ns | clk 0.295 ns base, 0.403 ns ceded; reg_clk 0.084 and 0.030 ns (slow) | R24 own check |
| Setup, `func`, slow corner | no negative slack | base +0.253 ns; ceded +0.120 ns (-0.110 ns in R15, +0.113 ns in R21 and R22, +0.133 ns in R23) | R24 sign-off |
| Hold, `func`, slow, typical and fast | no negative slack | base +0.201, +0.120, +0.051 ns; ceded +0.164, +0.094, +0.052 ns | R24 sign-off |
| Setup, `shift` | no negative slack | base +18.339 ns, ceded +18.400 ns | R24 sign-off |
| Hold and removal, `shift` | no negative slack | hold base +0.269, +0.149, +0.054 ns; ceded +0.242, +0.122, +0.047 ns; removal base +0.408, +0.244, +0.154 ns; ceded +0.460, +0.259, +0.161 ns (slow, typical, fast) | R24 sign-off |
| Slew and capacitance | Liberty and SDC limits | base met (19 of 19); ceded met (19 of 19) | R24 sign-off |
| Static IR drop | 3% per rail | base 0.063% on VDD (0.759 mV) and 0.058% on VSS (0.699 mV); ceded 0.050% on VDD (0.596 mV) and 0.052% on VSS (0.621 mV) | R24 sign-off |
| Power, typical corner, workload run | none set | base 62.70 mW, ceded 61.80 mW | R24 sign-off |
| Routing | no violation, open or short | base and ceded: 0 violations, 0 opens, 0 shorts | R24 sign-off |
| DRC | clean, no waiver | base and ceded 0 violations, 3 of 3 items, over the 590 rules of a release run (R24); 862 rules with 0 violations on both revisions' GDS of R24 (DRC-only runs, 5,053 s base, 4,223 s ceded); SRAMs as the kit's black boxes, density not checked | R24 sign-off and DRC-only runs on R24's build |
| LVS | clean | base clean, 11 of 11 items (SRAMs as the kit's black boxes); ceded clean, 11 of 11 items | R24 sign-off |
| Scan | 8 chains of balanced length | 723, 723 and 6 x 722 flops; shift simulation passed on both final netlists | R24 own check |
| Run time of `make signoff` | within 5 hours from an empty build folder, 15 cores, 48 GiB | 240 min (232 min in R23, 301 min in R22, 354 min in R15) | R24 |
| Correlation at the worst 100 endpoints | about 0.2 ns | base mean 0.002 ns, largest 0.238 ns, 1 of 100 over 0.2 ns; ceded mean 0.165 ns, largest 0.295 ns, 18 over 0.2 ns (open in ceded; R23 0.329 and 0.497 ns mean) | R24 stage 5_2c |

## Own checks

These scripts cover what the `signoff` command does not measure. Each has been seen to fail on a damaged input.

| Check | Command | Result | Damaged input that failed it |
|---|---|---|---|
| Four-state simulation, no unknown control output after reset | `make xcheck` | passed on the RTL and the synthesised netlist (R24) | `make xcheck-bad` (`buf_valid` without reset) |
| Scan shift through every chain, no SRAM enabled in shift | `make scan-sim` | passed on both final netlists, 8 chains (R24) | `make scan-sim-bad` (two flops of a chain swapped) |
| Insertion delay and skew, every corner, extracted | `make check-clock` | passed on both revisions, figures above (R24) | `make check-clock-bad` (six delay cells ahead of one flop) |
| Utilisation, keep-outs, pin sides and the strip, orientation, chains, layers | `make check-floorplan` | passed on both revisions (R24) | an `enq_valid` pin moved into the strip (R03) |
| Ceded revision against base: macros and pins kept, east pins moved in | `make check-revision` | passed (R24); 16 macros, 316 pins, 85 east pins moved in by the strip (R15) | `make check-revision-bad` (one east pin moved 0.42 um) |
| Committed pin-order tables against the routed databases | `make check-pins` | passed on both revisions, 316 pins each (R24) | `make check-pins-bad` (two east pins swapped) |
| Hand-off views read back, model against routed port paths | `make check-handoff` | passed on both revisions (R24); model against routed within 0.032 ns at every corner without derates (R24) | `make check-handoff-bad` (a Liberty model cut in half) |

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
| `make signoff RELEASE=1` | the same, with the sign-offs under the release bars (`signoff run --release`), as in R16 to R24 |
| `openroad -python -exit flow/probe_pin_wires.py DB` | a probe, not a sign-off check: lists signal pins of a routed database without a wire of their own net |
| `openroad -no_init -exit flow/probe_estimate_scale.tcl` | a probe, not a sign-off check: global-route estimate against extraction at the worst 100 endpoints of a routed database, with the estimate's R and C scaled (probe P23; usage in its header) |
| `flow/probe_spef_ratio.py EXTRACTED.spef ESTIMATED.spef` | a probe: extracted over estimated capacitance and resistance, net by net, by net size (probe P23); any two SPEF files of one database, first over second |
| `openroad -no_init -exit flow/probe_path_slack.tcl` | a probe: the hold path between two pins on a given SPEF, clock paths expanded (usage in its header) |

Stages are redone only when the content of their inputs changes. `build/` holds every result and can be removed.
Every layout stage runs at 7 threads, pinned in the Makefile, at which two runs of the same inputs wrote the same databases through global route (run R12), and run R15 on another machine wrote the same clock-tree databases as R12 and R13.
