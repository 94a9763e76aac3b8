# WHINCHAT-FBD

WHINCHAT-FBD is the fail-bitmap compression and diagnosis engine of the server SoC.
It takes one fail record per cycle from the memory BIST fabric on an AXI4-Stream without TREADY, looks each record up in three 4-way fail tables (row, column and cluster, one SRAM per way), merges it into an entry or allocates one, classifies the fault, and sends one 64-bit event for every record exactly 7 cycles later.
On command it drains the tables as events of their own.
The block is one flat level, `whinchat_fbd`, in ASAP7 at 800 MHz (SS, 0.63 V, 100 C) with twelve `fakeregfile_128x64` SRAMs.

![routed layout: cell and SRAM outlines with the wires of M2 to M4](runs/signoff-1.png)

The block is signed off.
`make signoff` from a clean checkout (run signoff-2, commit 138e23a) reached GDS and gave `SIGNOFF PASS` in both modes at SS, TT and FF, and the project's own checks and the floorplan check passed on the final database.
In the working checkout, where the locked limits are compared too, `signoff run` on a route of the same commit's flow gave `SIGNOFF PASS` with the lock passing (`runs/signoff-2.rst`).
The first clean run, signoff-1, was open on the run record alone, and its floorplan check failed for a fault of the script's own, since fixed (`runs/signoff-1.rst`).

The RTL is frozen as of commit 23d2a9a, the RTL of every routed run.
From here an RTL change needs a reason from a report, a review or a failing test.

## Targets and results

Sign-off figures are those of `signoff run` in run signoff-1, on the final database with extracted parasitics; signoff-2 repeated every one of them.

| target | limit | result | run | commit |
|---|---|---|---|---|
| throughput | 1 record per cycle | 1.0 | bench `+test=workload`, signoff-1 | 8f0efc3 |
| latency, equal for every record | at most 9 cycles | 7 in every run | bench, signoff-1 | 8f0efc3 |
| mutants caught | 85% of 30, 70% of 20 in control | bars met, one survivor | signoff-1 | 8f0efc3 |
| RTL coverage | 90% of lines and branches | bars met | signoff-1 | 8f0efc3 |
| gate-level runs | every run on both netlists | 22 of 22 items on the final netlist | signoff-1 | 8f0efc3 |
| standard cells | about 50,000 (estimate), at most 150,000 | 16,562 in the synthesized netlist | signoff-1 | 8f0efc3 |
| starting utilization | 54% | 53.99% | signoff-1 | 8f0efc3 |
| placed setup WNS at SS | -62 ps or better | +148.0 ps on `clk` | place-5 | a290c5d |
| setup slack at SS, func | 0 ps or better | +134.6 ps | signoff-1 | 8f0efc3 |
| hold slack at FF, func and shift | 0 ps or better, 5 ps uncertainty | +3.0 ps | signoff-1 | 8f0efc3 |
| hold at the SRAM inputs at FF, 10 ps uncertainty (R7) | 0 ps or better | 0 endpoints short; the worst endpoint short with 10 ps is not at an SRAM | signoff-1, B0 preview | 8f0efc3 |
| register clock slew at TT | at most 60 ps | 54.2 ps | signoff-1 | 8f0efc3 |
| clock-net transition, every corner and mode | at most 100 ps | 79.4 ps at SS | signoff-1, `make checks` | 8f0efc3 |
| port register skew at SS | at most 62.5 ps | 18.9 ps | signoff-1 | 8f0efc3 |
| SRAM clock lead at SS | about 60 ps | 52.5 to 58.4 ps | signoff-1, `make checks` | 8f0efc3 |
| data-net transition | at most 250 ps | 193 ps at SS | signoff-1 | 8f0efc3 |
| routing, DRC and LVS | no violation | 0 | signoff-1 | 8f0efc3 |
| static IR drop | at most 2% per rail | 1.08% on VDD, 0.87% on VSS (SRAM power from the Liberty, an estimate) | signoff-1 | 8f0efc3 |
| power on the bench workload at TT | none | 89.7 mW (SRAM power from the Liberty, an estimate) | signoff-1 | 8f0efc3 |
| SLVT share | at most 25% of cells | 1.9% | signoff-1, `make checks` | 8f0efc3 |
| hold-buffer area | under 8% of cell area | 2.40% | signoff-1, `make checks` | 8f0efc3 |
| utilization, final | at most 70% | 62.29% | signoff-1, `make checks` | 8f0efc3 |
| B0 preview: data nets over 160 ps at SS | a report; B0 sets 160 ps | 22 of 20,208, worst 193 ps | signoff-1, `make checks` | 8f0efc3 |
| B0 preview: hold endpoints short of 10 ps of uncertainty | a report; B0 sets 10 ps | 1 at FF func (-2.0 ps), 0 at SS and in shift | signoff-1, `make checks` | 8f0efc3 |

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
