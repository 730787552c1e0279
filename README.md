# Incahuasi-KMR

Incahuasi-KMR is the qualifier-key matte refiner of an on-set live grading processor.
It takes 10-bit guide luma and the raw HSL key as two lock-step AXI4-Stream inputs, runs a 3x3 guided filter, a signed 3x3 shrink/grow, an edge-aware recursive blur along the line and a temporal blend with the previous frame's matte, and sends the 10-bit matte out, one pixel per cycle at 75 MHz.
It is one flat sky130hd block (level `kmr`, top module `kmr_top`) with ten 512x32 SRAMs holding two lines each of guide, key, gain, offset and shrink/grow input.

![Routed kmr block](runs/route.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the chip-level requirements in [doc/integration.rst](doc/integration.rst) and the review of the plan in [doc/design_review.rst](doc/design_review.rst).

## Status

The block is not signed off.
The figures below are those of run full-8: one clean-checkout `make signoff` of commit eb76877 from an empty build folder, 98 minutes on eight threads, with every project check passing (proofs, four-state check, scan shift through all eight chains).
Its verdict is SIGNOFF FAIL with 27 checks passing, drc and lvs among them: electrical failed on 16 data pins of the coefficient unit and clocks on 15 clock pins at tt, both now in `signoff/pending` with their fixes (2db628b), which no clean run has included yet.
The last change to `rtl/` is 29dd9cf, which keeps the blur loop's final adder and clamp as modules of their own for the clip-snap ECO.
Figures name their run; the run records are in `runs/`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at ss_100C_1v60, 75 MHz, 0.4 ns uncertainty, 5% OCV | slack at least 0 | +0.490 ns at sign-off; passes in `func` and `shift` at every corner | full-8 |
| Hold at ss and ff, 50 ps uncertainty | slack at least 0 | +0.045 ns at ff at sign-off | full-8 |
| Blur loop slack at ss | at least +2.0 ns | +1.864 ns, flow's final report with sign-off's extraction rules (missed; +2.014 ns in full-7); the history is the loop column of `runs/runs.rst` | full-8 |
| Latency | at most 3T + 32 | 3T + 31 (`latency_extra_cycles` 31) | bench `workload`, full-8 |
| Throughput | at least 1 pixel a cycle | 1.0000 (`pixels_per_cycle`) | bench `workload`, full-8 |
| Outline aspect, west to east | 2.48 to 2.52 | 2.4983, die 4240.28 x 1697.28 um (7.197 mm2, within the locked 7.190 to 7.200 mm2), derived in `doc/plan.rst` | full-8 |
| Utilization | 46% | 45.9% of the core routed (cells 363,701 um2, taps 68,184, SRAMs 2,845,385), flow's final report | full-8 |
| Cells | about 37,000 | 33,744 after synthesis (9% under, `RECIP_ENTRIES` at its largest) | full-8 |
| Signal layers | met1 to met4 | routed on met1 to met4, routing check passes | full-8 |
| Port skew | sign-off limits | at most 0.252 ns | full-8 |
| Clock insertion and skew, every register and SRAM clock pin | none stated | `clk` 4.104 to 4.857 ns at ss (0.753 ns), 1.558 to 1.814 ns at ff; 789 clkbuf_16 and 124 delay cells (1,639 clkbuf_16 in full-6); clock power 16.0 of 118.3 mW | full-8 |
| Static IR drop | at most 3% a rail | ir passes; worst 9.10 mV (0.51%), fed at the met5 strap ends | full-8 |
| Slew and capacitance | Liberty and SDC limits | capacitance passes; 16 pins over 0.5 ns at ss, worst 0.606 ns (coefficient unit) | full-8, pending |
| Clock slew at tt | at most 150 ps | 15 of 3,765 pins over, worst 192.9 ps (138.5 ps and none over in full-7) | full-8, pending |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: 27 checks pass; electrical and clocks fail as above | full-8 |

Closed: the specification, interface, integration notes and review table; the reference model and its cases; the RTL of every unit with the blur loop proved equal to its plain form; a proof that every clock gate in front of a reset register opens during reset (a port-level bench cannot see that term); the bench (twelve runs); constraints for both modes; the flow to GDS on the locked outline with two post-route repair rounds, extraction at each corner with the kit's rules as sign-off extracts, and a clock tree without sink clustering levelled by delay cells; the placement report by unit, with the plan's unit fences tried and recorded as worse (`runs/place-6.rst`); scan chains with their shift simulation; the four-state check; the hand-off views of the base (`make views` on run full-8's database: GDS, LEF, Liberty at ss, tt and ff, both netlists, SPEF at each corner and both SDCs, each read back); the clip-snap revision's specification, patches, model, cases, bench and loop proof, with its function checks in CI.

Open:
- Slew on 16 data pins and clock slew at tt on 15 pins in full-8 (`signoff/pending`, `runs/full-8.rst`); the fixes of 2db628b have not been through a clean run.
- The blur loop's 2.0 ns reserve: +1.864 ns in full-8.
- Two builds of the same commit in different folders gave different netlists in the coefficient unit, so runs do not repeat exactly across checkouts.
- The clip-snap ECO stage (`make eco`, `flow/eco.tcl` with the structural diff `eco/netlist_diff.py`) runs and routes clean on a copy of run full-7's database, but the revision misses both of its limits there: 258 cells added against 250 (229 from the patch, the snap comparators 171 of them) and setup -1.177 ns at ss through the comparators (blur loop -0.184 ns). 24 endpoints kept as unchanged rest on random simulation, not a proof. The comparators must shrink; the revision's layout sign-off (`[frozen]`, cell goal), its scan shift simulation, its views and release 1.0 are not done.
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
