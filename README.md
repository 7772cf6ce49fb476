# Archway-AQM

Archway-AQM is the flow-queue CoDel egress queue manager (RFC 8290 behaviour) of a Wi-Fi access-point network
processor. It sorts packet descriptors into 1,024 flow queues, serves four egress interfaces by deficit round robin
and drops from the head of a queue by the CoDel control law, with 2,048 buffers and 16 two-port SRAMs. It is one
flat block, `aqm`, in IHP SG13G2 at 116.6 MHz (8.571 ns), delivered in two outline revisions from one netlist:
`base`, and `ceded` with 6% of the width taken off the east side.

![Routed base revision](runs/img/base_routed.png)

*Routed base revision (run R25): four SRAM rows with the corridor in the middle, logic bands between them.*

## Status

**Release 1.5 (tag `v1.5`, commit c375592): both revisions give SIGNOFF PASS under the release bars, and every own
check passes, on one build folder that the flow filled from empty, with the repaired RTL (run R25).** The RTL last
changed at commit 0f36122, which repairs three rules of the interface specification: the round robin keeps the turn of
an interface whose window is under way (section 3.3), a free-list push no longer waits for a hand-out read, so three
head drops a window keep the delivery rate (section 3.5), and an age of a drop-next or first-above time counts as
ahead only from 2^21 - 2^19 units, so the stale flag is set with 16 intervals close to 2^20 units (section 3.6).
Record: runs/r25_release.rst, figures written by `flow/release_record.py` into runs/r25_excerpts.txt.

- Layout: `make VARIANT=<revision> views` for both revisions side by side, in a fresh clone with an empty build
  folder, synthesis once, each stage at 7 threads. Commit 9cb1338 built every stage (95 min); commit 055a1fc, whose
  stage 5_6 removes buffer runs within 100 um instead of 50 um, rebuilt stage 5_6 onward (16 min). Base's stage 5_6
  wrote the same database again, so base's later stages stood.
- Sign-off: `make signoff RELEASE=1` in a fresh clone with that build folder linked, where every layout stage was up
  to date by its content key and the own checks, the hand-off and both sign-offs ran. On commit 6bbf2e1 (22 min) both
  revisions passed and `make check-pins` failed in both, since the committed pin-order tables were R15's and the die
  of the repaired RTL is 8.16 um wider. Commit c375592 writes the tables from R25's databases, and the run on it
  passed every check (26 min).
- base: `SIGNOFF PASS aqm-base: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults` (R25). Setup +0.116
  ns at the slow corner; hold at the fast corner +0.046 ns in both modes (the input `reg_wdata[7]` to
  `u_reg_if.port_wdata[7]`).
- ceded: `SIGNOFF PASS aqm-ceded: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults` (R25). Setup
  +0.182 ns at the slow corner, reached by the ECO stages: the repair rounds of stage 5_3 ended at -0.120 ns on one
  endpoint, behind a run of 50 buffers that the rounds had strung after `u_dequeue.rd2_pkt[0]`; stage 5_6 removed it
  with five shorter runs (61 buffers, +0.052 ns) and stage 5_7 moved 6 buffers next to their drivers. Hold at the fast
  corner +0.028 ns in both modes (the input `ret_buf[2]` to `u_free_list.ret_seen_buf[2]`).
- Delivery rate with three head drops in every window, all four interfaces eligible: 7.978 cycles a delivery with 2.98
  head drops a delivery (the workload run's three-drop phase; 8.065 cycles and a failing run on the RTL before commit
  0f36122).
- runs/signoff.csv is recorded from R25's build folder before the sign-off (`signoff run --record --only` with the
  checks that give the 16 figures of each revision). signoff/pending is empty.
- Commits after c375592 change only the README, the records and the documents; every figure here is from R25 unless a
  row names another run.

