# Incahuasi-KMR

Incahuasi-KMR is the qualifier-key matte refiner of an on-set live grading processor.
It takes 10-bit guide luma and the raw HSL key as two lock-step AXI4-Stream inputs, runs a 3x3 guided filter, a signed 3x3 shrink/grow, an edge-aware recursive blur along the line and a temporal blend with the previous frame's matte, and sends the 10-bit matte out, one pixel per cycle at 75 MHz.
It is one flat sky130hd block (level `kmr`, top module `kmr_top`) with ten 512x32 SRAMs holding two lines each of guide, key, gain, offset and shrink/grow input.

![Routed kmr block](runs/route.png)

The routed base `kmr` with the second spare pool, as drawn by run full-18 of 73afbb7.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the chip-level requirements in [doc/integration.rst](doc/integration.rst) and the review of the plan in [doc/design_review.rst](doc/design_review.rst).

## Status

The table's first three columns come from run full-18, one `make signoff` on a fresh clone of 73afbb7 with an empty build folder and an empty home (`runs/full-18.rst`): sign-off where marked, the flow's final report otherwise.
Its base and cell revision are those of this commit too: their inputs have not changed since 73afbb7.
This commit's metal-only stage (`flow/eco_metal.tcl`) is newer than full-18's and has had no release run; its column is trial meco-22, the stage run on full-18's base (the same database byte for byte), with a development sign-off (`runs/pool.rst`).
Release 1.3 is not released, since no release run has signed off `kmr_meco`, so release 1.2 stays the released design.

