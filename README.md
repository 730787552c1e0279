# Incahuasi-KMR

Incahuasi-KMR is the qualifier-key matte refiner of an on-set live grading processor.
It takes 10-bit guide luma and the raw HSL key as two lock-step AXI4-Stream inputs, runs a 3x3 guided filter, a signed 3x3 shrink/grow, an edge-aware recursive blur along the line and a temporal blend with the previous frame's matte, and sends the 10-bit matte out, one pixel per cycle at 75 MHz.
It is one flat sky130hd block (level `kmr`, top module `kmr_top`) with ten 512x32 SRAMs holding two lines each of guide, key, gain, offset and shrink/grow input.

![Routed kmr block](runs/route.png)

The routed base `kmr`, as drawn by run full-21 of 0bcbd35.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the chip-level requirements in [doc/integration.rst](doc/integration.rst) and the review of the plan in [doc/design_review.rst](doc/design_review.rst).

## Status

The figures below come from run full-21, one `make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--record` on a fresh clone of 0bcbd35 with an empty build folder and an empty home (`runs/full-21.rst`): sign-off where marked, the flow's final report otherwise.
The RTL is that of 4b8eaf2, in which a frame start at a line edge no longer sends the old frame's last matte pixels of a row, and the spare stage is that of 0bcbd35, which puts the loop's clusters onto free sites.
The make run ended with status 0, and all three revisions give SIGNOFF PASS with `--record`: the base with 29 checks, the cell and metal-only revisions with 30 each. The base was also signed off with `--release` (30 checks). No `--release` run was made of the two revisions, so full-21 is not called a release.
Later commits change only the run records and the documents.

| Target | Limit | Base `kmr` | Cell ECO `kmr_eco` | Metal-only `kmr_meco` |
|---|---|---|---|---|
| Setup at ss, 75 MHz, every mode and corner | at least 0 | +0.075 ns (sign-off, +0.0749) | +0.073 ns (sign-off, +0.0725) | +0.075 ns (sign-off, +0.0747) |
| Hold at ff | at least 0 | +0.053 ns (sign-off) | +0.047 ns (sign-off) | +0.053 ns (sign-off) |
| Blur loop slack at ss | base at least +1.0 ns; state registers 0.3 ns | +1.211 ns; +0.835 ns | +0.724 ns; +0.205 ns | +0.946 ns; +0.589 ns |
| Size | about 37,000 cells planned (sign-off allows 1.5 times) | 32,933 (sign-off `size`, buffers and ties aside; 33,916 synthesized), plus a pool of 1,062; below the plan with `RECIP_ENTRIES` at its largest | 33,115 (sign-off `size`; 34,103 synthesized) | 33,115 (sign-off `size`) |
| Cells changed | `kmr_eco` at most 250 added or moved; `kmr_meco` none | - | 238 added or moved (sign-off `goals`) | 0 (sign-off `goals`), 220 spares bound |
| Slew, capacitance, antennas at ss | none over | none (sign-off) | none (sign-off) | none (sign-off) |
| Clock network power | at most 11.3 mW | 9.02 mW of 111.61 mW (sign-off) | 8.90 mW of 111.42 mW (sign-off) | 9.02 mW of 111.66 mW (sign-off) |
| `clk` insertion and skew at ss | 3.5 ns and 0.40 ns | 3.196 to 4.210 ns, 1.015 ns (pending) | 3.162 to 4.209 ns, 1.047 ns | the base's tree |
| Tree cells | at most 460 | 535 (pending) | 527 | 535 |
| Launch minus capture, three worst setup paths | at most +0.15 ns | +0.480, +0.458, +0.459 ns (pending) | +0.482, +0.461, +0.462 ns | +0.480, +0.459, +0.460 ns |
| Utilization | 46% | 45.85% with the pool, 45.74% without | 45.76% | the base's 45.85% |
| IR drop, clock slew at tt | 3%, 150 ps | 8.70 mV, 129.2 ps (sign-off) | 8.69 mV, 124.7 ps (sign-off) | 8.71 mV, 129.9 ps (sign-off) |
| Skew between the `clk` and `ctl_clk` pins that the block tolerates | stated in the integration notes | `ctl_clk` up to 0.093 ns later, 0.378 ns earlier | 0.089 ns later, 0.303 ns earlier | 0.095 ns later, 0.376 ns earlier |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks with `--release` | SIGNOFF PASS, 30 checks with `--record` | SIGNOFF PASS, 30 checks with `--record` |

