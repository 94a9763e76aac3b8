# WHINCHAT-FBD

WHINCHAT-FBD is the fail-bitmap compression and diagnosis engine of the server SoC.
It takes one fail record per cycle from the memory BIST fabric on an AXI4-Stream without TREADY, looks each record up in three 4-way fail tables (row, column and cluster, one SRAM per way), merges it into an entry or allocates one, classifies the fault, and sends one 64-bit event for every record exactly 7 cycles later.
On command it drains the tables as events of their own.
The block is one flat level, `whinchat_fbd`, in ASAP7 at 800 MHz (SS, 0.63 V, 100 C) with twelve `fakeregfile_128x64` SRAMs.

![placed layout](runs/place-3.png)

The block is not signed off yet.
The first whole `signoff run` on a routed database and its GDS (run route-3) failed two items: the register clock slew at TT (62.3 ps on one leaf net, against 60) and the run record, which had not been written.
The clock-tree stage now moves each leaf buffer to its registers; `make signoff` from a clean checkout carries that through to GDS and sign-off.

The RTL is frozen as of commit 23d2a9a, the RTL that route-3 signed off in every item but the two above.
From here an RTL change needs a reason from a report, a review or a failing test.

## Targets and results

| target | limit | result | run | commit |
|---|---|---|---|---|
| throughput | 1 record per cycle | 1.0 | bench `+test=workload` | 23d2a9a |
| latency, equal for every record | at most 9 cycles | 7 in every run | bench, all runs | 23d2a9a |
| mutants caught | 85% of 30, 70% of 20 in control | bars met, one survivor | `signoff --only mutants` | 23d2a9a |
| RTL coverage | 90% of lines and branches | bars met | `signoff --only coverage` | 23d2a9a |
| gate-level runs | every run on both netlists | 22 of 22 items, on the clock-tree database | logic-1 | 486cfd5 |
| standard cells | about 50,000 (estimate), at most 150,000 | 14,833 after synthesis | `signoff --only size` | 23d2a9a |
| starting utilization | 54% | 53.99% | place-5 | a290c5d |
| placed setup WNS at SS | -62 ps or better | +148.0 ps on `clk` | place-5 | a290c5d |
| setup WNS at SS after the clock tree | 0 ps or better | +48.6 ps on `clk`, +12.2 ps on the flow's `scan_en` bound, at global route with estimated parasitics | place-5 | a290c5d |
| hold at FF | 0 ps or better, 5 ps uncertainty | +9.2 ps at global route, estimated parasitics | route-1 | a290c5d |
| detailed-route violations | none | 0 | route-2 | a0a95d1 |
| setup WNS at SS, routed | 0 ps or better | +46.2 ps on `clk`, +25.6 ps overall, flow's report on extracted parasitics | route-2 | a0a95d1 |
| hold at the SRAM inputs at FF, 10 ps uncertainty (R7) | 0 ps or better | +8.2 ps, flow's report | route-2 | a0a95d1 |
| clock-net transition | 100 ps | 71.4 ps at SS on the clock-tree database | `runs/checks.rst` | a290c5d |
| SLVT share | at most 25% of cells | 1.9% on the global-route database | `runs/checks.rst` | a290c5d |
| hold-buffer area | under 8% of cell area | 2.07% on the global-route database | `runs/checks.rst` | a290c5d |
| static IR drop | at most 2% per rail | 1.39% on VDD, flow estimate on the placed design | place-1 | a640292 |
| signed-off setup, hold, slew, DRC, LVS, IR | all met | not run | | |

## Building

The project needs these tools on the PATH: the `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`, with its ASAP7 platform), Yosys, Verilator, Icarus Verilog 13 or later (older versions leave the kit's clock gates unknown) and Python 3.

| command | what it does |
|---|---|
| `make bench` | testbench runs on the RTL through `signoff run --only lock,design,bench` |
| `make mutants` | mutation runs of the testbench |
| `make vectors` | regenerates `tests/cases/` from the reference model |
| `make place` | synthesis, floorplan, power grid, scan swap, placement, scan stitch, repair and legalization |
| `make check-floorplan` | holds the placed design and the flow settings to the floorplan and scan rules |
| `make early` | `signoff run --early` on the placed database |
| `make route`, `make final` | clock tree, global and detailed routing, fill and GDS |
| `make checks` | the project's own checks (scan shift, four-state reset, clock-net transition, skew, SLVT share, hold-buffer area, utilization, B0 preview) |
| `make signoff` | every result to GDS, then `signoff run`, the project's own checks and the hand-off views |
| `make views` | hand-off views in `build/views/`: GDS, abstract LEF, netlist, SPEF, constraints of both modes, and a Liberty timing model for SS, TT and FF, each corner written in an OpenROAD session of its own |
| `make ci` | everything that CI runs |

The test command is `make ci`, which `.ci/run` calls.
Build results go to `build/`, which may be a link to a cache folder.

## Documents

- `doc/plan.rst`: the implementation plan, with floorplan, clocking, budgets, power grid and size
- `doc/interface.rst`: ports, events, registers and edge timing
- `doc/design_review.rst`: review findings and the tests that cover them
- `runs/README.rst`: the table of runs
- `tests/cases/README.rst`: the testbench runs