| Target | Limit | Base `kmr` (full-18) | Cell ECO `kmr_eco` (full-18) | Metal-only `kmr_meco` (full-18, stage of 73afbb7) | Metal-only `kmr_meco` (meco-22, this commit's stage) |
|---|---|---|---|---|---|
| Setup at ss, 75 MHz, every mode and corner | at least 0 | +0.518 ns (sign-off) | +0.297 ns (sign-off) | +0.156 ns (sign-off) | +0.517 ns (development sign-off) |
| Hold at ff | at least 0 | +0.051 ns (sign-off) | +0.051 ns (sign-off) | +0.051 ns (sign-off) | +0.051 ns (development sign-off) |
| Blur loop slack at ss | base at least +1.0 ns; state registers 0.3 ns | +1.667 ns; +0.824 ns | +1.049 ns; +0.297 ns | +0.956 ns; +0.156 ns | +1.558 ns; +0.834 ns |
| Cells changed | `kmr_eco` at most 250 added or moved; `kmr_meco` none | 33,744 synthesized, plus a pool of 1,062 | 231 added or moved (sign-off) | 0 (sign-off); 453 nets rerouted | 0 (development sign-off); 439 nets rerouted |
| Slew, capacitance, antennas at ss | none over | none (sign-off) | none (sign-off) | 68 slew pins (sign-off) | none (development sign-off) |
| Clock network power | at most 11.3 mW | 8.82 mW of 111.46 mW (sign-off) | 8.71 mW of 111.28 mW (sign-off) | 8.82 mW of 111.51 mW (sign-off) | 8.82 mW of 111.50 mW (development sign-off) |
| `clk` insertion and skew at ss | 3.5 ns and 0.40 ns | 3.145 to 3.904 ns, 0.759 ns (pending) | the base's tree less its spare flops' leaves | the base's tree | the base's tree |
| Tree cells | at most 460 | 497 (pending) | 490 | 497 | 497 |
| Launch minus capture, three worst setup paths | at most +0.15 ns | +0.529, +0.542, +0.542 ns (pending) | +0.363, +0.363, +0.364 ns | +0.346, +0.346, +0.346 ns | +0.529, +0.543, +0.542 ns (the base's paths) |
| Utilization | 46% | 45.85% with the pool, 45.73% without | 45.76% | 45.85% | 45.85% |
| IR drop, clock slew at tt | 3%, 150 ps | 8.68 mV, 136.6 ps (sign-off) | 8.67 mV, 136.6 ps (sign-off) | 8.69 mV, 136.6 ps (sign-off) | 8.69 mV, 136.6 ps (development sign-off) |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (29 checks); `--release` PASS (30 checks) | SIGNOFF PASS (30 checks); `--release` PASS (31 checks) | SIGNOFF FAIL (28 checks pass; `slack` fails on a pending row under which nothing fails, `electrical` open) | development sign-off: 30 checks pass, `record` fails against the recorded figures of the tree it ran from (full-17's); no release run |

- `kmr` (base, second spare pool): signed off in full-18. With the loop clusters it keeps the plan's limits: loop +1.667 ns against 1.0 ns, state registers +0.824 ns against the metal-only reserve of 0.3 ns. The four tree targets stay pending with full-18's figures.
- `kmr_eco` (clip snap, new set of every mask): signed off in full-18, 231 cells added or moved. `make eco-repeat` passed on full-18's build.
- `kmr_meco` (clip snap in metal only): not signed off by a release run. In full-18 (the stage of 73afbb7) setup holds at +0.156 ns and no cell changes, but 68 pins break the slew limit at ss. This commit's stage changes where the new flops and the gates of the shadowed field bind, how new pins join buffer trees, and how slew is mended (`runs/pool.rst`); on full-18's base it gives setup +0.517 ns, hold +0.051 ns, no pin over the slew, capacitance or antenna limits and no cell changed: its development sign-off passes every check but `record`, which compares with earlier recorded figures (full-17's, in the tree it ran from).

Previous releases:
- Release 1.2, run full-14 of ae29638: tree of levels, setup +0.158 ns, clock power 8.62 mW; both revisions signed off. The released design.
- Release 1.1, run full-13 of d23f740: release 1.0's base with the ECO stage reworked; both revisions signed off.
- Release 1.0, run full-11 of f764a77: the first signed-off base and clip-snap revision.

Closed:
- Specification, interface, integration notes and design review (R1 to R48), reference model, cases and bench.
- RTL with the blur loop and clock-gate reset proofs; scan chains with their shift simulation; the four-state check.
- The flow to GDS on the locked outline, the tree of levels, and the spare pool of the plan's second version, with the loop's clusters, held to the plan in CI (`make spare-check`, with its negative case).
- The loop snap's gate netlist of spare kinds, its generator and its proof in CI (`make snap-check`, with its negative case), and its timing estimate (`make snap-timing`).
- The cell ECO stage on the base with the pool, with `make eco-repeat` (passed on full-18's build).
- The metal-only ECO stage (`make eco-metal`, `make eco-metal-repeat`, `make eco-metal-scan-sim`), which changes no cell, and the shift-mode timing models of each revision (`make views`), last run in full-17.
- Release 1.3's `kmr` and `kmr_eco` of the second pool plan from one `make signoff` of run full-18, with `--release` and `make eco-repeat`.

Open:
- Release 1.3: one `make signoff` on a fresh clone of this commit, with `--release` on every level, `make eco-repeat`, `make eco-metal-repeat` and `make views`, has not been run; full-18 ran the metal-only stage of 73afbb7, and its make run ended with status 2 after the kernel stopped its `kmr_meco` sign-off for lack of memory (run again alone; `runs/full-18.rst`).
- `kmr_meco` with this commit's stage: its development sign-off on full-18's base passes 30 checks and fails only `record` against earlier recorded figures; a release run (with `--record`, `--release`, `make eco-metal-repeat` and `make views`) is still needed to sign it off. The scan shift simulation passed on meco-22 (`make eco-metal-scan-sim`).
- The snap costs the state registers 0.67 ns on full-18's base with the stage of 73afbb7 and none with this commit's (+0.824 ns in the base, +0.834 ns in meco-22).
- Four tree targets (insertion, skew, tree cells and launch-to-capture) stay pending; full-18's tree has 497 cells.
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
