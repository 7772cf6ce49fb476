# Archway-AQM

Archway-AQM is the flow-queue CoDel egress queue manager (RFC 8290 behaviour) of a Wi-Fi access-point network
processor. It sorts packet descriptors into 1,024 flow queues, serves four egress interfaces by deficit round robin
and drops from the head of a queue by the CoDel control law, with 2,048 buffers and 16 two-port SRAMs. It is one
flat block, `aqm`, in IHP SG13G2 at 116.6 MHz (8.571 ns), delivered in two outline revisions from one netlist:
`base`, and `ceded` with 6% of the width taken off the east side.

![Routed base revision](runs/img/base_routed.png)

*Routed base revision (run R26): four SRAM rows with the corridor in the middle, logic bands between them.*

## Status

**Release 1.6 (commit 67cca53, run R26): both revisions give SIGNOFF PASS under the release bars from one build folder
that the flow filled from empty, every own check passes, and the GDS of both revisions passes the strict antenna
check, whose count includes the metal and gates inside the SRAMs.** Run R26 adds antenna diodes at the SRAM pins
(stages 4_2 and 5_8, `flow/macro_diodes.tcl`) and the own check `make check-antenna`. The RTL is that of release 1.5
(last changed at commit 0f36122). Record: runs/r26_release.rst, figures written by `flow/release_record.py` into
runs/r26_excerpts.txt.

- Layout: `make VARIANT=<revision> views` for both revisions, in a fresh clone of commit eae49b2 with an empty build
  folder, synthesis once, each stage at 7 threads (ceded from 04:06 UTC, base from 04:35 UTC; base ended at 07:43 UTC,
  its stage 5_8 taking 4,764 s).
- Sign-off: not one `make signoff RELEASE=1`, since the base layout ended too late for it. In a fresh clone of commit
  67cca53 with that build folder linked, each step of `make signoff` ran on its own: `signoff run signoff/aqm.toml -D
  variant=<revision> --release -j 7` for each revision, `make check-antenna` for each revision, and the other own
  checks, the hand-off and the damaged-input checks as `flow/signoff.sh` lists them. Every layout stage was up to date
  by its content key; commits after eae49b2 change no stage input.
- base: `SIGNOFF PASS aqm-base: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults` (R26). Setup
  +0.015 ns at the slow corner (`scan_en` to a scan-enable pin), hold +0.003 ns at the fast corner
  (`read_codel_low[3]` to `u_flow_update.u_codel0.u_macro/B_DIN[3]`): stage 5_8 took base from +0.152 and +0.053 ns
  in the flow's extraction to +0.041 and +0.003 ns (open item 1).
- ceded: `SIGNOFF PASS aqm-ceded: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults` (R26). Setup
  +0.115 ns at the slow corner, reached by the ECO stages (stage 5_3 ended at -0.067 ns, stage 5_6 at +0.016 ns and
  stage 5_7 at +0.153 ns); hold +0.053 ns at the fast corner.
- Antennas, strict copy of the kit's deck on the final GDS (`make check-antenna`, R26): no marker over the limits in
  either revision, no gate inside an SRAM or on an SRAM output marked; in base 2 nets stand between 200 and 220 (the
  scan flops `u_flow_update.win_flow_w[1][3]` and `u_enq_front.in_tuple[14]`, 200.1 and 200.3 from Metal2), in ceded
  2 (`_27192_`, 200.4 from Metal4, and `u_enq_front.in_tuple[27]`, 200.6 from Metal2). A measurement on R25's base
  GDS with the same copy of the deck, outside the project's runs, found four SRAM inputs over the limit (up to 271 on
  Metal3).
- runs/signoff.csv is recorded from R26's build folder (`signoff run --record --only` with the checks that give the
  16 figures of each revision; base's rows after its sign-off, whose record check compared R25's rows).
  signoff/pending is empty.
- Commits after 67cca53 change only the README, the records, the documents and the record script
  (`flow/release_record.py` also copies the names of the antenna markers); every figure here is from R26 unless a row
  names another run.

