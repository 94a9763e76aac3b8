# WHINCHAT-FBD

WHINCHAT-FBD is the fail-bitmap compression and diagnosis engine of the server SoC.
It takes one fail record per cycle from the memory BIST fabric on an AXI4-Stream without TREADY, looks each record up in three 4-way fail tables (row, column and cluster, one SRAM per way), merges it into an entry or allocates one, classifies the fault, and sends one 64-bit event for every record exactly 7 cycles later.
On command it drains the tables as events of their own.
The block is one flat level, `whinchat_fbd`, in ASAP7 at 800 MHz (SS, 0.63 V, 100 C) with twelve `fakeregfile_128x64` SRAMs.

![routed layout of A0 in run signoff-10: cell and SRAM outlines with the wires of M2 to M4](runs/signoff-10.png)

The block is delivered in two revisions.
A0 is closed on the base figures of the specification and B0 is A0 after a hold and transition ECO made on A0's routed database, signed off with 10 ps of hold uncertainty and 160 ps of data transition.
A 1 GHz speed grade, `whinchat_fbd_1ghz`, is built from its own RTL in `rtl/1ghz/` (stage K added, latency 8) through the same flow to GDS on A0's outline, pins and SRAM placement, and signed off on the database of its ECO stage.
A three-way derivative, `whinchat_fbd_w3`, is A0's RTL with three ways per table (nine SRAMs, 384 entries a table) on an outline of its own, on B0's guard band; it is not released (see *Three-way derivative*).

