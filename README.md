# Incahuasi-KMR

Incahuasi-KMR is the qualifier-key matte refiner of an on-set live grading processor.
It takes 10-bit guide luma and the raw HSL key as two lock-step AXI4-Stream inputs, runs a 3x3 guided filter, a signed 3x3 shrink/grow, an edge-aware recursive blur along the line and a temporal blend with the previous frame's matte, and sends the 10-bit matte out, one pixel per cycle at 75 MHz.
It is one flat sky130hd block (level `kmr`, top module `kmr_top`) with ten 512x32 SRAMs holding two lines each of guide, key, gain, offset and shrink/grow input.

![Routed kmr block](runs/route.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the chip-level requirements in [doc/integration.rst](doc/integration.rst) and the review of the plan in [doc/design_review.rst](doc/design_review.rst).

## Status

The base revision `kmr` is signed off: `signoff run signoff/kmr.toml` gives SIGNOFF PASS (30 checks passed) on the build of run full-9, and every project check passes.
Run full-9 was one clean-checkout `make signoff` of commit 1332a03 from an empty build folder, 95 minutes on eight threads; its verdict was SIGNOFF FAIL only on the two rows of `signoff/pending`, which no longer failed, and the rerun of the sign-off on that build with the rows removed gave SIGNOFF PASS (`runs/full-9.rst`).
The base's sources, flow and constraints are those of 1332a03.
The clip-snap revision `kmr_eco` is not signed off: its best run, eco-6 on run full-9's database, passes 29 sign-off checks (slack +0.039 ns, hold +0.050 ns, frozen, the 250-cell goal at 238, drc, lvs) and fails electrical on 105 slew pins of the new logic, worst 0.664 ns (`runs/eco.rst`, `signoff/pending`).
The last change to `rtl/` is 29dd9cf.
Figures name their run; the run records are in `runs/`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at ss_100C_1v60, 75 MHz, 0.4 ns uncertainty, 5% OCV | slack at least 0 | +0.550 ns at sign-off; passes in `func` and `shift` at every corner | full-9 |
| Hold at ss and ff, 50 ps uncertainty | slack at least 0 | +0.050 ns at ff at sign-off | full-9 |
| Blur loop slack at ss | at least +2.0 ns | +1.963 ns, flow's final report with sign-off's extraction rules (missed by 37 ps); the history is the loop column of `runs/runs.rst` | full-9 |
| Latency | at most 3T + 32 | 3T + 31 (`latency_extra_cycles` 31) | bench `workload`, full-9 |
| Throughput | at least 1 pixel a cycle | 1.0000 (`pixels_per_cycle`) | bench `workload`, full-9 |
| Outline aspect, west to east | 2.48 to 2.52 | 2.4983, die 4240.28 x 1697.28 um (7.197 mm2, within the locked 7.190 to 7.200 mm2), derived in `doc/plan.rst` | full-9 |
| Utilization | 46% | 45.9% of the core routed (cells 364,186 um2, taps 68,184, SRAMs 2,845,385), flow's final report | full-9 |
| Cells | about 37,000 | 33,744 after synthesis (9% under, `RECIP_ENTRIES` at its largest) | full-9 |
| Signal layers | met1 to met4 | routed on met1 to met4, routing check passes | full-9 |
| Port skew | sign-off limits | at most 0.249 ns (`shift`), 0.118 ns (`func`) | full-9 |
| Clock insertion and skew, every register and SRAM clock pin | none stated | `clk` 4.210 to 4.739 ns at ss (0.530 ns), 1.567 to 1.763 ns at ff; 764 clkbuf_16 and 157 delay cells; clock power 16.0 of 118.3 mW in full-8 | full-9 |
| Static IR drop | at most 3% a rail | ir passes; worst 9.09 mV (0.51%), fed at the met5 strap ends | full-9 |
| Slew and capacitance | Liberty and SDC limits | electrical passes; worst data slew 0.388 ns at ss | full-9 |
| Clock slew at tt | at most 150 ps | none over, worst 134.1 ps | full-9 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | full-9 |

Closed: the specification, interface, integration notes and review table; the reference model and its cases; the RTL of every unit with the blur loop proved equal to its plain form; a proof that every clock gate in front of a reset register opens during reset (a port-level bench cannot see that term); the bench (twelve runs); constraints for both modes; the flow to GDS on the locked outline with two post-route repair rounds, extraction at each corner with the kit's rules as sign-off extracts, and a clock tree without sink clustering levelled by delay cells; the placement report by unit, with the plan's unit fences tried and recorded as worse (`runs/place-6.rst`); scan chains with their shift simulation; the four-state check; the sign-off of the base; the hand-off views of the base (`make views` on run full-8's database); the clip-snap revision's specification, patches, model, cases, bench and loop proof, with its function checks in CI; its ECO stage (`make eco`), its layout sign-off configuration with `[frozen]` and the cell goal, and its scan shift simulation (`make eco-scan-sim`).

Open:
- The blur loop's 2.0 ns reserve: +1.963 ns in full-9.
- Synthesis gives netlists of one structure whose internal names change from run to run, so two clean runs of one commit lay out differently (`runs/full-9.rst`); the fix (a `sort` before renumbering) is known but not yet in the flow.
- The clip-snap revision: slew on 105 pins of the new logic in eco-6 (55 in the flow report of eco-7, which upsizes the new drivers after routing and has not been through sign-off). Its loop slack is +1.285 ns (eco-6) and +1.379 ns (eco-7), flow reports. Its views were written and read back from eco-6's database; release 1.0 (one clean `make signoff` of both levels and `signoff run --release`) has not been run.
- The commits after 1332a03 change the base flow's scripts only where the base's commands stay the same (a per-module ABC target that the base leaves unset, a procedure moved to `flow/common.tcl`); no clean run of the base has been made since.
- Two mutants survive that change only which SRAM of a line buffer holds row 0 (`runs/mutants.rst`).
- The block is placed flat, so flat timing across a hierarchy does not apply.

## Running it

The test command of every landing is

    make ci

It runs the model's self-test, the blur loop proofs of both revisions and the clock-gate reset proof, `signoff run signoff/kmr.toml --only lock,design,bench,coverage,mutants`, the clip-snap revision's lock, design and bench checks, the four-state check of the RTL, synthesis, floorplan and global placement with the floorplan and scan-target check (and its negative case), and `signoff run --early` on the placed database.
`tb/run.sh` runs the bench alone, `make place` takes the design through detailed placement, `make signoff` rebuilds everything to GDS and runs the sign-off with the project's own checks, `make views` writes and reads back the hand-off views, `make eco-function` and `make eco-proof` check the clip-snap revision, and `python3 tests/cases/gen_cases.py` regenerates the bench cases from the reference model.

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
| `flow/` | Yosys and OpenROAD scripts, one per stage; `flow/views/` the hand-off views |
| `eco/` | the clip-snap revision as patches to a copy of the base sources |
| `signoff/` | sign-off configuration of both levels, the locked limits and the pending list |
| `runs/` | run table, run records and pictures |
| `doc/` | specification, interface, integration notes, design review |
