# Archway-AQM

Archway-AQM is the flow-queue CoDel egress queue manager (RFC 8290 behaviour) of a Wi-Fi access-point network
processor. It sorts packet descriptors into 1,024 flow queues, serves four egress interfaces by deficit round robin
and drops from the head of a queue by the CoDel control law, with 2,048 buffers and 16 two-port SRAMs. It is one
flat block, `aqm`, in IHP SG13G2 at 116.6 MHz (8.571 ns), delivered in two outline revisions from one netlist:
`base`, and `ceded` with 6% of the width taken off the east side.

![Routed base revision](runs/img/base_routed.png)

*Routed base revision (run R08): four SRAM rows with the corridor in the middle, logic bands between them.*

## Status

**Not signed off.** The RTL is frozen at commit 496c66d. Run R08 built both revisions from an empty build folder
and ran the whole sign-off in both modes on each. The base revision gave SIGNOFF PASS on commit dc75d0d, every
group passing. The ceded revision gave SIGNOFF FAIL, with the slack and electrical groups failing: it misses setup
by 1.109 ns on 25 endpoints, and capacitance at one pin and slew at one SRAM pin at the fast corner. Each ceded
miss stands in signoff/pending with its figure. The design is signed off only when both revisions pass from one
clean build.

Closed: the specification set (doc/), the reference model and testbench, the RTL at full size and its freeze,
constraints for the `func` and `shift` modes, the flow from synthesis to GDS and hand-off views for both
revisions, scan stitching with its shift simulation, a designed clock tree, port buffers, repair on extracted wires
in both modes, the own checks, coverage and mutants in CI, and the ceded revision's floorplan and placement with
its comparison against the base one.

Open: the ceded revision's setup, capacitance and slew misses (run R08). Its repair rounds on extracted wires size
the buffers they insert for no wire at all (EST-0027), and the first round costs setup that the second does not win
back in ceded. A trial that estimates the changed nets from placement ahead of the extraction ended the two rounds
at -0.454 ns and a TNS of -2.4 ns (against -1.115 and -10.9 ns), with 0.020 ns of hold left at the fast corner, and
has not yet run through the whole flow. Its worst path, an SRAM read across the corridor, needs placement. Four
mutants survive (26 of 30 caught, the bar); run R09 reads each against the ports. The release run of `make signoff`
is open.

## Targets and results

Figures come from the runs named (records in runs/). R08 ran on commit 2e48247 for both revisions, and the base
revision's stage 5_5 onwards and its second sign-off on commit dc75d0d; the ceded sign-off also ran on dc75d0d.