Closed: the specification set (doc/), the reference model and testbench, the RTL at full size, its freeze and the
repairs of commit 0f36122, each with a testbench phase that fails on the RTL before it (`order`: interface 3 passed
over 8 times; `wrap`: re-entry 58 cycles after the first drop instead of LAW 0, and a dropping flow served 2^20 + 2^18
units later with no drop; `workload`: 8.065 cycles a delivery), the delivery-rate figure measured with three head
drops in every window, constraints for the `func` and `shift` modes, the flow from synthesis to GDS for both revisions
with every stage repeating exactly at its pinned thread count (base's stage 5_6 of R25 wrote the same database twice),
scan stitching with its shift simulation, a designed clock tree, SRAM capture cells at their pins, port buffers,
repair on extracted wires in both modes, ECO stages for slew and setup (stage 5_6 removes the buffer runs that the
repair rounds string, R16, R17, R24 and R25; stage 5_7 moves buffers next to their weak drivers, R19, R21, R24 and
R25), ceded setup (R19 and R21 to R26), releases 1.1 to 1.6 with both revisions at SIGNOFF PASS (R21 to R26), the
report of global-route against extracted slack, the outline goals of both revisions, the pin-order tables of both
revisions and their check, the hand-off folder of each revision with its reading check and a manifest naming a clean
commit, the integration notes, the own checks, coverage and mutants in CI, routing, DRC and LVS of both revisions, the
full 862-rule DRC deck on R25's layouts (0 violations in both revisions), runs/signoff.csv from the release build,
slew of both revisions, and antenna diodes at every SRAM input that has no tie cell or driver within 20 um of its
pin and at every gate on an SRAM output, with the strict antenna check on both revisions' GDS (R26).

Open, in order:
- Stage 5_8 comes after the timing ECO stages and repairs no timing after its own reroute. In base (R26) it added
  84 diodes where the repairs had left SRAM pins without one, moved 459 cells and routed 804 nets again in three
  detailed routes (4,764 s), which took setup at the slow corner from +0.152 to +0.041 ns and hold at the fast corner
  from +0.053 to +0.003 ns in the flow's extraction (sign-off +0.015 and +0.003 ns). In ceded it added 36 diodes and
  cost 0.038 ns of setup. Hold at the fast corner in base is therefore +0.003 ns, the thinnest margin of any release.
- Ceded setup needs the ECO stages: the repair rounds of stage 5_3 ended at -0.067 ns (R26; -0.120 ns in R25), and
  stages 5_6 and 5_7 mend the buffer runs and far buffers that the repair strings, after the fact (R25: a run of 50
  buffers after `u_dequeue.rd2_pkt[0]`, RSZ-0074 on `_04672_`); the repairs that make them are unchanged.
- Correlation: at the worst 100 endpoints the global-route estimate is within 0.000 ns of extraction on average in
  base and 0.030 ns in ceded, but the largest difference is 0.337 ns in base (26 endpoints over 0.2 ns) and 0.598 ns
  in ceded (1 endpoint over 0.2 ns) (R26 stage 5_2c).
- DRC under the release bars runs 590 rules of the deck (the kit's extra rules are left out of a release run of over
  10,000 cells); the full 862 rules ran clean on R25's layouts in runs of `--only drc`, and were not run on R26's.
  Density and fill are not checked (integration notes, section 10).
- Antennas: the strict check lets a metal ratio up to 220 stand against the limit of 200; ceded has 2 nets there
  (up to 200.6, R26) and base 2 (up to 200.3). Where the rows in front of a dense pin group are full, a diode can
  stand beyond the 20 um reach of its pin (base R26: 15 diodes up to 29.6 um, in front of `u_flow_update.u_codel3`'s
  port B); the strict check passed their nets. OpenROAD's `check_antennas` does not see the SRAMs' inside, so only
  the GDS check covers those pins.
- Clock skew at the slow corner is 0.405 ns in base and 0.396 ns in ceded (R26), within the limit of 0.6 ns; base
  is over the 0.4 ns of the plan.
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
  with 27 of 30 in R25's and R26's sign-offs and with 26 of 30 in a run of `--only mutants` on the same RTL, in which
  survivor 14 was not proved equivalent.

## Releases

Release 1.6 is tag `v1.6` on commit 67cca53, the commit of run R26's sign-off.

- Verdicts under the release bars (`signoff run signoff/aqm.toml -D variant=<revision> --release -j 7` into
  build/signoff/aqm-base and build/signoff/aqm-ceded): base `SIGNOFF PASS`, ceded `SIGNOFF PASS`; strict antenna
  check (`make check-antenna`) PASS on both.
- Build: the layout of commit eae49b2 from an empty build folder in a fresh clone (ceded 122 min, base 188 min, on
  15 cores with 7 threads a layout stage; stage times in runs/r26_release.rst), then the steps of `make signoff` one
  by one in a fresh clone of commit 67cca53 on that folder (sign-offs 19 and 18 min side by side).
  Commits 036a6ea and 67cca53 differ from eae49b2 in the antenna check's naming of markers and in runs/signoff.csv,
  neither an input of a layout stage.
- Tools: those of release 1.1, below.
- Hand-off views, built by `make VARIANT=<revision> handoff` into build/handoff/<revision>/ with their manifests
  naming commit 67cca53.

Release 1.5 is tag `v1.5` on commit c375592, the commit of run R25's sign-off: base and ceded `SIGNOFF PASS` under the
release bars (runs/r25_release.rst).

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

Figures come from run R26 (release 1.6: layout of commit eae49b2 from an empty build folder, the sign-offs and own
checks on commit 67cca53) where R26 is named, and otherwise from the run named (R11, commit 17c9d9b). Records in
runs/.

| Target | Specification | Result | Run |
|---|---|---|---|
| Standard cells | about 32,000 | 30,191 in the synthesised netlist (48,898 placed in base with buffers, ties, clock tree and antenna diodes) | R26 sign-off (size check, final area) |
| Enqueue rate | 8 cycles or less a packet | 5.165 (sustained phase of the workload run, 0.25 head drops a delivery) | R26 sign-off (`+test=workload`) |
| Delivery rate, up to 3 head drops a window | 8 cycles or less a packet | 7.978 with 2.98 head drops a delivery (three-drop phase of the workload run, all four interfaces eligible) | R26 sign-off (`+test=workload`) |
| Delivery latency from `egr_ready` | 8 cycles or less | 6 | R26 sign-off |
| Testbench, RTL and both netlists | every run passes | 16 of 16 bench items; gatesim 24 of 24 (both revisions) | R26 sign-off |
| Coverage | 90% of lines and branches | 99.3% of lines, 98.2% of branches | R26 sign-off |
| Mutants | 85% of all, 70% of control | 27 of 30 (90%), control 20 of 20; survivor 14 equivalent at the ports (R11) | R26 sign-off, R11 |
| Starting utilisation, ceded core | 48% | 48.00% | R26 own check |
| Base die | 1.5:1, long side east-west, within the locked bounds | 3037.92 x 2022.30 um (1.502), 6.144 mm2 | R26 (goals passed) |
| Ceded die | base less 6% of the width, within the locked bounds | 2856.00 x 2022.30 um (strip 181.92 um), 5.776 mm2 | R26 |
| Placed setup, slow corner, 5% OCV, 0.26 ns | within 5% of the period (-0.43 ns) | -0.130 ns base (`scan_en` to scan-enable pins), 0.000 ns ceded | R26 placement (stage 3_4) |
| Clock insertion delay, every corner | 3.0 ns | clk 2.193 ns base, 2.127 ns ceded; reg_clk 2.169 and 2.177 ns (slow, extracted) | R26 own check |
| Clock skew, every corner | 0.6 ns | clk 0.405 ns base, 0.396 ns ceded; reg_clk 0.060 and 0.084 ns (slow) | R26 own check |
| Setup, `func`, slow corner | no negative slack | base +0.015 ns; ceded +0.115 ns | R26 sign-off |
| Hold, `func`, slow, typical and fast | no negative slack | base +0.101, +0.036, +0.003 ns; ceded +0.178, +0.106, +0.053 ns | R26 sign-off |
| Setup, `shift` | no negative slack | base +18.136 ns, ceded +18.461 ns | R26 sign-off |
| Hold and removal, `shift` | no negative slack | hold base +0.233, +0.119, +0.052 ns; ceded +0.239, +0.120, +0.054 ns; removal base +0.365, +0.203, +0.122 ns; ceded +0.502, +0.262, +0.131 ns (slow, typical, fast) | R26 sign-off |
| Slew and capacitance | Liberty and SDC limits | base met (19 of 19); ceded met (19 of 19) | R26 sign-off |
| Static IR drop | 3% per rail | base 0.044% on VDD (0.529 mV) and 0.093% on VSS (1.12 mV); ceded 0.053% on VDD (0.637 mV) and 0.055% on VSS (0.659 mV) | R26 sign-off |
| Power, typical corner, workload run | none set | base 62.31 mW, ceded 61.40 mW, over the whole workload run, fill phases included | R26 sign-off |
| Routing | no violation, open or short | base and ceded: 0 violations, 0 opens, 0 shorts | R26 sign-off |
| Antennas | none over the kit's ratios | `signoff`'s antenna check: 0 nets in both; GDS with the strict copy of the kit's deck, SRAM metal and gates included: no marker over 220; base 2 nets at 200.1 and 200.3 stand, ceded 2 nets at 200.4 and 200.6 | R26 sign-off and own check |
| DRC | clean, no waiver | base and ceded 0 violations, 3 of 3 items, over the 590 rules of a release run; the 862 rules ran with 0 violations on R25's GDS (DRC-only runs), not on R26's; SRAMs as the kit's black boxes, density not checked | R26 sign-off, R25 DRC-only runs |
| LVS | clean | base clean, 11 of 11 items (SRAMs as the kit's black boxes); ceded clean, 11 of 11 items | R26 sign-off |
| Scan | 8 chains of balanced length | 723, 723 and 6 x 722 flops; shift simulation passed on both final netlists | R26 own check |
| Run time of `make signoff` | within 5 hours from an empty build folder, 15 cores, 48 GiB | layout 188 min (base, its stage 5_8 79 min) beside ceded's 122 min, then 19 min for the two sign-offs side by side and 23 min for the antenna checks; not run as one command (240 min in one command from an empty folder in R24) | R26 |
| Correlation at the worst 100 endpoints | about 0.2 ns | base mean -0.000 ns, largest 0.337 ns, 26 of 100 over 0.2 ns; ceded mean 0.030 ns, largest 0.598 ns, 1 over 0.2 ns (open) | R26 stage 5_2c |

## Own checks

These scripts cover what the `signoff` command does not measure. Each has been seen to fail on a damaged input.

| Check | Command | Result | Damaged input that failed it |
|---|---|---|---|
| Four-state simulation, no unknown control output after reset | `make xcheck` | passed on the RTL and the synthesised netlist (R26) | `make xcheck-bad` (`buf_valid` without reset) |
| Scan shift through every chain, no SRAM enabled in shift | `make scan-sim` | passed on both final netlists, 8 chains (R26) | `make scan-sim-bad` (two flops of a chain swapped) |
| Insertion delay and skew, every corner, extracted | `make check-clock` | passed on both revisions, figures above (R26) | `make check-clock-bad` (six delay cells ahead of one flop) |
| Utilisation, keep-outs, pin sides and the strip, orientation, chains, layers | `make check-floorplan` | passed on both revisions (R26) | an `enq_valid` pin moved into the strip (R03) |
| Ceded revision against base: macros and pins kept, east pins moved in | `make check-revision` | passed (R26); 16 macros, 316 pins, 85 east pins moved in by the strip | `make check-revision-bad` (one east pin moved 0.42 um) |
| Committed pin-order tables against the routed databases | `make check-pins` | passed on both revisions, 316 pins each, on the tables written from R25's databases (R26's die is R25's) | `make check-pins-bad` (two east pins swapped) |
| Hand-off views read back, model against routed port paths | `make check-handoff` | passed on both revisions (R26) | `make check-handoff-bad` (a Liberty model cut in half) |
| Antenna ratios in the GDS with a copy of the kit's deck that counts a diode or driver only from the metal that joins it, SRAM metal and gates included; each marker named from the database | `make check-antenna` | passed on both revisions (R26): no marker over 220; ceded 2 nets up to 200.6 stand, base 2 nets up to 200.3 stand; 17 to 23 min a revision, on one core | `make check-antenna-bad` (three inverters with 400 um input wires: it must fail on the two that no diode joins by Metal2, and only on them) |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module a file, top `aqm` |
| model/ | reference model of the specification |
| tb/ | self-checking testbench, twelve runs |
| tests/ | test inputs, and the own checks (xcheck, scan, clock, revision, pins, hand-off, antenna) |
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
| `make signoff` | synthesis once, both revisions side by side; each revision's sign-off and strict antenna check in the background as soon as its layout ends, with its own checks and hand-off meanwhile |
| `make VARIANT=base check-antenna` | the strict antenna check of the final GDS (tests/antenna), markers named from the final database |
| `make VARIANT=base handoff` | the hand-off folder build/handoff/base/ with its manifest (`check-handoff` reads it back) |
| `signoff run signoff/aqm.toml` | the whole sign-off of `base` (`-D variant=ceded` for the other outline) |
| `flow/release_record.py BUILD RUN COMMIT LOG [START]` | writes the figures of a `make signoff` run from its build folder and output, the strict antenna check's included (runs/r26_excerpts.txt) |
| `make signoff RELEASE=1` | the same, with the sign-offs under the release bars (`signoff run --release`), as in R16 to R25 (R26 ran its steps one by one) |
| `openroad -python -exit flow/probe_pin_wires.py DB` | a probe, not a sign-off check: lists signal pins of a routed database without a wire of their own net |
| `openroad -no_init -exit flow/probe_estimate_scale.tcl` | a probe, not a sign-off check: global-route estimate against extraction at the worst 100 endpoints of a routed database, with the estimate's R and C scaled (probe P23; usage in its header) |
| `flow/probe_spef_ratio.py EXTRACTED.spef ESTIMATED.spef` | a probe: extracted over estimated capacitance and resistance, net by net, by net size (probe P23); any two SPEF files of one database, first over second |
| `openroad -no_init -exit flow/probe_path_slack.tcl` | a probe: the hold path between two pins on a given SPEF, clock paths expanded (usage in its header) |

Stages are redone only when the content of their inputs changes. `build/` holds every result and can be removed.
Every layout stage runs at 7 threads, pinned in the Makefile, at which two runs of the same inputs wrote the same databases through global route (run R12), and run R15 on another machine wrote the same clock-tree databases as R12 and R13.
