# Incahuasi-KMR

Incahuasi-KMR is the qualifier-key matte refiner of an on-set live grading processor.
It takes 10-bit guide luma and the raw HSL key as two lock-step AXI4-Stream inputs, runs a 3x3 guided filter, a signed 3x3 shrink/grow, an edge-aware recursive blur along the line and a temporal blend with the previous frame's matte, and sends the 10-bit matte out, one pixel per cycle at 75 MHz.
It is one flat sky130hd block (level `kmr`, top module `kmr_top`) with ten 512x32 SRAMs holding two lines each of guide, key, gain, offset and shrink/grow input.

![Routed kmr block](runs/route.png)

The routed base `kmr` of the repaired RTL, as drawn by run full-19 of 212c5ad.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the chip-level requirements in [doc/integration.rst](doc/integration.rst) and the review of the plan in [doc/design_review.rst](doc/design_review.rst).

## Status

The figures below come from run full-19, one `make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--record` on a fresh clone of 212c5ad with an empty build folder and an empty home (`runs/full-19.rst`): sign-off where marked, the flow's final report otherwise.
212c5ad holds three RTL repairs: an abandoned frame no longer sends matte after two or more later frame starts, a blended start cut off within three cycles no longer loads the stale count, and TUSER and TLAST set `KEY_MISMATCH` only while TVALID is high.
The make run stopped at the pool check (`make spare-check`: one loop cluster spread 42.9 um against the plan's 40 um), and the rest of its recipe was run by hand on the same build.
On that layout the base and the cell revision fail sign-off on the clock slew at tt (157.7 and 153.8 ps against 150 ps, on the pins of one free registers' leaf), and on nothing else but the cell revision's comparison with recorded figures.
This commit mends both in the flow: the loop clusters start closer together (`flow/spares.tcl`), and the free registers' leaves take 250 um like the gated ones (`flow/cts_levels.tcl`).
Development run pool-5 lays the base out again from full-19's scan database with both changes: the pool check passes, the tree has 320 leaves against 298, and its final report reads setup +0.503 ns at ss, hold +0.052 ns at ff, loop +1.998 ns, state registers +0.952 ns, 530 tree cells and 1.097 ns of `clk` skew; sign-off's `clocks` group on it still fails, on 2 pins at 153.97 ps at tt and on one port register 0.5008 ns from the mean arrival (limit 0.5 ns), so the tree needs a further change (`runs/full-19.rst`).
No release run has signed off this commit, so release 1.2 stays the released design.

| Target | Limit | Base `kmr` (full-19) | Cell ECO `kmr_eco` (full-19) | Metal-only `kmr_meco` (full-19) |
|---|---|---|---|---|
| Setup at ss, 75 MHz, every mode and corner | at least 0 | +0.586 ns (sign-off) | +0.184 ns (sign-off) | -1.116 ns after the second routed mending round (stage log; the stage had not ended) |
| Hold at ff | at least 0 | +0.049 ns (sign-off) | +0.046 ns (sign-off) | +0.049 ns (stage log) |
| Blur loop slack at ss | base at least +1.0 ns; state registers 0.3 ns | +1.623 ns; +0.769 ns | +1.132 ns; +0.184 ns | not read: the stage had not ended |
| Size | about 37,000 cells planned (sign-off allows 1.5 times) | 33,916 synthesized (sign-off `size` passes; below the plan with `RECIP_ENTRIES` at its largest), plus a pool of 1,091 | 34,103 synthesized with the snap (sign-off `size` passes) | the base's cells |
| Cells changed | `kmr_eco` at most 250 added or moved; `kmr_meco` none | - | 240 added or moved (sign-off `goals` passes) | 0 by the stage's binding (220 spares bound); not counted by sign-off |
| Slew, capacitance, antennas at ss | none over | none (sign-off) | none (sign-off) | not read |
| Clock network power | at most 11.3 mW | 8.85 mW of 111.30 mW (sign-off) | 8.77 mW of 111.14 mW (sign-off) | not read |
| `clk` insertion and skew at ss | 3.5 ns and 0.40 ns | 3.119 to 4.072 ns, 0.953 ns (pending) | 3.119 to 4.069 ns, 0.950 ns | the base's tree |
| Tree cells | at most 460 | 507 (pending) | 502 | 507 |
| Launch minus capture, three worst setup paths | at most +0.15 ns | +0.358, +0.365, +0.332 ns (pending) | +0.291, +0.291, +0.291 ns | not read |
| Utilization | 46% | 45.81% with the pool, 45.69% without | 45.72% | the base's 45.81% |
| IR drop, clock slew at tt | 3%, 150 ps | 8.68 mV, 157.7 ps (sign-off: slew over the limit) | 8.67 mV, 153.8 ps (sign-off: slew over the limit) | not read |
| Skew between the `clk` and `ctl_clk` pins that the block tolerates | stated in the integration notes | `ctl_clk` up to 0.069 ns later, 0.356 ns earlier | 0.069 ns later, 0.350 ns earlier | not read |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL (28 checks pass; `clocks` fails on the clock slew at tt) | SIGNOFF FAIL (29 checks pass; `clocks` fails on the clock slew at tt, and `record` since this sign-off ran without `--record` and compared with full-18's 231 cells) | not signed off: the metal-only stage was still mending when this commit was made |

Previous releases:
- Release 1.2, run full-14 of ae29638: tree of levels, setup +0.158 ns, clock power 8.62 mW; both revisions signed off. The released design.
- Release 1.1, run full-13 of d23f740: release 1.0's base with the ECO stage reworked; both revisions signed off.
- Release 1.0, run full-11 of f764a77: the first signed-off base and clip-snap revision.

Closed:
- Specification, interface, integration notes and design review (R1 to R48), reference model, cases and bench, with the tests of the three repairs (`frame_errors`, `size_change`, `key_mismatch`, `core_reset`), each seen to fail on the RTL before 212c5ad.
- RTL with the blur loop and clock-gate reset proofs; scan chains with their shift simulation; the four-state check.
- The flow to GDS on the locked outline, the tree of levels, and the spare pool of the plan's second version, with the loop's clusters, held to the plan in CI (`make spare-check`, with its negative case).
- The loop snap's gate netlist of spare kinds, its generator and its proof in CI (`make snap-check`, with its negative case), and its timing estimate (`make snap-timing`).
- The cell and metal-only ECO stages (`make eco`, `make eco-metal`) with their repeat and scan checks; every ECO script and patch in the tree is used by the revisions of this layout.
- The report of the register paths between the two clocks (`make clock-pins`) and the skew window in the integration notes.

Open:
- A release run of this commit: `make signoff` on a fresh clone, `--release` on every level, `make eco-repeat`, `make eco-metal-repeat` and `make views`. None of these repeats or views was run on full-19.
- The clock slew at tt of full-19's tree (157.7 ps); this commit's tree change, routed in development run pool-5, leaves 2 pins at 153.97 ps and one port register 0.5008 ns off the mean arrival; the leaves need a limit read from their load or their tt slew (`runs/full-19.rst`).
- `kmr_meco` on full-19's base: the metal-only stage went from +0.025 ns on the placement estimate to -1.260 ns at global route and -0.508 and -1.116 ns after its first two routed mending rounds (meco-22 on full-18's base ended at +0.517 ns); it had not ended, and had no sign-off, when this commit was made.
- Four tree targets (insertion, skew, tree cells and launch-to-capture) stay pending with full-19's figures.
- Weaknesses of the bench: a blended frame cut by a pad collision and then a start is not covered, since the model calls a blended frame stopped after its matte began ambiguous; optional transfers in the grace cycles of a start are not clipped by a core reset that falls inside them; the model self-test has no case of its own for the cut rule or the single stale-load edge; `signoff/kmr_eco.toml` names `build/eco` itself, so `make eco-function` with another `ECO_BUILD` judges `build/eco`.
- Two equivalent surviving mutants (`runs/mutants.rst`); flat timing across a hierarchy does not apply to this flat block.

## Running it

The test command of every landing is

    make ci

It runs the model's self-test, the blur loop proofs of both revisions and the clock-gate reset proof, `signoff run signoff/kmr.toml --only lock,design,bench,coverage,mutants`, the clip-snap revision's lock, design and bench checks, the four-state check of the RTL, synthesis, floorplan and global placement with the floorplan and scan-target check (and its negative case), `signoff run --early` on the placed database, the flow on to the spare pool with the pool check (and its negative case), and the loop snap's gate netlist written again, compared with the committed file and proved against the revision's snap and clamp (and the proof failing on a copy with a swapped select).
`tb/run.sh` runs the bench alone, `make place` takes the design through detailed placement, `make signoff` rebuilds the three revisions to GDS and runs the sign-off of each with the project's own checks, `make eco` and `make eco-metal` build the cell and metal-only revisions on the base, `make eco-repeat` and `make eco-metal-repeat` check that a second stage gives the same revision, `make views` writes and reads back the hand-off views, `make eco-function` and `make eco-proof` check the clip-snap revision, and `python3 tests/cases/gen_cases.py` regenerates the bench cases from the reference model. `make snap-timing` times the loop snap's netlist alone at ss against the base arrival times of run full-17.
`make clock-pins` reports, for each revision's routed database, the worst setup and hold slack of the register paths between `clk` and `ctl_clk` at ss and ff and the skew between the two clock pins that keeps them met, and `make loop-chain` the blur loop's chain after the final adder.

The project needs the machine's tools: Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, SymbiYosys, KLayout, Python 3 with Tk (for the spare mapping; on Debian, python3-tk), the sky130A PDK with its SRAM macros, the OpenROAD flow scripts' sky130hd platform files (read in place from `$FLOW_HOME`) and the `signoff` command, which is the project's sign-off.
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