| Target | Specification | Result | Run |
|---|---|---|---|
| Standard cells | about 32,000 | 29,314 without buffers and ties (FWD_DEPTH 4, see the specification, section 10) | R07 synthesis (R01: 29,323) |
| Enqueue rate | 8 cycles or less a packet | 5.30 | R08 (`+test=workload`) |
| Delivery rate, up to 3 head drops a window | 8 cycles or less a packet | 5.10 | R08 |
| Delivery latency from `egr_ready` | 8 cycles or less | 6 | R08 |
| Testbench, RTL and both netlists | every run passes | 12 of 12 runs; gatesim 24 of 24 | R08 sign-off |
| Coverage | 90% of lines and branches | 99.1% of lines, 98.0% of branches | R08 sign-off |
| Mutants | 85% of all, 70% of control | 26 of 30 (86.7%), 20 of 20 | R08 sign-off, R09 |
| Starting utilisation, ceded core | 48% | 48.00% | R08 own check |
| Base die | 1.5:1, long side east-west | 3029.76 x 2022.30 um (1.498), 6.127 mm2 | R08 |
| Ceded die | base less 6% of the width | 2847.84 x 2022.30 um (strip 181.92 um), 5.759 mm2 | R08 |
| Placed setup, slow corner, 5% OCV, 0.26 ns | within 5% of the period (-0.43 ns) | -0.235 ns base, -0.060 ns ceded | R08 placement |
| Clock insertion delay, every corner | 3.0 ns | base 2.149 ns clk, 2.243 ns reg_clk; ceded 2.101 and 2.127 ns (slow, extracted) | R08 own script |
| Clock skew, every corner | 0.6 ns | base 0.291 ns clk, 0.102 ns reg_clk; ceded 0.310 and 0.061 ns (slow) | R08 own script |
| Setup, `func`, slow corner | no negative slack | base +0.037 ns; ceded **-1.109 ns**, 25 endpoints (open) | R08 sign-off |
| Hold, `func`, slow and fast | no negative slack | base +0.192 and +0.036 ns; ceded +0.198 and +0.045 ns | R08 sign-off |
| Setup, `shift` | no negative slack | met, +17.1 ns or more | R08 sign-off |
| Hold and removal, `shift` | no negative slack | base +0.111 and +0.007 ns; ceded +0.209 and +0.037 ns (slow and fast) | R08 sign-off |
| Slew and capacitance | Liberty and SDC limits | base met; ceded **1 pin over capacitance, 1 over slew** (open) | R08 sign-off |
| Static IR drop | 3% per rail | base 0.058% VDD and 0.049% VSS at 62.6 mW, fed at 800 and 760 top-level strap crossings; ceded 0.054% and 0.053% at 62.2 mW | R08 sign-off |
| Routing | no violation, open or short | passed (sign-off's checker), 0 violations of the flow's router after repair, both revisions | R08 sign-off |
| DRC | clean, no waiver | base 0 violations of 862 rules; ceded 0 as well (SRAMs as the kit's black boxes; density not checked) | R08 sign-off |
| LVS | clean | clean, both revisions (SRAMs as the kit's black boxes) | R08 sign-off |
| Scan | 8 chains of balanced length | 723, 723 and 6 x 722 flops; shift simulation passed on both final netlists | R08 |

## Own checks

These scripts cover what the `signoff` command does not measure. Each has been seen to fail on a damaged input.

| Check | Command | Result | Damaged input that failed it |
|---|---|---|---|
| Four-state simulation, no unknown control output after reset | `make xcheck` | passed on the RTL and the synthesised netlist (R08) | `make xcheck-bad` (`buf_valid` without reset) |
| Scan shift through every chain, no SRAM enabled in shift | `make scan-sim` | passed on both final netlists, 8 chains (R08) | `make scan-sim-bad` (two flops of a chain swapped) |
| Insertion delay and skew, every corner, extracted | `make check-clock` | passed, both revisions, figures above (R08) | `make check-clock-bad` (six delay cells ahead of one flop) |
| Utilisation, keep-outs, pin sides and the strip, orientation, chains, layers | `make check-floorplan` | 13 of 13 items passed, both revisions (R08) | an `enq_valid` pin moved into the strip (R03) |
| Ceded revision against base: macros and pins kept, east pins moved in | `make check-revision` | passed: 16 macros, 316 pins, 85 east pins moved by 181.92 um (R08) | `make check-revision-bad` (one east pin moved 0.42 um) |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module a file, top `aqm` |
| model/ | reference model of the specification |
| tb/ | self-checking testbench, twelve runs |
| tests/ | test inputs, and the own checks (xcheck, scan, clock, revision) |
| constraints/ | `func.sdc` and `shift.sdc` |
| flow/ | Yosys and OpenROAD scripts, one a stage, and their settings |
| signoff/ | sign-off configuration, locked limits, supply feed points, pending items |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table, run records, layout pictures, sign-off figures |

## Tools and commands

The project needs the installed `signoff` command (the sign-off), Yosys with read_slang, OpenROAD, Verilator,
Icarus Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants through `signoff`, the flow through placement of `base` with the floorplan check, and `signoff run --early` on the placed database |
| `make VARIANT=base views` | synthesis to GDS and the hand-off views (`VARIANT=ceded` for the other outline) |
| `make signoff` | both revisions from a clean checkout, the own checks and the whole sign-off of each |
| `signoff run signoff/aqm.toml` | the whole sign-off of `base` (`-D variant=ceded` for the other outline) |

Stages are redone only when the content of their inputs changes. `build/` holds every result and can be removed.
The thread count is fixed by `THREADS` (8 unless set), and runs repeat exactly at a fixed count.
