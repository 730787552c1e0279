# Incahuasi-KMR

Incahuasi-KMR is the qualifier-key matte refiner of an on-set live grading processor.
It takes 10-bit guide luma and the raw HSL key as two lock-step AXI4-Stream inputs, runs a 3x3 guided filter, a signed 3x3 shrink/grow, an edge-aware recursive blur along the line and a temporal blend with the previous frame's matte, and sends the 10-bit matte out, one pixel per cycle at 75 MHz.
It is one flat sky130hd block (level `kmr`, top module `kmr_top`) with ten 512x32 SRAMs holding two lines each of guide, key, gain, offset and shrink/grow input.

![Routed kmr block](runs/route.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the chip-level requirements in [doc/integration.rst](doc/integration.rst) and the review of the plan in [doc/design_review.rst](doc/design_review.rst).

## Status

The block is not signed off.
One clean-checkout `make signoff` has rebuilt everything from an empty build folder to a GDS and run `signoff` whole in `func` and `shift` (run full-3, commit 6b8e9ca, 60.5 minutes).
The figures below are those of run full-6: RTL ab7822b with the flow of d43a12c, routed and signed off whole, with the stages before the post-route repair reused from full-5's clean build by their content stamps.
Its verdict is SIGNOFF FAIL with 27 checks passing, drc and lvs among them. electrical stands open on slew (`signoff/pending`), clocks failed on clock slew at tt because its pending row had been dropped after an earlier trial passed it (the row is back and `--only` on the same database shows it open), and record failed until the new RTL's figures were recorded.
RTL freeze was declared at 80385c2. Two RTL changes followed, each called for by a review finding with a failing test (R14 to R16 in `doc/design_review.rst`): the frame-store counts in the temporal unit and the short-line collision rule (5704562, then ab7822b to take the counts off the `prev_` input path). The last change to `rtl/` is ab7822b.
Figures below name their run; the run records are in `runs/`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at ss_100C_1v60, 75 MHz, 0.4 ns uncertainty, 5% OCV | slack at least 0 | +0.199 ns at sign-off; passes in `func` and `shift` at every corner | full-6 |
| Hold at ss and ff, 50 ps uncertainty | slack at least 0 | +0.043 ns at ff at sign-off | full-6 |
| Blur loop slack at ss | at least +2.0 ns | +2.479 ns routed and extracted (flow report); the history is the loop column of `runs/runs.rst` | full-6 |
| Latency | at most 3T + 32 | 3T + 31 (`latency_extra_cycles` 31) | bench `workload` |
| Throughput | at least 1 pixel a cycle | 1.0000 (`pixels_per_cycle`) | bench `workload` |
| Outline aspect, west to east | 2.48 to 2.52 | 2.4983, die 4240.28 x 1697.28 um (7.197 mm2), derived in `doc/plan.rst` | full-6 |
| Utilization | 46% | 46.2% of the core routed (cells 383,861 um2, taps 68,184, SRAMs 2,845,385), flow's final report | full-6 |
| Cells | about 37,000 | 33,824 after synthesis (9% under, `RECIP_ENTRIES` at its largest) | full-6 |
| Signal layers | met1 to met4 | routed on met1 to met4, routing check passes | full-6 |
| Port skew | sign-off limits | at most 0.102 ns at ss | full-6 |
| Clock insertion and skew, every register and SRAM clock pin | none stated | `clk` 3.503 to 4.187 ns at ss (0.684 ns), 1.414 to 1.662 ns at ff; `ctl_clk` 0.084 ns at ss, flow's final report | full-6 |
| Static IR drop | at most 3% a rail | ir passes; worst 9.66 mV (0.54%) on VSS, 9.28 mV on VDD, fed at the met5 strap ends | full-6 |
| Slew and capacitance | Liberty and SDC limits | capacitance passes; 46 pins over 0.5 ns at ss (29 on the clock tree, worst 0.691 ns) | full-6, pending |
| Clock slew at tt | at most 150 ps | 7 of 3,767 pins over, worst 160.1 ps | full-6, pending |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: 27 checks pass; electrical open, clocks and record failed as above | full-6 |

Closed: the specification, interface and review table; the reference model and its cases; the RTL of every unit with the blur loop proved equal to its plain form; a proof that every clock gate in front of a reset register opens during reset (a port-level bench cannot see that term); the bench (twelve runs, including the frame-store, underflow, short-line collision, reset and single idle cycle cases); constraints for both modes; the flow to GDS on the derived outline with a post-route repair stage; scan chains with their shift simulation; the four-state check; the outline derivation; a clean-checkout `make signoff`.

Open:
- Slew on the clock trunk (leaf buffer inputs up to 0.691 ns at ss), 14 data pins in the coefficient unit up to 0.552 ns, and clock slew at tt on 7 pins (`signoff/pending`). The trunk needs work in the clock tree stage; parallel drivers added after routing cost hold and were dropped (run full-6's record).
- Two mutants survive that change only which SRAM of a line buffer holds row 0 (`runs/mutants.rst`).
- The clip-snap ECO and the hand-off views are not built yet.
- The block is placed flat, so flat timing across a hierarchy does not apply.

## Running it

The test command of every landing is

    make ci

It runs the model's self-test, the blur loop proof, `signoff run signoff/kmr.toml --only lock,design,bench,coverage,mutants`, the four-state check of the RTL, synthesis, floorplan and global placement with the floorplan and scan-target check (and its negative case), and `signoff run --early` on the placed database.
`tb/run.sh` runs the bench alone, `make place` takes the design through detailed placement, `make signoff` rebuilds everything to GDS and runs the sign-off with the project's own checks, and `python3 tests/cases/gen_cases.py` regenerates the bench cases from the reference model.

The project needs the machine's tools: Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, SymbiYosys, KLayout, the sky130A PDK with its SRAM macros, the OpenROAD flow scripts' sky130hd platform files (read in place from `$FLOW_HOME`) and the `signoff` command, which is the project's sign-off.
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
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | run table, run records and pictures |
| `doc/` | specification, interface, integration notes, design review |