Closed: the specification set (doc/), the reference model and testbench, the RTL at full size, its freeze and the
repairs of commit 0f36122, each with a testbench phase that fails on the RTL before it (`order`: interface 3 passed
over 8 times; `wrap`: re-entry 58 cycles after the first drop instead of LAW 0, and a dropping flow served 2^20 + 2^18
units later with no drop; `workload`: 8.065 cycles a delivery), the delivery-rate figure measured with three head
drops in every window, constraints for the `func` and `shift` modes, the flow from synthesis to GDS for both revisions
with every stage repeating exactly at its pinned thread count (base's stage 5_6 of R25 wrote the same database twice),
scan stitching with its shift simulation, a designed clock tree, SRAM capture cells at their pins, port buffers,
repair on extracted wires in both modes, ECO stages for slew and setup (stage 5_6 removes the buffer runs that the
repair rounds string, R16, R17, R24 and R25; stage 5_7 moves buffers next to their weak drivers, R19, R21, R24 and
R25), ceded setup (R19 and R21 to R25), releases 1.1 to 1.5 with both revisions at SIGNOFF PASS (R21 to R25), the
report of global-route against extracted slack, the outline goals of both revisions, the pin-order tables of both
revisions and their check, the hand-off folder of each revision with its reading check and a manifest naming a clean
commit, the integration notes, the own checks, coverage and mutants in CI, routing, DRC and LVS of both revisions, the
full 862-rule DRC deck on R25's layouts (0 violations in both revisions), runs/signoff.csv from the release build, and
slew of both revisions.

Open, in order:
- Ceded setup needs the ECO stages: the repair rounds of stage 5_3 ended at -0.120 ns (R25; -0.074 ns in R24), and
  the cause is the repair itself, which strung a run of 50 buffers (5.2 ns) after `u_dequeue.rd2_pkt[0]` over 51.4
  by 49.1 um, a net whose global route the resizer cannot follow (RSZ-0074 on `_04672_` in stage 5_6). Stages 5_6
  and 5_7 mend the runs and far buffers after the fact; the repairs that make them are unchanged.
- Correlation: at the worst 100 endpoints the global-route estimate is within 0.047 ns of extraction on average in
  base (pessimistic) and 0.065 ns in ceded, but the largest difference is 0.556 ns in ceded, on the endpoint behind
  the run of 50 buffers, and 7 ceded endpoints differ by more than 0.2 ns (R25 stage 5_2c).
- DRC under the release bars runs 590 rules of the deck (the kit's extra rules are left out of a release run of over
  10,000 cells); the full 862 rules ran clean on R25's layouts in runs of `--only drc`, outside `make signoff`.
  Density and fill are not checked (integration notes, section 10).
- Hold at the fast corner in ceded is +0.028 ns in both modes, on the input path `ret_buf[2]` to
  `u_free_list.ret_seen_buf[2]` (R25), below the +0.035 ns that R10 to R24 kept (base +0.046 ns).
- Clock skew at the slow corner is 0.426 ns in base and 0.410 ns in ceded (R25), within the limit of 0.6 ns and
  over the 0.4 ns of the plan.
- Found by probes and by reading the RTL, and not repaired: under hash collisions across interfaces that end a
  window every 5 cycles, arrivals waited 69 cycles in a directed simulation, so one enqueue every 8 cycles is not
  kept in that pattern (the interface specification, section 3.2, states the rate without that condition); a tail
  drop under load has no fixed report bound (90 cycles seen in random stress), as section 3.2 now says; the bound of
  10 cycles on a low `ret_ready` comes from an exhaustive search of an abstract model of the push queue over 60
  cycles and from simulation, not from a proof on the RTL.
- Testbench limits: the delivery figure is 0.3% under its limit of 8.0; the stale-flag check of `wrap` fails on
  the RTL before commit 0f36122 only where the background pass misses the 16-unit window, as it did on each of the
  5 seeds tried (the check of a dropping flow served 2^20 + 2^18 units later fails there on every seed); the
  round-robin monitor assumes that
  deliveries and drops reach the ports in pick order; no run checks at its end that every free buffer can still be
  handed out; the model does not follow a flow that waits across a `PRESCALE` change; the mutants bar of 85% is met
  with 27 of 30 in R25's sign-off and with 26 of 30 in a run of `--only mutants` on the same RTL, in which survivor
  14 was not proved equivalent.

## Releases

Release 1.5 is tag `v1.5` on commit c375592, the commit of run R25's sign-off.

- Verdicts under the release bars (`make signoff RELEASE=1`, `signoff run signoff/aqm.toml --release` for each
  revision into build/signoff/aqm-base and build/signoff/aqm-ceded): base `SIGNOFF PASS`, ceded `SIGNOFF PASS`.
- Build: the layout of commit 9cb1338 from an empty build folder in a fresh clone (95 min), stages 5_6 to 6_2 again
  on commit 055a1fc (16 min), then `make signoff RELEASE=1` in a fresh clone of commit c375592 on that folder
  (26 min); 15 cores, 47 GiB, 7 threads a layout stage; stage times in runs/r25_release.rst. Commits 055a1fc
  and c375592 differ from 9cb1338 in the testbench, the model, the documents, the pin-order tables, stage 5_6's
  script and runs/signoff.csv; of these only stage 5_6's script is an input of a layout stage.
- Tools: those of release 1.1, below.
- Hand-off views, built by `make signoff` into build/handoff/<revision>/ (sizes in bytes, R25, base / ceded):
  aqm.gds 70,632,454 / 67,924,950; aqm.lef 54,086 / 53,371; aqm.v 6,007,502 / 6,003,669; aqm_physical.v
  13,657,424 / 12,792,092; SPEF at slow, typical and fast 54,760,933 to 54,796,559 / 53,390,315 to 53,422,991;
  Liberty at slow, typical and fast 231,840 to 231,843 each; aqm_func.sdc 123,441 / 124,049; aqm_shift.sdc 123,766 /
  124,370. Their manifests name commit c375592b0a21664a64262d342a4c3f9b35e316ef with no untracked file.

Release 1.4 is tag `v1.4` on commit 3c20a19, the commit of run R24: base and ceded `SIGNOFF PASS` under the release
bars from an empty build folder in 240 min, on the RTL before commit 0f36122 (runs/r24_release.rst).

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

Figures come from run R25 (release 1.5: layout of commits 9cb1338 and 055a1fc from an empty build folder, `make
signoff RELEASE=1` on commit c375592) where R25 is named, and otherwise from the run named (R11, commit 17c9d9b).
Records in runs/.

| Target | Specification | Result | Run |
|---|---|---|---|
| Standard cells | about 32,000 | 30,191 in the synthesised netlist (47,224 placed in base with buffers, ties, clock tree and antenna cells) | R25 sign-off (size check, final area) |
| Enqueue rate | 8 cycles or less a packet | 5.165 (sustained phase of the workload run, 0.25 head drops a delivery) | R25 sign-off (`+test=workload`) |
| Delivery rate, up to 3 head drops a window | 8 cycles or less a packet | 7.978 with 2.98 head drops a delivery (three-drop phase of the workload run, all four interfaces eligible) | R25 sign-off (`+test=workload`) |
| Delivery latency from `egr_ready` | 8 cycles or less | 6 | R25 sign-off |
| Testbench, RTL and both netlists | every run passes | 16 of 16 bench items; gatesim 24 of 24 (both revisions) | R25 sign-off |
| Coverage | 90% of lines and branches | 99.3% of lines, 98.2% of branches | R25 sign-off |
| Mutants | 85% of all, 70% of control | 27 of 30 (90%), control 20 of 20; survivor 14 equivalent at the ports (R11) | R25 sign-off, R11 |
| Starting utilisation, ceded core | 48% | 48.00% | R25 own check |
| Base die | 1.5:1, long side east-west, within the locked bounds | 3037.92 x 2022.30 um (1.502), 6.144 mm2 | R25 (goals passed) |
| Ceded die | base less 6% of the width, within the locked bounds | 2856.00 x 2022.30 um (strip 181.92 um), 5.776 mm2 | R25 |
| Placed setup, slow corner, 5% OCV, 0.26 ns | within 5% of the period (-0.43 ns) | -0.130 ns base (`scan_en` to scan-enable pins), 0.000 ns ceded | R25 placement (stage 3_4) |
| Clock insertion delay, every corner | 3.0 ns | clk 2.194 ns base, 2.147 ns ceded; reg_clk 2.177 and 2.190 ns (slow, extracted) | R25 own check |
| Clock skew, every corner | 0.6 ns | clk 0.426 ns base, 0.410 ns ceded; reg_clk 0.061 and 0.080 ns (slow) | R25 own check |
| Setup, `func`, slow corner | no negative slack | base +0.116 ns; ceded +0.182 ns | R25 sign-off |
| Hold, `func`, slow, typical and fast | no negative slack | base +0.195, +0.108, +0.046 ns; ceded +0.196, +0.102, +0.028 ns | R25 sign-off |
| Setup, `shift` | no negative slack | base +17.373 ns, ceded +18.693 ns | R25 sign-off |
| Hold and removal, `shift` | no negative slack | hold base +0.209, +0.108, +0.046 ns; ceded +0.244, +0.102, +0.028 ns; removal base +0.388, +0.223, +0.138 ns; ceded +0.444, +0.230, +0.113 ns (slow, typical, fast) | R25 sign-off |
| Slew and capacitance | Liberty and SDC limits | base met (19 of 19); ceded met (19 of 19) | R25 sign-off |
| Static IR drop | 3% per rail | base 0.056% on VDD (0.676 mV) and 0.093% on VSS (1.12 mV); ceded 0.053% on VDD (0.638 mV) and 0.053% on VSS (0.637 mV) | R25 sign-off |
| Power, typical corner, workload run | none set | base 62.22 mW, ceded 61.39 mW, over the whole workload run, fill phases included | R25 sign-off |
| Routing | no violation, open or short | base and ceded: 0 violations, 0 opens, 0 shorts | R25 sign-off |
| DRC | clean, no waiver | base and ceded 0 violations, 3 of 3 items, over the 590 rules of a release run; 862 rules with 0 violations on both revisions' GDS of R25 (DRC-only runs, 2,743 s base, 2,597 s ceded); SRAMs as the kit's black boxes, density not checked | R25 sign-off and DRC-only runs on R25's build |
| LVS | clean | base clean, 11 of 11 items (SRAMs as the kit's black boxes); ceded clean, 11 of 11 items | R25 sign-off |
| Scan | 8 chains of balanced length | 723, 723 and 6 x 722 flops; shift simulation passed on both final netlists | R25 own check |
| Run time of `make signoff` | within 5 hours from an empty build folder, 15 cores, 48 GiB | layout 95 min on commit 9cb1338 and 16 min for stages 5_6 to 6_2 on commit 055a1fc, then 26 min for `make signoff RELEASE=1` on the built folder, 137 min in all (240 min in one command from an empty folder in R24) | R25 |
| Correlation at the worst 100 endpoints | about 0.2 ns | base mean -0.047 ns, largest 0.241 ns, 2 of 100 over 0.2 ns; ceded mean 0.065 ns, largest 0.556 ns, 7 over 0.2 ns (open in ceded) | R25 stage 5_2c |

## Own checks

These scripts cover what the `signoff` command does not measure. Each has been seen to fail on a damaged input.

| Check | Command | Result | Damaged input that failed it |
|---|---|---|---|
| Four-state simulation, no unknown control output after reset | `make xcheck` | passed on the RTL and the synthesised netlist (R25) | `make xcheck-bad` (`buf_valid` without reset) |
| Scan shift through every chain, no SRAM enabled in shift | `make scan-sim` | passed on both final netlists, 8 chains (R25) | `make scan-sim-bad` (two flops of a chain swapped) |
| Insertion delay and skew, every corner, extracted | `make check-clock` | passed on both revisions, figures above (R25) | `make check-clock-bad` (six delay cells ahead of one flop) |
| Utilisation, keep-outs, pin sides and the strip, orientation, chains, layers | `make check-floorplan` | passed on both revisions (R25) | an `enq_valid` pin moved into the strip (R03) |
| Ceded revision against base: macros and pins kept, east pins moved in | `make check-revision` | passed (R25); 16 macros, 316 pins, 85 east pins moved in by the strip | `make check-revision-bad` (one east pin moved 0.42 um) |
| Committed pin-order tables against the routed databases | `make check-pins` | passed on both revisions, 316 pins each, on the tables written from R25's databases (failed on R15's tables in R25's first sign-off run) | `make check-pins-bad` (two east pins swapped) |
| Hand-off views read back, model against routed port paths | `make check-handoff` | passed on both revisions (R25); model against routed within 0.032 ns at every corner without derates (R25) | `make check-handoff-bad` (a Liberty model cut in half) |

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
| `flow/release_record.py BUILD RUN COMMIT LOG [START]` | writes the figures of a `make signoff` run from its build folder and output (runs/r25_excerpts.txt) |
| `make signoff RELEASE=1` | the same, with the sign-offs under the release bars (`signoff run --release`), as in R16 to R25 |
| `openroad -python -exit flow/probe_pin_wires.py DB` | a probe, not a sign-off check: lists signal pins of a routed database without a wire of their own net |
| `openroad -no_init -exit flow/probe_estimate_scale.tcl` | a probe, not a sign-off check: global-route estimate against extraction at the worst 100 endpoints of a routed database, with the estimate's R and C scaled (probe P23; usage in its header) |
| `flow/probe_spef_ratio.py EXTRACTED.spef ESTIMATED.spef` | a probe: extracted over estimated capacitance and resistance, net by net, by net size (probe P23); any two SPEF files of one database, first over second |
| `openroad -no_init -exit flow/probe_path_slack.tcl` | a probe: the hold path between two pins on a given SPEF, clock paths expanded (usage in its header) |

Stages are redone only when the content of their inputs changes. `build/` holds every result and can be removed.
Every layout stage runs at 7 threads, pinned in the Makefile, at which two runs of the same inputs wrote the same databases through global route (run R12), and run R15 on another machine wrote the same clock-tree databases as R12 and R13.
