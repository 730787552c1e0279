=========================================
full-1 and full-2: the first whole passes
=========================================

Both runs take the reference placement (place-5, RTL 78bc540) through scan stitching, both clock trees, repair at ss and ff, global and detailed routing on met1 to met4, fill and a GDS, and then run ``signoff`` whole, in ``func`` and ``shift`` at ss, tt and ff.
full-1 used the back-end scripts as they stood while they were written; full-2 used those of 4c958f3.

full-1 ended SIGNOFF FAIL.
The router left no violation, and drc, lvs, routing, antenna, grid, macros, placement, slack (setup +0.540 ns, hold +0.021 ns over every mode and corner) and goals passed.
Its netlist could not be read back:

.. code-block:: text

   ERROR: Cannot add cell `\\clock_delay20501' because a signal with the same name was already created

insert_buffer had given the levelling buffers' nets the buffers' own names, so rtl, equiv, structure, crossings, gatesim, power, ir and parasitics all stopped on that line.
constrained failed on ``clk to ctl_clk: no bound on the paths to u_csr.enable/SCD``: the first flop of the control chain took ``scan_in[7]``, which the SDC timed on ``clk``.
clocks and electrical failed on slew (154 ps at tt on four clock pins; 144 pins over 0.5 ns at ss, worst 0.703 ns at a clock leaf buffer).

For full-2 the levelling buffers' nets are named apart (and any clash renamed), chain 7's ports are timed on ``ctl_clk``, and the tree stage repairs the clock nets and the design after levelling.
full-2 then passed equiv, gatesim (24 of 24), parasitics, constrained, slack, power and the rest of the above, with the blur loop at +2.220 ns (flow report on the extracted parasitics) and port skew at most 0.08 ns at ss.
structure and crossings failed only for want of configuration (unused AXI4-Lite bits, and a shift-mode reset entry naming ``ctl_rst_n``, which has no crossing in that mode); with those entries both pass (``--only structure,crossings`` on the same database).
Still failing: slew at ss on 157 pins around the clock leaf buffer ``clkbuf_leaf_55`` (worst 0.706 ns), one SRAM output at 28.25 fF, and clock slew at tt on 11 pins (172.8 ps).
These stand in ``signoff/pending`` with their figures.

In full-2 the ir check passed on both rails with the grid fed at the 124 met5 strap ends on the west and east edges (worst 9.4 mV, 0.52% of 1.8 V, on VDD), and lvs passed.
The drc check passed in full-2 as in full-1, with no marker. full-2 ended SIGNOFF FAIL with 25 checks passed and structure, crossings, clocks and electrical failed; structure and crossings pass with the entries added afterwards. Its figures are recorded in runs/signoff.csv (--record).

full-3: the first clean-checkout make signoff
=============================================

full-3 is ``make signoff FLOW_THREADS=8`` on a fresh clone of 6b8e9ca with an empty build folder, so every result comes from committed files: synthesis, floorplan on the derived outline, placement, scan, both trees, routing, GDS, the sign-off run and the project's own checks.
It took 60.5 minutes of wall time (about 38 to the GDS).
The clone lay outside the project's usual place, so the lock check had nothing to compare with (N/A); every other check ran.

.. code-block:: text

   SIGNOFF FAIL kmr (not signed off): 26 passed; failed: electrical, record; open: clocks

Setup passed at every mode and corner (+0.490 ns at ss), hold at +0.025 ns (ff), and drc, lvs, routing, antenna, ir (9.48 mV, 0.53% on VSS), equiv, gatesim (24 of 24) and the rest passed.
The flow's own report on the extracted parasitics gave setup +0.384 ns at ss and the blur loop at +2.049 ns.
What failed:

* electrical: 110 pins over the 0.5 ns slew limit at ss, worst 0.649 ns at ``place16430/A`` in the coefficient unit; the capacitance row of the pending list no longer matched anything, and sign-off asks for such a row to be removed.
* clocks (open): 10 of 3,700 clock pins over 150 ps at tt, worst 153.7 ps.
* record: two figures moved by more than 2% from runs/signoff.csv, which still held full-2's (power 121.75 against 118.54 mW, excepted endpoints 1,679 against 1,665).

The slews come from nets that global routing estimated shorter than the router drew them, so the repair before routing never saw them.
That is the cause that the post-route repair stage (full-4) addresses.

full-4: the post-route repair stage, failed
===========================================

full-4 is ``make signoff FLOW_THREADS=8`` from an empty build folder at dd5963d: the RTL with the frame-store counts (ab7822b) and the new post-route repair stage between detailed routing and finish.
Before it, the same RTL had been routed once without the stage and given to sign-off with drc left out: setup and hold passed at every mode and corner, clock slew passed, and electrical stood at 190 pins over 0.5 ns at ss (worst 0.749 ns in the coefficient unit) and one SRAM output at 29.17 fF.
A trial of the stage on the previous RTL's routed database, with a 20% slew margin, had taken sign-off from 198 pins to 4.

In full-4 the stage ran with a 30% slew margin.
It changed 2,324 cells and routed 6,004 nets again (20 minutes at eight threads), and sign-off failed on setup:

.. code-block:: text

   fail setup/func/ss_100C_1v60: -2.086 ns (at least 0), u_coef.model_10[3]$_DFF_P_/Q to u_coef.offset_11[1]$_SDFF_PP0_/D; 19 of 8010 endpoints miss
   fail hold/func/ff_n40C_1v95: -0.020429 ns (at least 0); 4 of 8006 endpoints miss
   fail slew/func/ss_100C_1v60: 97 pins over; worst u_coef._19669_/B1 1.107 ns (at most 0.5)
   fail slew/func/tt_025C_1v80: 151.4 ps (at most 150), u_moment.raw_2_q[6]$_DFF_P_/CLK; 6 of 3767 pins over

The worst path shows the cause: repair_design's long-wire repair put a string of 19 ``clkbuf_1`` cells (``wire21599`` to ``wire21617``) behind one gate, each adding 0.16 ns.
The stage estimates the nets it changes from placement, and with the tighter margin the weakest buffer set the longest wire it would allow, so a long net became a chain of the smallest buffers.
The blur loop fell to +1.875 ns in the flow's report.
The other checks that ran passed (lock, design, bench, coverage, mutants, equiv, gatesim, crossings, structure, placement, routing, antenna, grid, power, ir, rtl); the run was stopped during drc and lvs, since its database would not be kept.

The stage was taken out of the chain to final.odb (f100728), and a rework that forbids ``clkbuf_1`` and ``buf_1`` to the repair is being tried on the same routed database.

full-5: the new RTL without the repair stage
============================================

full-5 is ``make signoff FLOW_THREADS=8`` at f100728 in the clone of full-4: the stages up to detailed routing had been built there from the empty folder with the same inputs, so only finish, the GDS, the reports and the sign-off ran again (26 minutes).
It is the first whole sign-off of the RTL with the frame-store counts.

.. code-block:: text

   SIGNOFF FAIL kmr (not signed off): 27 passed; failed: clocks, electrical, record

lock, design, bench, coverage, mutants, equiv, gatesim (24 of 24), structure, crossings, placement, macros, grid, routing, antenna, power, ir, parasitics, corners, slack, sdc, constrained, exceptions, goals, rtl, lvs and drc passed.
Setup was +0.190 ns at sign-off (ss) and hold +0.024 ns (ff); the flow's report on the extracted parasitics gave the blur loop +2.479 ns.
What failed:

* electrical: 129 pins over 0.5 ns at ss (pending), worst 0.692 ns at the clock leaf buffer input ``clkbuf_leaf_64``, and ``u_lb_offset.u_ram_a.u_macro/dout0[22]`` at 30.51 fF against 27.56 fF.
* clocks: 7 of 3,767 clock pins over 150 ps at tt, worst 157.5 ps at ``u_moment.key_1_q[0][12]``.
* record: cell area, power and excepted endpoints moved with the new counts in the temporal unit (381,190 against 365,010 um2, 124.5 against 118.5 mW, 1,787 against 1,665).

With the repair stage reworked (no ``clkbuf_1`` or ``buf_1``, 20% margin, and the parallel clock drivers still in) on the same routed database, sign-off's electrical check fell to 2 pins at 0.519 ns and the SRAM load passed, setup stayed at +0.194 ns, but the parallel clock drivers that the stage also added cost 0.3 ns of skew and four hold misses at ff (-0.023 ns).
The stage went back into the chain without the clock drivers (d43a12c).

full-6: the post-route repair stage, kept
=========================================

full-6 is ``make signoff FLOW_THREADS=8`` at d43a12c in a clone whose build folder was a copy of full-5's, so the stages up to detailed routing were reused by their content stamps and the repair stage, finish, the GDS, the reports and the sign-off ran (41 minutes).
The repair stage changed 512 cells and routed 1,586 nets again (15 minutes at eight threads).

.. code-block:: text

   SIGNOFF FAIL kmr (not signed off): 27 passed; failed: clocks, record; open: electrical

Before and after the stage, on the same routed database (full-5 against full-6, sign-off figures):

==========================================  ==========================  ==========================
Item                                        full-5                      full-6
==========================================  ==========================  ==========================
pins over 0.5 ns at ss                      129, worst 0.692 ns         46, worst 0.691 ns
of them off the clock tree (data, diodes)   100, worst 0.627 ns         17, worst 0.552 ns
SRAM output load over 27.56 fF              1 (30.51 fF)                0
clock pins over 150 ps at tt                7, worst 157.5 ps           7, worst 160.1 ps
setup at ss                                 +0.190 ns                   +0.199 ns
hold at ff                                  +0.024 ns                   +0.043 ns
blur loop (flow report)                     +2.479 ns                   +2.479 ns
cell area                                   381,190 um2                 383,860 um2
==========================================  ==========================  ==========================

Of the 46 pins, 29 are pins of clock tree buffers, mostly the inputs of the leaf buffers ``clkbuf_leaf_*``, up to 0.691 ns, where one ``clkbuf_16`` of the tree's last level drives its leaf buffers across about 800 by 600 um. The other 17 are 14 data pins in the coefficient unit (worst 0.552 ns) and 3 antenna diodes.
repair_design leaves clock nets alone, and the parallel drivers tried in the trial cost hold, so the trunk is work for the clock tree stage.
The seven clock pins over 150 ps at tt sit on ``u_moment.clk_1`` leaf nets that each serve two register groups about 430 um apart.

Every other check passed, drc and lvs among them, with IR drop 9.66 mV (0.54%) on VSS and port skew at most 0.102 ns at ss.
clocks failed rather than stood open because its pending row had been removed after the trial passed it; with the row back, ``signoff run --only ...,electrical,clocks --record`` on the same database gave both as open and renewed runs/signoff.csv, whose figures record had found moved by the new RTL (cell area, power, excepted endpoints, setup slack).
