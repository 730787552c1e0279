# Incahuasi-KMR

Incahuasi-KMR is the qualifier-key matte refiner of an on-set live grading processor.
It takes 10-bit guide luma and the raw HSL key as two lock-step AXI4-Stream inputs, runs a 3x3 guided filter, a signed 3x3 shrink/grow, an edge-aware recursive blur along the line and a temporal blend with the previous frame's matte, and sends the 10-bit matte out, one pixel per cycle at 75 MHz.
It is one flat sky130hd block (level `kmr`, top module `kmr_top`) with ten 512x32 SRAMs holding two lines each of guide, key, gain, offset and shrink/grow input.

![Routed kmr block](runs/route.png)

The routed base `kmr` of release 1.3 with its spare pool, as drawn by run full-17 of dcc39fe.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the chip-level requirements in [doc/integration.rst](doc/integration.rst) and the review of the plan in [doc/design_review.rst](doc/design_review.rst).

## Status

The table's figures come from run full-17, one `make signoff` on a fresh clone of dcc39fe with an empty build folder and an empty home (`runs/full-17.rst`): sign-off where marked, the flow's final report otherwise.
Release 1.3 is not released, since `kmr_meco` is not signed off, so release 1.2 stays the released design.
Since dcc39fe the plan's spare pool has been redone (block plan, Spare cells): the blur loop's spares sit in clusters at the loop's own cells, the metal-only snap is a gate netlist of spare kinds (`eco/snap_spares.v`), and the routed stages' repairs keep delay cells out of wire buffering and work on the blur state registers with a margin.
This commit's flow has not had a release run. Its development runs (`runs/pool.rst`, flow's final reports, no sign-off) give the base pool-4 setup +0.518 ns, the blur loop +1.667 ns and the state registers +0.824 ns, and the metal-only revision on it (trial meco-16) setup +0.156 ns with no cell changed, but 68 pins over the slew limit.

| Target | Limit | Base `kmr` | Cell ECO `kmr_eco` | Metal-only ECO `kmr_meco` |
|---|---|---|---|---|
| Setup at ss, 75 MHz, every mode and corner | at least 0 | +0.391 ns (sign-off) | +0.195 ns (sign-off) | -2.268 ns (sign-off) |
| Hold at ff | at least 0 | +0.053 ns (sign-off) | +0.051 ns (sign-off) | +0.053 ns (sign-off) |
| Blur loop slack at ss | base at least +1.0 ns | +1.597 ns | +1.075 ns | -1.158 ns |
| Cells changed | `kmr_eco` at most 250 added or moved; `kmr_meco` none | 33,744 synthesized, plus a pool of 1,054 | 238 added or moved (sign-off) | 0 added, moved, resized or removed (sign-off); 533 nets rerouted |
| Clock network power | at most 11.3 mW | 8.57 mW of 111.19 mW (sign-off) | 8.48 mW of 111.01 mW (sign-off) | 8.57 mW of 111.24 mW (sign-off) |
| `clk` insertion and skew at ss | 3.5 ns and 0.40 ns | 3.084 to 3.859 ns, 0.775 ns (pending) | the base's tree less three leaves that served spare flops | the base's tree |
| Tree cells | at most 460 | 478 (pending) | 475 | 478 |
| Launch minus capture, three worst setup paths | at most +0.15 ns | +0.409, +0.388, +0.437 ns (pending) | +0.356, +0.357, +0.356 ns | +0.366, +0.366, +0.366 ns |
| Utilization | 46% | 45.82% with the pool, 45.72% without | 45.75% | 45.82% |
| IR drop, clock slew at tt | 3%, 150 ps | 8.67 mV, 136.6 ps (sign-off) | 8.65 mV, 136.6 ps (sign-off) | 8.67 mV, 136.6 ps (sign-off) |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS; `--release` PASS (30 checks) | SIGNOFF PASS; `--release` PASS (31 checks) | SIGNOFF OPEN (27 checks pass; slack, electrical and antenna open); `--release` FAIL on those three |

- `kmr` (base, with the first spare pool of run full-17): signed off. Every release 1.2 limit holds; the four tree targets stay pending as in release 1.2.
- `kmr_eco` (clip snap, new set of every mask): signed off. The ECO stage removes the pool first and sizes for setup on extracted parasitics; `make eco-repeat` passes.
- `kmr_meco` (clip snap in metal only): not signed off. No cell is added, moved, resized or removed, and frozen, equivalence, bench, scan shift, DRC and LVS pass, but in that run setup missed by 2.27 ns on the blur loop, and slew, capacitance and two antenna nets were over their limits. `make eco-metal-repeat` passed.