The RTL of every design changed at commit 1945a1d and again at commit e097c07: the register port takes no held `cfg_req` as a new request after its `cfg_ack`, through either reset, and the `rst_n` pin holds `m_axis_tvalid` low (see *Register port and event valid in reset*).
Every design was laid out again from e097c07 in run signoff-10, one clean `make signoff` in a fresh clone (the vectors of 0644df3, which change no layout input, were taken in before the first `signoff run`), and runs signoff-11 and signoff-12 continued it in the same clone, rebuilding B0's second ECO round, the derivative from its clock tree, and then adding B0's third ECO round.
A0 and the 1 GHz grade are signed off in signoff-10, the derivative in signoff-11 and B0 in signoff-12: `SIGNOFF PASS` for all four (A0's, the derivative's and B0's runs with `--record`, since a figure of the record had moved), with all of the project's own checks passing; the derivative's floorplan check still fails on start utilization (*Three-way derivative*).
Run signoff-13, one clean `make signoff` of commit 2362392 in a fresh clone (3 hours 12 minutes), built all four designs again with every final DEF byte for byte as before, gave `SIGNOFF PASS` for all four with the record compared, and passed the project's checks, the ECO check and the views checks of every design; it ended with status 2 only on the derivative's listed floorplan miss.
`make release` in the same clone gave `SIGNOFF PASS` at `--release` for A0, B0 and the grade.

The outline of A0 is frozen: the floorplan stage takes the core of 128.304 x 79.92 um that 54% starting utilization gave at RTL freeze.

## Targets and results

Figures are those of `signoff run` and of the project's own checks on each final database with extracted parasitics, from run signoff-10 for A0 and the grade, from signoff-11 for the derivative and from signoff-12 for B0 (commit e097c07 with the vectors of 0644df3, and the flow changes of signoff-11 and signoff-12), and the same again in the clean run signoff-13.
The grade's limits are those of B0 at a period of 1.0 ns, and the derivative's those of B0 at 1.25 ns.

| target | limit | A0 | B0 | 1 GHz grade | three-way derivative (not released) |
|---|---|---|---|---|---|
| throughput | 1 record per cycle | 1.0 (bench `+test=workload`) | 1.0 | 1.0 | 1.0 |
| latency, equal for every record | at most 9 cycles | 7 in every run | 7 in every run | 8 in every run | 7 in every run |
| mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 19 of 20 | 30 of 30, 20 of 20 |
| RTL coverage | 90% of lines and branches | 100% and 100% | the same | 100% and 100% | 100% and 100% |
| gate-level runs | every run on both netlists | 24 of 24 items (12 runs) | 24 of 24 items | 24 of 24 items | 24 of 24 items |
| standard cells | planned 17,000, ceiling 34,000, synthesized at most 51,000 | 16,254 synthesized, 19,362 placed | 19,709 placed | 17,450 synthesized, 21,021 placed | 14,788 synthesized (planned 15,000, ceiling 30,000), 18,198 placed |
| die area | 11,060 to 11,180 um² | 11,172.2 um² | 11,172.2 um² (frozen) | 11,172.2 um² (A0's outline) | 9,042.5 um² (119.61 x 75.6 um, frozen) |
| starting utilization | 54% | 53.81% (`make check-floorplan`) | as A0 | 55.03% (planned 55% in A0's outline) | **54.56%, over the check's 0.5% (`make w3-check-floorplan`), open** |
| setup slack at SS, func | 0 ps or better | +59.9 ps | +132.0 ps | +27.0 ps at 1.0 ns | +40.1 ps |
| hold slack at FF, func and shift | 0 ps or better | +1.0 ps at 5 ps uncertainty | +2.9 ps at 10 ps uncertainty | +8.0 ps at 10 ps uncertainty | +4.9 ps at 10 ps uncertainty |
| data-net transition, every corner and mode | 250 ps (A0), 160 ps (B0) | 245.7 ps at SS | 139.7 ps at SS | 136.8 ps at SS (limit 160 ps) | 146.2 ps at SS (limit 160 ps) |
| clock-net transition, every corner and mode | at most 100 ps | 97.1 ps at SS (`make checks`) | 90.1 ps at SS | 73.7 ps at SS | 65.2 ps at SS (`make w3-checks`) |
| register clock slew at TT | at most 60 ps | 35.1 ps | 35.4 ps | 35.3 ps | 50.2 ps |
| port register skew at SS | at most 62.5 ps | 14.0 ps | 13.1 ps | 14.5 ps (limit 50 ps) | 20.7 ps |
| SRAM clock lead at SS | about 60 ps | 42.9 to 57.4 ps (`make checks`) | 45.3 to 60.4 ps (tree frozen) | 63.7 to 74.5 ps (`make 1ghz-checks`) | 53.9 to 60.1 ps (`make w3-checks`) |
| routing, DRC and LVS | no violation | 0 | 0 | 0 | 0 |
| static IR drop | at most 2% per rail | 1.08% at 2.5 mW per SRAM (an estimate) | 1.08% | 1.34% at 3.125 mW per SRAM (an estimate) | 1.07% at 2.5 mW per SRAM (an estimate) |
| power on the bench workload at TT | none | 89.6 mW (an estimate, as above) | 89.7 mW | 113.1 mW (an estimate) | 68.8 mW (an estimate) |
| SLVT share | at most 25% of cells | 2.3% (`make checks`) | 2.2% | 1.7% | 2.3% |
| hold-buffer area | under 8% of cell area | 2.16% (`make checks`) | 2.16% | 3.06% | 2.54% |
| utilization, final | at most 70% | 62.08% (`make checks`) | 62.92% | 64.00% | 65.45% |
| ECO cells added | at most 3% of A0's instances | | 347 (249 in round 1, 96 in round 2, 2 in round 3; 1.79%) | 29 in its own ECO round | 23 in its own ECO round |
| ECO cells resized or moved | at most 5%, none by more than 2 um | | 0 (`make check-eco`) | 0 | 0 |
| clock tree and SRAMs | frozen | | unchanged (`make check-eco`) | kept in its ECO | kept in its ECO |
| equivalence to A0's final netlist | proved | | 6 of 6 items | to its own synthesized netlist: 6 of 6 items | to its own synthesized netlist: 6 of 6 items |
| lock | the project's limits equal the locked ones | passed | passed | passed | passed |

## Register port and event valid in reset

Three defects of the RTL, present in every design, were mended: two at commit 1945a1d, with the constraints that the second needs, and a third, which the first had opened, at commit e097c07.

- The register port took a `cfg_req` still held after `cfg_ack` through a `cfg_rst_n` reset as a new request, because the reset cleared `cfg_ack`, so the access was performed twice and its acknowledge went to the next access. A flip-flop `req_acked` of `fbd_cfg_port` now follows `cfg_ack` while `cfg_req` is held, has no reset, and keeps the port from accepting; it clears at the first edge that samples `cfg_req` low. The interface document's *Register port*, *Resets* and *Where requests meet* give the outcome.
- `m_axis_tvalid` stayed high with events in flight for two `clk` edges of a `rst_n` reset (three in the grade), because only the synchronized reset cleared its flip-flop. The port is now that flip-flop (`o_valid`) AND the `rst_n` pin. The functional crossing bound of the reset inputs times the path, 750 ps with the 500 ps output budget (500 ps in the grade); the routed path takes 165 ps from pin to port at SS in A0 (signoff-8). In shift the constraints hold `rst_n` at 1.
- The locked testbench's register master can keep `cfg_req` after `cfg_ack` through `cfg_rst_n` (bit 53 of an access line). The reference model follows both mends, and the runs `rst_cfg` and `rst_clk` of all three vector sets gained the sequences that fail on the RTL before the mend and pass after it: nine accesses held 7 to 12 cycles through a minimum-length `cfg_rst_n` at each phase, and `rst_n` falling at ten points of a stream of one record a cycle (`tests/cases/README.rst`). They are extensions of existing runs because the sign-off's design check allows twelve runs.
- After 1945a1d the port could still take a request twice. `req_acked` is loaded from `cfg_ack` only at the edge after `cfg_ack` rises, so at that edge only the crossed acknowledge kept the port from accepting. A `rst_n` reset that cleared the `clk` acknowledge after the first synchronizer flip-flop had sampled it let the crossed acknowledge fall by then, and a `cfg_req` that the master still held there was accepted again: a read was performed a second time and its acknowledge and data went to the master's next access. At commit e097c07 `cfg_ack` itself also keeps the port from accepting. The interface document's *Resets* states the case. No constraint changed.
- The run `rst_clk` of all three vector sets gained the sequence that fails before e097c07 and passes after it (commit 0644df3): at each of the five `cfg_clk` phases, `rst_n` falling at every `clk` edge between the two synchronizer samples of a performed access (27 positions at 1,250 ps, 32 at 1,000 ps), with a THRESH read or an AGGRESSOR write, `rst_n` at its minimum length and longer, `cfg_req` held 1 to 4 cycles after `cfg_ack`, and then reads of ID and THRESH or a write and reads of THRESH and AGGRESSOR. On the RTL of fc909a9 `rst_clk` fails in all three benches (A0's first mismatch: `cfg_rdata` expected 0x46424401, the ID, got 0x20081010, THRESH's reset value); on the present RTL every bench passes 16 of 16 runs.
- Every ECO round now routes every data net again and keeps only the clock wires (`ECO_REROUTE_ALL`, `doc/eco.rst`), because with A0's wires kept the router stopped with DRT-1231, in B0's first round on the new A0 (signoff-8) and in the grade's round (signoff-9). The ECO's load split also halves loads that all fit in one group, which B0's net `_04921_` needed (signoff-9). No ECO or metal-change script became unused after either RTL change, since every design was laid out again from synthesis (signoff-8 and signoff-10), and B0 is still made by the ECO script on A0.
- Routing every data net again moves nets that a round leaves alone: by up to 33 ps in B0's second round of signoff-10 and by up to 63 ps in signoff-11. The second round's target is 130 ps (150 ps before). The ECO stage runs the router again after a DRT-1231 stop with the wires of the named pin's net taken off, and fails when the router leaves any violation (signoff-11).
- B0 therefore has a third round, which keeps every wire but those of the nets that it changes and takes what the second round's routing left over 150 ps. In signoff-12 it buffered `_09763_` (an `AND5x2` driving one load 67 um away, which the second round's routing had raised from 103.8 to 167.3 ps) and added one hold buffer; its router started from 197 violations and ended with none. `signoff run --record` then gave `SIGNOFF PASS` (30 checks), with setup +132.0 ps at SS, hold +2.9 ps at FF and a worst data net of 139.7 ps, and the project's checks, the ECO check and the floorplan check passed.
- A second round that kept round 1's wires and routed the 434 nets that its changes touched stopped with DRT-1231 on a scan enable pin and, once that net was routed again too, ended with 271 router violations (signoff-11). Why it did not converge while the third round did was not found.

## 1 GHz speed grade

The grade `whinchat_fbd_1ghz` is the same block with `clk` at 1.0 ns, built from its own RTL through the same stages to GDS on A0's outline, pins, SRAM placement and power grid, and signed off with its own configuration and locked limits.
It was released with A0 and B0 in release 1.3 (signoff-7) and laid out again from the mended RTL in signoff-8.

- RTL: the six units that change are copies in `rtl/1ghz/` listed by `design_1ghz.json` beside the unchanged units of `rtl/`. Stage K between I1 and X holds the keys, the hashed sets and the count of twelve 12-bit ingress groups, so the latency is 8 cycles; drain slots and the seed switch act at K; the hit on the way forwarded from M comes from the registered key flag, and the hit is the last select of the merge; counters count in two 16-bit halves; each unit takes its reset from a register of its own, which moves every `rst_n` time one edge later; the fail stream's port flip-flops are on the free clock (bench-3, 1ghz-trial-2). The visible differences are in the interface document's section *1 GHz speed grade* and the integration notes.
- Verification: the reference model's grade option writes `tests/cases/1000ps` with the cases of review rows G1, G4, G5 and G6, and the grade's bench, gating testbench, mutants and coverage run in CI beside A0's (bench-3).
- Layout: placement with 50 ps of setup margin (1ghz-trial-2), the clock tree (1ghz-cts-1), routing without overflow or DRC (1ghz-route-1), and one round of the ECO script, which swapped the threshold voltage of 16 cells for the last 1.7 ps of setup and buffered 11 nets that routing took over 140 ps (1ghz-signoff-1).
- Sign-off in signoff-8: the ECO round buffered 12 nets with 22 buffers and added 3 hold buffers; `signoff run` passed every check but the record, whose exception count had moved, and again with `--record` gave `SIGNOFF PASS` (28 checks).
- Sign-off in signoff-9: the ECO round was made again with the present load split and every data net routed again; it buffered 12 nets with 24 buffers and added 3 hold buffers. `signoff run --record` gave `SIGNOFF PASS` (28 checks), and the project's checks, the floorplan check with A0's die box, the flow's IR drop (1.66% on VDD at 3.125 mW per SRAM), the exception report and the views check passed. Setup is +17.0 ps at SS and hold +4.1 ps at FF.

## Three-way derivative

The derivative `whinchat_fbd_w3` is A0 with `WAYS` = 3: the same function, ports, clocks, modes, pin sides, pipeline and latency of 7 cycles, with 384 entries in each table, nine SRAMs, and an ID register that reads 0x46424403.
It is built from A0's RTL through the same stages to GDS on an outline of its own, with the grade's closing sequence, and signed off on B0's guard band with its own configuration and locked limits (`signoff/whinchat_fbd_w3.toml`).
It is not released: its die area joins its locked limits first, and its floorplan check fails on its start utilization (below).

- RTL: `rtl/w3/whinchat_fbd.v` (A0's top with `WAYS` = 3 as its default) and `rtl/w3/fbd_regs.v` (the ID value), listed by `design_w3.json` beside A0's unchanged units; A0's and the grade's synthesized netlists were made again and equal signoff-7's apart from the checkout path. The visible differences are in the interface document's section *Three-way derivative*.
- Verification: the reference model takes the way count (`model/gen_cases.py --ways 3`) and writes `tests/cases/w3`, with a full three-way set overflowing on a new key, drains of ways 0 to 2, and the ID read. All twelve runs pass on the derivative's RTL and its netlists, mutants 30 of 30 and 20 of 20, coverage 100%, and the bench, mutants and coverage run in CI beside A0's and the grade's. CI also places the derivative beside A0 and runs its floorplan and outline checks and `signoff run --early` on it.
- Layout: outline derived from the first synthesis (14,316 cells) and frozen at a core of 115.29 x 71.28 um; A0's table columns with ways 0 and 1 facing at the north edge and way 2 under one of them (w3-trial-1); the clock tree (w3-cts-1); routing without overflow or DRC (w3-route-1); one round of the ECO script, which buffered the 8 nets over 140 ps with 12 buffers (w3-signoff-1).
- Sign-off: on the RTL before the mend, `SIGNOFF PASS` with 28 checks passed on the ECO round's database (w3-signoff-1). On the mended RTL, laid out again in signoff-8, `signoff run` failed the electrical and clocks checks on the clock tree: the registers behind the row table's stage C gate lie on both sides of the stacked SRAM columns, and the moved leaf buffers left one net reaching across the core (172.4 ps at a leaf input). The clock-tree stage now gives such branch nets a level of buffers (w3-cts-3), and in signoff-9 the derivative, rebuilt from its clock tree, gave `SIGNOFF PASS` with 28 checks: setup +22.2 ps at SS, hold +2.9 ps at FF, worst clock pin 93.4 ps at SS and register clock slew 46.7 ps at TT. Its ECO round buffered 2 nets with 3 buffers. The project's checks, the outline check, the IR drop (1.32% in the flow), the exception report and the views check passed.
- Sign-off of the present RTL: laid out again in signoff-10, one clock net of 20 leaf buffers over 27 x 18 um reached 146.9 ps at SS, under the 60 um at which the branch level split a net. In signoff-11 the derivative was rebuilt from its clock tree with the branch level at 40 um (73 buffers on 28 nets), and then with a trunk buffer for each table on the SRAM branch, whose one root net to three table buffers 56 um above it had reached 121.4 ps. `signoff run --record` gave `SIGNOFF PASS` with 28 checks: setup +40.1 ps at SS, hold +4.9 ps at FF, worst clock pin 65.2 ps at SS. Its ECO round buffered 11 nets with 23 buffers, and the project's checks, the outline check, the IR drop, the exception report and the views check passed.

Open for the derivative:

- Synthesis of the present RTL gives 14,797 cells (signoff-10) against the 14,316 from which the frozen outline was derived, so the start utilization is 54.56% and the floorplan check's 54.0% +/- 0.5% fails, and `make w3-signoff` ends with status 1. The RTL change adds one flip-flop and four gates to what ABC maps; the order of the cells alone moves ABC's result by about 3%, and 14,316 was a low result (synth-3). The outline is kept as the derivative's footprint, and the miss stands in `signoff/pending`. CI's placement of the derivative passes that check only as the miss listed there (`scripts/listed_miss.py`, which fails on any other failed item, a missing row or a missing verdict).
- Its die area (9,042.5 um²) is not yet one of its locked limits, and `make release` does not cover it.

## Release 1.3

Release 1.3 adds the 1 GHz speed grade `whinchat_fbd_1ghz` to A0 and B0 and releases the three as `make signoff` builds them from commit de6a524 (signoff-7).
It changes no file of `rtl/` and nothing that the A0 and B0 layouts are built from, except that every session of the make files now holds its thread count in the pool.

- The grade: its RTL in `rtl/1ghz/`, its vectors and tests (bench-3), its placement and clock-tree trials (1ghz-trial-2, 1ghz-cts-1), routing (1ghz-route-1), its ECO round and sign-off (1ghz-signoff-1); see *1 GHz speed grade* above and its column of the targets table.
- `make signoff` builds the grade's whole chain (`make 1ghz-signoff`) beside A0's and B0's, and `make release` runs `signoff run --release` on all three side by side. Every flow, check, view and sign-off session takes its pinned thread count from a pool of the machine's cores (`scripts/thread_pool.py`), so the chains together never hold more threads than there are cores. The grade's stages run at 3 threads, so that one fits beside a detailed routing at 12; synthesis, placement, clock tree, global routing and the final stage gave byte-identical databases at 3 and at 4 threads.
- `make 1ghz-timing-groups` reports the worst setup and hold path of each group of the grade's plan.

What was run for it: the grade's bench, mutants and coverage in CI on every landing, then `make signoff` from a clean clone of commit de6a524 with the lock compared (signoff-7, 3 hours 47 minutes) and `make release` in the same clone (13 minutes, the three side by side).
The commits after de6a524 add the timing-group report and change documents only.
All three gave `SIGNOFF PASS` in signoff-7 and again at `--release`.
`strmcmp` of KLayout found no difference between A0's and B0's `final.gds` and signoff-6's, and the final netlists that `signoff run` wrote are byte for byte signoff-6's; every sign-off figure of A0 and B0 but the RTL simulation time is the same.
The grade repeated 1ghz-signoff-1: the same `final.gds` by `strmcmp`, the same final netlists, the same figures (the record passed), and the same views.
Mutant 90 still survives A0's and B0's main bench at a release, and mutants 90 and 100 the grade's (see below).

Open and known weak:

- The grade's setup slack at SS is +3.4 ps after its ECO, on the tag compare from X to M; every other group of its plan keeps 40 ps or more (signoff-7).
- Mutant 100 of the grade's draw (the row SRAMs' read enable held at 1) survives every bench, because it changes no port output.
- ABC maps the grade's 20-bit tag compares as chains of OR gates (about 360 ps), because it times every SRAM output from 0 ps; the path from X to M is the grade's worst after routing.
- The gating testbench judges from one edge before the bench's first judged edge, which holds for the grade only because its reset copies move both edges by one.
- Mutant 90 (the stage C clock-gate enable of `u_row_table` stuck at 1) changes nothing at the ports, so the main bench can't catch it, and it survives at a release (19 of 20 control mutants caught in A0 and B0, 18 of 20 with mutant 100 in the grade). The gating testbench catches it, but it binds a probe to the clock-gate cells, and a bench that counts at a release may not reach inside the design: with the probe in the main bench the design check of `signoff run` fails (bench-1). The gated clocks are therefore compared on the RTL only, and neither at a release nor on the netlists, where the gate-level runs write every cell out as logic.
- The bench has no delays, so a `cfg_clk` phase matters only by the `clk` interval that its edges fall in. The five fixed phases give the same outcome as any other phase in the same interval, and the `drift` run visits the phases on a 2 ps grid.
- Hold at FF is thin in both revisions: +3.0 ps in A0 and +3.1 ps in B0, each with its own uncertainty.
- B0's worst data net, `u_index.slot_enable` at 157.6 ps (SS), is 2.4 ps under the limit. Its only load is the enable of a frozen clock gate, so the ECO leaves it alone.
- SRAM timing rests on a typical-only view with a 10% derate, and SRAM power and IR drop on the Liberty and the specification's 2.5 mW (3.125 mW in the grade): both are estimates.
- The own B0 preview and clock checks use a plain OpenSTA session, which in shift mode leaves the registers behind clock gates untimed; sign-off times them. The view constraints of shift hold the flip-flops' scan enable at 1 in place of the port for this reason.
- The ECO's detailed routing visits the whole block in every pass, so a round takes 25 to 45 minutes however small it is.
- The endpoint counts under the timing exceptions were measured at SS only.
- The thread pool counts a `signoff run` by its `-j`; in signoff-7 the one-minute load average reached 16.2 once on the 15 cores, while B0's second ECO round and the grade's sign-off ran together.
- A detailed routing or ECO round at 12 threads leaves 3 slots of the pool, so in `make signoff` the two routings and the three ECO rounds run one after the other.
- The grade's ECO stage also writes `a0_final.v` into its folder, which nothing reads.

## Release 1.2

Release 1.2 held both revisions as `make signoff` built them from commit e6371d4, and prepared the 1 GHz speed grade.
It changed no RTL and nothing that the A0 and B0 layouts are built from.

- The testbench runs at any `clk` period. It drives `clk` at the period in the header of its vectors, fails a run whose `+period_ns` is more than 1% away from it or missing, and takes the vector set from `+vectors=DIR` (`tests/cases` by default, so the A0 and B0 runs are unchanged). The gating testbench takes its gate list from `gates.txt` in the set. The reference model and generator take the `clk` period and the latency (`model/gen_cases.py --clk-ps --latency --out`), and `make vectors` writes A0's set and a 1,000 ps set in `tests/cases/1000ps`, with `cfg_clk` at ten `clk` periods and the `drift` run walking through the whole 1,000 ps (bench-2). A0's 72 vector files are byte for byte those of release 1.1.
- The grade has its configuration: the locked limits, `signoff/whinchat_fbd_1ghz.toml` with `design_1ghz.json`, the constraints `constraints/whinchat_fbd_1ghz_func.sdc` and `_shift.sdc` at 1.0 ns, and `make 1ghz-*` targets that build into `build/1ghz/` (`make bench-1ghz` for its bench). CI runs `signoff run --only lock,design,bench` on it beside A0's, and all twelve runs of the 1,000 ps set pass on the present RTL.
- The grade's placement trial and its plan, reviewed: `runs/1ghz-trial-1.rst`, *1 GHz speed grade* in `doc/plan.rst` with *Budgets at 1.0 ns*, and rows G1 to G9 of `doc/design_review.rst`.

What was run for it: the bench, mutant and vector checks on the RTL (bench-2), the placement trial (1ghz-trial-1), then `make signoff` from a clean clone of commit e6371d4 with the lock compared (signoff-6), `make release` in the same clone, and CI on every landing.
The two commits after e6371d4 change only documents and a comment of the grade's make targets.
Both revisions gave `SIGNOFF PASS` in signoff-6 and again at `--release`. `strmcmp` of KLayout found no difference between their `final.gds` and signoff-5's, the final netlists that `signoff run` wrote are byte for byte signoff-5's, and every sign-off figure but the RTL simulation time is the same: setup +134.6 and +139.5 ps at SS, hold +3.0 and +3.1 ps at FF, 198 cells added by the ECO.
Mutant 90 still survived the main bench at a release.

## Release 1.1

Release 1.1 held both revisions as `make signoff` built them from commit c170e13 (signoff-5), with the `drift` run, the `cfg_clk` period taken from the vectors and the gating testbench over all twelve runs; its GDS and netlists equalled release 1.0's (`runs/signoff-5.rst`).

## Release 1.0

Release 1.0 held both revisions as `make signoff` built them from commit b3f6a09, signed off from the one clean run signoff-4 with `make release` passed in the same clone (`runs/signoff-4.rst`).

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
| `make checks` | the project's own checks (scan shift, four-state reset, clock-net transition, skew, SLVT share, hold-buffer area, utilization, B0 preview) on A0, or on B0 with `CHECKS_DB=build/eco/final.odb CHECKS_REVISION=b0` |
| `make eco` | B0: the hold and transition ECO on A0's routed database, into `build/eco/` |
| `make check-eco` | the ECO's moves, frozen cells and budget against A0 |
| `make signoff` | A0 and B0 to GDS, then `signoff run` on both, the project's own checks, the floorplan check and the ECO check, and the hand-off views of both; beside them `make 1ghz-signoff` and `make w3-signoff`, the whole chains of the 1 GHz grade and the three-way derivative |
| `make release` | `signoff run --release` on A0, B0 and the 1 GHz grade, once `make signoff` has built them |
| `make views` | hand-off views of A0 and B0 in `build/views/a0/` and `build/views/b0/`: GDS, abstract LEF, netlist, SPEF, stand-alone constraints of both modes, and a Liberty timing model for SS, TT and FF, each corner written in an OpenROAD session of its own; then `make views-check` reads them in OpenSTA against the sign-off slacks |
| `make exceptions-report` | the endpoints under each timing exception, by group |
| `make bench-1ghz` | the 1 GHz grade's testbench runs on the grade's RTL with the 1,000 ps vector set |
| `make 1ghz-place`, `make 1ghz-early` | the grade's placement into `build/1ghz/` and `signoff run --early` on it (also `1ghz-synth`, `1ghz-layout-image`) |
| `make 1ghz-route`, `make 1ghz-eco` | the grade's clock tree, routing and GDS, then its ECO round, whose database is the one signed off |
| `make 1ghz-signoff` | the grade to its ECO, then `signoff run` on it, `1ghz-checks`, `1ghz-check-floorplan`, `1ghz-ir-drop`, `1ghz-exceptions-report`, and its hand-off views in `build/views/1ghz/` with `1ghz-views-check` |
| `make 1ghz-timing-groups` | the worst setup path at SS and hold path at FF of each timing group of the grade's plan, on its final database with extracted parasitics, a report and not one of the checks |
| `make bench-w3` | the three-way derivative's testbench runs on its RTL with the `tests/cases/w3` vector set |
| `make w3-place`, `make w3-early`, `make w3-check-floorplan` | the derivative's placement into `build/w3/`, `signoff run --early` on it, and its floorplan and outline checks (also `w3-synth`, `w3-layout-image`, `w3-congestion-image`) |
| `make w3-route`, `make w3-eco` | the derivative's clock tree, routing and GDS, then its ECO round, whose database is the one signed off |
| `make w3-signoff` | the derivative to its ECO, then `signoff run` on it, `w3-checks`, `w3-check-floorplan`, `w3-ir-drop`, `w3-exceptions-report`, and its hand-off views in `build/views/w3/` with `w3-views-check` |
| `make w3-timing-groups` | the worst setup path at SS and hold path at FF of each timing group, on the derivative's final database or on the one named by `W3_CHECK_DB` |
| `make ci` | everything that CI runs |

The test command is `make ci`, which `.ci/run` calls.
Build results go to `build/`, which may be a link to a cache folder.

Every stage runs at a pinned thread count, since the placer and the router are only known to repeat their results exactly at a fixed count: 4 threads for A0's and B0's stages and 7 for detailed routing and the ECO, 3 for the grade's and the derivative's stages and 7 for their detailed routing and ECO, 3 or 8 for `signoff run`. At 7 threads two routing sessions fit side by side in the pool. (The ECO's detailed routing of B0 gave the same violation counts at 7 and at 12 threads in signoff-8.)
Each OpenROAD, KLayout, checking or `signoff run` session takes its thread count from a pool of the machine's cores (`scripts/thread_pool.py`, a set of lock files under `build/threads/`) and gives it back when it ends, in the order in which the sessions asked, so that `make signoff` runs the grade's and the derivative's chains beside A0's and B0's without using more threads than there are cores.
The pool counts the thread count that each session is given; `signoff run -j N` is counted as N.

## Documents

- `doc/plan.rst`: the implementation plan, with floorplan, clocking, budgets, power grid and size
- `doc/interface.rst`: ports, events, registers and edge timing
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/eco.rst`: the B0 ECO, its rounds, and its figures against the limits
- `doc/integration.rst`: what the chip provides and gets, and the hand-off views of both revisions
- `runs/README.rst`: the table of runs
- `tests/cases/README.rst`: the testbench runs