Previous releases:
- Release 1.3, run full-20 of f05d04d: the three revisions on the repaired RTL of 212c5ad, setup +0.461 ns, the cell revision at +0.0023 ns; all three signed off.
- Release 1.2, run full-14 of ae29638: tree of levels, setup +0.158 ns, clock power 8.62 mW; both revisions signed off.
- Release 1.1, run full-13 of d23f740: release 1.0's base with the ECO stage reworked; both revisions signed off.
- Release 1.0, run full-11 of f764a77: the first signed-off base and clip-snap revision.

Closed:
- Specification, interface, integration notes and design review (R1 to R48), reference model, cases and bench, with the tests of the four repairs (`frame_errors`, `size_change`, `key_mismatch`, `core_reset`), each seen to fail on the RTL before its repair (212c5ad and 4b8eaf2). The model self-test covers the cut of abandoned frames, the stale-load edge, the key check and a core reset inside a start's grace cycles, each seen to fail on a model with its rule broken.
- RTL with the blur loop and clock-gate reset proofs; scan chains with their shift simulation; the four-state check.
- The flow to GDS on the locked outline, the tree of levels, whose leaves are held to the tt slew limit and whose port registers stay near the mean arrival, and the spare pool of the plan's second version, with the loop's clusters on free sites, held to the plan in CI (`make spare-check`, with its negative case).
- The loop snap's gate netlist of spare kinds, its generator and its proof in CI (`make snap-check`, with its negative case), and its timing estimate (`make snap-timing`).
- The cell and metal-only ECO stages (`make eco`, `make eco-metal`) with their scan checks on full-21; `make eco-repeat` and `make eco-metal-repeat` last passed on full-20 and were not run on full-21. Every ECO script and patch in the tree is used by the revisions of this layout, so none is kept aside.
- `make views` for all three revisions of full-21, each Liberty model written with its own corner alone.
- The report of the register paths between the two clocks (`make clock-pins`) and the skew window in the integration notes, from full-21.
- The size limit at the planned 37,000 cells: sign-off's `size` passes at all three levels.

Open:
- Four tree targets (insertion, skew, tree cells and launch-to-capture) stay pending with full-21's figures. The worst setup path's launch (`u_apply.flags_out[1]`, 3.881 ns) is 0.480 ns after its capture.
- Weaknesses of the bench: a blended frame cut by a pad collision or by a start after its matte began is not covered, since the model calls it ambiguous; no bench case has a core reset inside a start's grace cycles, since the model calls `STATUS` ambiguous within four cycles of a reset and every start cut sets a status bit. The line-edge starts of `frame_errors` cut a 12x6 frame only, and only their cuts after the last row leave a non-empty prefix of the old frame; the RTL always sends the optional last transfers, so a bench run in which they are left out has not been seen.
- Two equivalent surviving mutants (`runs/mutants.rst`); flat timing across a hierarchy does not apply to this flat block.

## Running it

The test command of every landing is

    make ci

It runs the model's self-test, the blur loop proofs of both revisions and the clock-gate reset proof, `signoff run signoff/kmr.toml --only lock,design,bench,coverage,mutants`, the clip-snap revision's lock, design and bench checks, the four-state check of the RTL, synthesis, floorplan and global placement with the floorplan and scan-target check (and its negative case), `signoff run --early` on the placed database, the flow on to the spare pool with the pool check (and its negative case), and the loop snap's gate netlist written again, compared with the committed file and proved against the revision's snap and clamp (and the proof failing on a copy with a swapped select).
`tb/run.sh` runs the bench alone, `make place` takes the design through detailed placement, `make signoff SIGNOFF_FLAGS=--record` rebuilds the three revisions to GDS and runs the sign-off of each with the project's own checks (a release then runs `signoff run signoff/NAME.toml --release` on each level, since sign-off takes `--release` only in a run without `--record`), `make eco` and `make eco-metal` build the cell and metal-only revisions on the base, `make eco-repeat` and `make eco-metal-repeat` check that a second stage gives the same revision, `make views` writes and reads back the hand-off views, `make eco-function` and `make eco-proof` check the clip-snap revision, and `python3 tests/cases/gen_cases.py` regenerates the bench cases from the reference model. `make snap-timing` times the loop snap's netlist alone at ss against the base arrival times of run full-17.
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