Previous releases:
- Release 1.2, run full-14 of ae29638: tree of levels, setup +0.158 ns, clock power 8.62 mW; both revisions signed off. The released design.
- Release 1.1, run full-13 of d23f740: release 1.0's base with the ECO stage reworked; both revisions signed off.
- Release 1.0, run full-11 of f764a77: the first signed-off base and clip-snap revision.

Closed:
- Specification, interface, integration notes and design review (R1 to R48), reference model, cases and bench.
- RTL with the blur loop and clock-gate reset proofs; scan chains with their shift simulation; the four-state check.
- The flow to GDS on the locked outline, the tree of levels, and the spare pool of the plan's second version, with the loop's clusters, held to the plan in CI (`make spare-check`, with its negative case).
- The loop snap's gate netlist of spare kinds, its generator and its proof in CI (`make snap-check`, with its negative case), and its timing estimate (`make snap-timing`).
- The cell ECO stage on the base with the pool, with `make eco-repeat`.
- The metal-only ECO stage (`make eco-metal`, `make eco-metal-repeat`, `make eco-metal-scan-sim`), which changes no cell, and the shift-mode timing models of each revision (`make views`).
- Release 1.3's `kmr` and `kmr_eco` from one `make signoff` of run full-17, with `--release`, `make eco-repeat`, `make eco-metal-repeat` and every hand-off view of the three revisions.

Open:
- Release 1.3 under the second pool plan: one `make signoff` on a fresh clone, with `--release`, the repeats and the views, has not been run.
- `kmr_meco`: in run full-17 (first pool) setup missed by 2.27 ns with 251 slew pins. Under the second plan the best trial (meco-16, development base pool-4) reads setup +0.156 ns on the flow's final report, not yet judged by sign-off, and keeps 68 pins over the slew limit at ss: the shadowed field's four nets (940 to 1,160 um from spare flops bound south of the shadow registers), a control base net from an o21ai_0, two base flops ahead of the new shadow flops in the scan chain, and loop base drivers that carry a tap pin (`signoff/pending`, `runs/pool.rst`).
- The snap costs the state registers 0.67 ns on pool-4 against a gain of 0.16 ns on the estimate, since the comparison trees spread over the loop's box by the supply of their kinds.
- Four tree targets (insertion, skew, tree cells and launch-to-capture) stay pending; pool-4's tree has 497 cells.
- Two equivalent surviving mutants (`runs/mutants.rst`); flat timing across a hierarchy does not apply to this flat block.

## Running it

The test command of every landing is

    make ci

It runs the model's self-test, the blur loop proofs of both revisions and the clock-gate reset proof, `signoff run signoff/kmr.toml --only lock,design,bench,coverage,mutants`, the clip-snap revision's lock, design and bench checks, the four-state check of the RTL, synthesis, floorplan and global placement with the floorplan and scan-target check (and its negative case), `signoff run --early` on the placed database, the flow on to the spare pool with the pool check (and its negative case), and the loop snap's gate netlist written again, compared with the committed file and proved against the revision's snap and clamp (and the proof failing on a copy with a swapped select).
`tb/run.sh` runs the bench alone, `make place` takes the design through detailed placement, `make signoff` rebuilds the three revisions to GDS and runs the sign-off of each with the project's own checks, `make eco` and `make eco-metal` build the cell and metal-only revisions on the base, `make eco-repeat` and `make eco-metal-repeat` check that a second stage gives the same revision, `make views` writes and reads back the hand-off views, `make eco-function` and `make eco-proof` check the clip-snap revision, and `python3 tests/cases/gen_cases.py` regenerates the bench cases from the reference model. `make snap-timing` times the loop snap's netlist alone at ss against the base arrival times of run full-17.

The project needs the machine's tools: Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, SymbiYosys, KLayout, Python 3 with Tk (for the spare mapping), the sky130A PDK with its SRAM macros, the OpenROAD flow scripts' sky130hd platform files (read in place from `$FLOW_HOME`) and the `signoff` command, which is the project's sign-off.
Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level bench and its run script |
| `model/` | the bit-exact reference model |
| `tests/cases/` | bench cases, generated by `gen_cases.py` from the model |
| `tests/` | model self-test, loop proof, floorplan check, scan shift and four-state simulations |
| `constraints/` | SDC by clock and interface, for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage; `flow/views/` the hand-off views |
| `eco/` | the clip-snap revision as patches to a copy of the base sources, its mapping to the spare kinds, and the loop snap's gate netlist of spare kinds with its generator |
| `signoff/` | sign-off configuration of the three levels, the locked limits and the pending list |
| `runs/` | run table, run records and pictures |
| `doc/` | specification, interface, integration notes, design review |
