# Archway-AQM

Archway-AQM is the flow-queue CoDel egress queue manager (RFC 8290 behaviour) of a Wi-Fi access-point network
processor. It sorts packet descriptors into 1,024 flow queues, serves four egress interfaces by deficit round robin
and drops from the head of a queue by the CoDel control law, with 2,048 buffers and 16 two-port SRAMs. It is one
flat block, `aqm`, in IHP SG13G2 at 116.6 MHz (8.571 ns), delivered in two outline revisions from one netlist:
`base`, and `ceded` with 6% of the width taken off the east side.

![Routed base revision](runs/img/base_routed.png)

*Routed base revision (run R07): four SRAM rows with the corridor in the middle, logic bands between them.*

## Status

**Not signed off.** The RTL is frozen at commit 496c66d. The base revision is routed and has had the whole sign-off
in both modes (run R07). Its verdict was SIGNOFF FAIL: each failed group failed only on pending rows left from
before routing, which are removed now, and slack and electrical stayed open. Every miss stands in signoff/pending
with its figure. The ceded revision has its floorplan, placement and clock tree from the same netlist and flow.

Closed: the specification set (doc/), the reference model and testbench, the RTL at full size and its freeze,
constraints for the `func` and `shift` modes, the flow from synthesis to GDS and hand-off views for both
revisions, scan stitching with its shift simulation, a designed clock tree, the own checks, coverage and mutants in
CI, and the ceded revision's floorplan and placement with its comparison against the base one.

Open: the setup and hold misses after routing (run R07 had no repair round on
extracted wires, and its weak drivers on long routed nets explain the setup loss); slew and capacitance on
the same nets; hold and removal at two synchroniser inputs in the `shift` mode; port buffers, which
sign-off asks for between each switching port and the logic; three surviving mutants (R05); routing of the ceded
revision, which has been placed and given its clock tree but not routed; the release run of `make signoff`.

## Targets and results

Figures come from the runs named (records in runs/); R07 ran on commit f615171.

| Target | Specification | Result | Run |
|---|---|---|---|
| Standard cells | about 32,000 | 29,314 without buffers and ties (FWD_DEPTH 4, see the specification, section 10) | R07 synthesis (R01: 29,323) |
| Enqueue rate | 8 cycles or less a packet | 5.30 | R07 (`+test=workload`) |
| Delivery rate, up to 3 head drops a window | 8 cycles or less a packet | 5.10 | R07 |
| Delivery latency from `egr_ready` | 8 cycles or less | 6 | R07 |
| Testbench, RTL and both netlists | every run passes | 12 of 12 runs; gatesim passed | R07 |
| Coverage | 90% of lines and branches | 98.9% of lines, 97.7% of branches | R07 |
| Mutants | 85% of all, 70% of control | 27 of 30 (90%), 20 of 20 | R07 |
| Starting utilisation, ceded core | 48% | 48.00% | R07 |
| Base die | 1.5:1, long side east-west | 3029.76 x 2022.30 um (1.498), 6.127 mm2 | R07 |
| Ceded die | base less 6% of the width | 2847.84 x 2022.30 um (strip 181.92 um), 5.759 mm2 | R07 |
| Placed setup, slow corner, 5% OCV, 0.26 ns | within 5% of the period (-0.43 ns) | 0.000 ns base, 0.000 ns ceded | R07 placement |
| Clock insertion delay, every corner | 3.0 ns | 2.204 ns clk, 2.593 ns reg_clk (slow, extracted) | R07 own script |
| Clock skew, every corner | 0.6 ns | 0.349 ns clk, 0.148 ns reg_clk (slow) | R07 own script |
| Setup, `func`, slow corner | no negative slack | **-2.537 ns**, 374 endpoints (open) | R07 sign-off |
| Hold, `func`, slow and fast | no negative slack | **-0.142 ns** slow, **-0.098 ns** fast, SRAM data inputs (open) | R07 sign-off |
| Setup, `shift` | no negative slack | met | R07 sign-off |
| Hold and removal, `shift` | no negative slack | **-0.236 ns** hold, **-0.107 ns** removal, at synchroniser inputs (open) | R07 sign-off |
| Slew and capacitance | Liberty and SDC limits | **28 pins over slew, 53 over capacitance** at slow (open) | R07 sign-off |
| Static IR drop | 3% per rail | 0.05% VDD and VSS at 61.9 mW, fed at 800 and 760 top-level strap crossings | R07 sign-off |
| Routing | no violation, open or short | passed (sign-off's checker); 18 markers of the flow's router, see R07 | R07 sign-off |
| DRC | clean, no waiver | 0 violations (SRAMs as the kit's black boxes; density not checked) | R07 sign-off |
| LVS | clean | clean (SRAMs as the kit's black boxes) | R07 sign-off |
| Scan | 8 chains of balanced length | 723, 723 and 6 x 722 flops; shift simulation passed on the final netlist | R07 |

## Own checks

These scripts cover what the `signoff` command does not measure. Each has been seen to fail on a damaged input.

| Check | Command | Result | Damaged input that failed it |
|---|---|---|---|
| Four-state simulation, no unknown control output after reset | `make xcheck` | passed on the RTL and the synthesised netlist | `make xcheck-bad` (`buf_valid` without reset) |
| Scan shift through every chain, no SRAM enabled in shift | `make scan-sim` | passed on the final netlist, 8 chains | `make scan-sim-bad` (two flops of a chain swapped) |
| Insertion delay and skew, every corner, extracted | `make check-clock` | passed, figures above | `make check-clock-bad` (six delay cells ahead of one flop) |
| Utilisation, keep-outs, pin sides and the strip, orientation, chains, layers | `make check-floorplan` | 13 of 13 items passed, both revisions | an `enq_valid` pin moved into the strip (R03) |
| Ceded revision against base: macros and pins kept, east pins moved in | `make check-revision` | passed: 16 macros, 316 pins, 85 east pins moved by 181.92 um | `make check-revision-bad` (one east pin moved 0.42 um) |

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
