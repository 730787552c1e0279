=============
Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and worked from the requirements and the plan alone.
Each finding below came with a failing case, and the plan was fixed before the RTL was written.
A second reading of the plan, made after the RTL existed, gave findings R14 to R16.
The clock tree of levels planned for release 1.2 was reviewed in the same way, from the requirements and the plan's Clock tree section alone, and gave R17 to R25.
The spare pool and the metal-only revision planned for release 1.3 were reviewed in the same way, from the requirements and the plan's Spare cells and Metal-only revision sections, and gave R26 to R35.
The second plan of the pool (spares among the loop's cells, the snap in spare kinds and the metal-only reserve) was reviewed in the same way, from the requirements and the plan alone, and gave R36 to R48.
The last column names the test or run that covers the finding; a finding whose test is not written yet says so.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Nothing qualified the output while the pipeline filled. After reset the first 3W + 31 transfers (3,871 at W = 1,280) carried reset state and unwritten SRAM words, and ``prev_tready`` took previous-frame pixels for them.
     - high
     - Every position carries a valid flag that reset clears, and only real positions make transfers, so the first transfer after reset is frame 0's first pixel.
     - bench run ``first_frame``
   * - R2
     - With the enable on input alone, the last three lines of a 720p60 frame waited out the vertical blanking (about 733 us), so latency was not constant, and a source that stopped left the tail inside. Line tails waited out each horizontal blanking too.
     - high
     - A line flush after each line and a frame drain of three lines paced at the measured line period. Latency is 3T + n for gapless lines with at least 3T + 32 cycles of vertical blanking.
     - bench runs ``workload`` (every latency equal, ``FIGURE latency_extra_cycles``) and ``first_frame`` (source stops, the whole frame leaves)
   * - R3
     - A size change pushed the old frame's 3,871 positions in flight out with lines of the new width, so columns 640 to 1279 of the last three rows never left, and short or long lines shifted every later pixel.
     - high
     - A frame start is taken only after the drain. The programmed size is authoritative: short lines are padded, long lines cut, an early frame start abandons the old frame, each with a status bit.
     - bench runs ``size_change``, ``line_errors`` and ``frame_errors``
   * - R4
     - An asynchronously reset control register could be caught half reset by a shadow load (1280 taken as 1024 or 256), and later frame starts copied defaults into a running core.
     - medium
     - Both resets pass two-flop synchronizers for assertion and release, every register resets synchronously, and the control registers reset to disabled, so the core drains its frame and stops at the next frame start.
     - bench runs ``ctl_reset`` and ``core_reset``; the crossings check in run full-2
   * - R5
     - If clears waited for the frame-start load, an error later in the frame was wiped before software read it, and a one-cycle clear pulse never reached the core.
     - medium
     - The write-one-to-clear request is a third timed crossing, applied once in the core domain, and an error in the same cycle wins.
     - bench run ``status_clear``
   * - R6
     - The kit model drives ``dout0`` unknown about 1 ns after the next rising edge, so a holding register that waited on the pixel enable caught X after an idle cycle, which a 74.25 MHz source leaves about once in a hundred.
     - high
     - The holding register loads in the cycle after each read, on the delayed read strobe, never on the pixel enable.
     - bench run ``gaps`` on RTL; gate simulation of the final netlist in run full-2
   * - R7
     - A guide tap after the edge muxes gave the next frame's row 0 for the last row, and pixel (0, y+1) for column W-1.
     - medium
     - The apply unit's guide pixel is the moment unit's oldest row as read, before replication, carried beside gain and offset.
     - bench run ``params``
   * - R8
     - After reset the frame store held nothing from this block, so frame 0 underflowed on every pixel or blended stale memory.
     - medium
     - After reset, enabling, a size change or an abandoned frame, the next frame is not blended and its matte is the blur output. How the frame store is brought back in step is finding R14.
     - bench runs ``first_frame`` and ``size_change``
   * - R9
     - With input in cycles 0, 2 and 3, a line-buffer enable one register late took A, skipped B and took C, so every later pixel sat one column early.
     - medium
     - Each enable copy is delayed by exactly as many cycles as the data entering the registers it gates, and a unit with no stage shares its consumer's copy.
     - bench run ``gaps``
   * - R10
     - Comparisons and a forcing mux after the new state cost about 3.0 ns at ss, and a plain 3:2 tree left only about 1.5 ns in the base loop, so the clip snap did not fit the 2.0 ns reserve.
     - high
     - The snap's thresholds are formed outside the loop and its comparisons run on the carry-save sum beside the final adder, joining the clamp's select. The final adder and the clamp are modules of their own, so their nets survive synthesis for the ECO. The base loop is built with Booth recoding and 4:2 compressors and keeps 2.0 ns at ss.
     - loop slack in every run record under ``runs/``; +2.220 ns routed and extracted in run full-2, +2.479 ns with the frame-store counts in run full-5, +2.014 ns in run full-7 with the final adder and clamp kept as modules for the ECO and sign-off's extraction rules; the clip-snap revision's loop proof (``make eco-proof``) and function checks (``make eco-function``); its ECO layout in run full-11, whose sign-off passes slack (+0.111 ns) with the loop at +1.109 ns and leaves slew open on 31 pins of the new logic; the base's loop is +1.693 ns in full-11, above the plan's reserve, which full-11's measured snap cost (0.58 ns) set at 1.0 ns; in runs eco-11 to eco-16 the loop held at about +1.1 ns, and the weight stage's path through the snap into the clamp's select, the revision's worst, went from -0.315 ns to +0.060 ns at sign-off (``runs/eco.rst``); the release 1.1 run full-13 signs off both revisions, with the revision's loop at +1.080 ns and that path at +0.060 ns (``runs/full-13.rst``)
   * - R11
     - ``clk1`` and ``addr1[1:0]`` sit on the top edge facing the die boundary, ``csb1`` and ``addr1[6:2]`` on the right edge and ``addr1[8:7]`` on the bottom, and the guide column's left-edge pins faced the west boundary with no gap.
     - medium
     - A placement-blocked routing strip of about 10 um between each macro row and the core edge, and 60 um west of the guide column.
     - floorplan check in CI (keep-outs, orientation); the ties routed with no router violation and LVS passing in runs full-1, full-3 and full-5
   * - R12
     - If the chip's divider stayed in the path, ``ctl_clk`` shifted at half rate and a chain crossing domains through a lockup latch lost its contents.
     - medium
     - The integration notes require the divider bypass, no chain mixes domains, and the control-domain chain is at most half as long as the others.
     - scan shift simulation at equal clocks and with ``ctl_clk`` at half rate (``make scan-sim``), and its broken-chain case (``make scan-sim-bad``)
   * - R13
     - A pin gap between the key and gain columns put the clock root about 600 um west of centre and lengthened the east branch by 29%.
     - medium
     - The AXI4-Lite and clock gaps moved between the gain and offset columns, about 130 um from the middle.
     - floorplan check in CI (pin sides); port skew at most 0.08 ns at ss in run full-1 and 0.105 ns in run full-5
   * - R14
     - The frame store is a FIFO of the block's own matte. While a frame was not blended, ``prev_tready`` stayed low, so after a resize the old frame stayed at the head and every later blend used the wrong frame. After a disable and enable every blend used a matte one frame too old.
     - high
     - The block counts what the store holds. At the edge that ends the fourth cycle after the first pixel of a frame that is not blended is offered, everything held is marked stale and is discarded from then on, one pixel a cycle without a request. The next frame blends with this one once they have gone, which takes at least as many cycles as the store held pixels. The store is emptied by ``rst_n``.
     - bench run ``size_change`` (its second part), with the bench's frame store fed from the block's own matte
   * - R15
     - After one underflow the missed pixel was still next in the store, so every later position blended with its left neighbour's pixel, across frames, and each further underflow added to the offset.
     - high
     - The missed pixel counts as stale. Positions that ask while a stale pixel remains discard what they take and are not blended, and the stale pixel is discarded in the next cycle without a request.
     - bench run ``key_mismatch`` (its second part, with withheld previous-frame pixels)
   * - R16
     - With lines back to back, a short line's padding met the next line's first pixel. The pixel was dropped, so that line ended short as well and the error repeated down the frame.
     - medium
     - A pixel offered while a line above the last is padded abandons the frame, is recorded as a stray, and the input waits for the next frame start.
     - bench run ``line_errors``
   * - R17
     - The plan put ``ctl_clk`` at about 1.2 ns before three delay cells of about 0.9 ns each, so its registers would arrive at about 3.9 ns at ss, over the 3.5 ns target and about 0.6 ns after the latest ``clk`` pin expected. A step of 0.9 ns is also more than twice the 0.40 ns window, so whole cells of that kind cannot place ``ctl_clk`` inside it.
     - high
     - The alignment picks each delay cell by the gap that is left (clkdlybuf4s50_2 above 0.9 ns, clkdlybuf4s25_2 above 0.45 ns, clkbuf_4 below) and stops within 0.1 ns of the mean ``clk`` arrival. Hold between the clocks is judged by sign-off at ss and ff.
     - ``make tree-report`` (the ``both clocks`` line), sign-off hold in ``func``
   * - R18
     - The plan's own count was about 478 tree cells, over the 460 of the target, and recursive bisection that stops at 24 sinks leaves groups of 12 to 24, about 12 sinks a leaf on average.
     - high
     - Leaves take up to 28 sinks within 250 um, and the free registers' gate level up to 10 leaves within 900 um. The trials counted 410 to 514 cells and the released tree 484, so the target stays missed and is listed in ``signoff/pending``.
     - ``make tree-report`` (tree cells), ``runs/tree.rst``
   * - R19
     - A window of 0.3 ns still lets a launch clock be 0.3 ns later than its capture clock, twice the +0.15 ns target, and only the blur state registers share a leaf. A path into the state register from the stage before has the loop's depth and could lose that much.
     - high
     - Not fixed. No rule yet puts a launch leaf ahead of its capture leaf, and run full-14's three worst paths have +0.36 to +0.43 ns, listed in ``signoff/pending``.
     - final report and ``make tree-report`` (launch and capture clock of the three worst paths)
   * - R20
     - The budget gave the feed 0.40 ns against the head's 0.45 ns for the same cell and wire, and the trunk and the free-register leaves carry about 400 fF by the plan's own load model, which breaks its 850 um rule. Counted at 0.45 ns, the latest pin comes to 3.75 to 3.80 ns on the estimate.
     - medium
     - The budget is now the stage delays measured on trial tree-14, and it shows the latest pin over 3.5 ns. Routed, it read 3.920 ns (run full-14), listed in ``signoff/pending``.
     - ``make tree-report`` and the routed final report
   * - R21
     - Levelling each of nine levels to within 40 ps can add up to 0.36 ns, and levelling on the placement estimate does not bound what routing changes, which took 0.52 ns off release 1.1's latest pin.
     - medium
     - The levelling now works on the sinks' arrival with one target for the whole tree, at the gate buffers and the leaves only. Levelling again on global-route parasitics is not done.
     - routed final report (insertion and skew at ss)
   * - R22
     - Each SRAM clock pin hangs on a free-register leaf, while the wrapper's hold register sits behind a gate, so the window can take up to 0.3 ns from the time that the hold register has to take ``dout0`` before the model drives it unknown.
     - medium
     - Not changed. The read data path from ``clk0`` to the hold register is timed by sign-off at ss and ff with the SRAM's typical view and 10% derate.
     - sign-off ``slack`` in ``func`` at ss and ff
   * - R23
     - The plan expected a third off release 1.1's 16.1 mW from the cell count alone. The sink pins alone switch about 7.4 pF, about 1.8 mW that no tree removes, and the plan did not show where the 4.8 mW would come from.
     - medium
     - Not estimated before routing. Clock power is read from sign-off's power report with the workload's activity on the routed base.
     - sign-off ``power`` (clock group)
   * - R24
     - The clip-snap revision adds flops that must join a leaf of their own gate, and the plan kept no spare room on those leaves and no levelling after the change.
     - low
     - The ECO stage puts each new flop on a leaf of its register's gate, as it did on release 1.1's tree, and is judged by its own sign-off with the frozen tree.
     - ``make eco`` and sign-off of ``kmr_eco``
   * - R25
     - The levelling allows 0.25 ns of slew at ss, while the limit is 150 ps at tt, and the plan gave no ratio between the two.
     - low
     - The levelling now checks the slew at the driven pins at 0.21 ns at ss, which a reading with the kit's tt Liberty on the same estimate showed is near 150 ps there. Tree-14 had no clock pin over 150 ps at tt on the estimate, and sign-off read 136.4 ps routed (run full-14).
     - sign-off ``clocks`` (clock slew at tt)
   * - R26
     - The 1.0 ns loop reserve was set from the cell revision's cost of 0.58 ns, with new cells placed beside the loop and repaired. In the metal-only revision the flags and the new clamp are spares of the smaller drive in an island up to 95 um across, and each flag drives ten clamp selects over 150 to 200 um of wire, so the revision can fail setup with no repair allowed.
     - high
     - The blur island holds both drives of the common functions, and the stage moves a driver over the limit to the larger drive nearby. The revision's loop slack is measured on the routed base beside the base's and the cell revision's, and a cost over the reserve is a finding with the reserve that it implies.
     - sign-off ``slack`` of ``kmr_meco``; blur loop line of its final report
   * - R27
     - Each ``SNAP`` bit runs from the control registers near x = 2,300 um to the comparators under the shrink/grow column, about 1,000 um of new wire. A sdfxtp_1 output on that wire breaks the slew limit at ss, no buffer may be added, and the need table counted no buffers.
     - high
     - Every changed net over the slew or capacitance limit on the placement estimate takes a spare of the larger drive or a spare buffer, beside a new driver or among the new loads of a base net. The islands hold 12 buffers in the blur island and 8 in each other unit island.
     - sign-off ``electrical`` of ``kmr_meco``
   * - R28
     - If the cell revision's shadow bits sit behind the shadow registers' clock gate, a spare flop on an ungated leaf loads the field on every cycle, and a write of ``SNAP`` during a frame takes effect at once.
     - high
     - Not a fault here. The cell revision's nine new flops are on the ungated ``clk`` and ``ctl_clk`` with their enables and synchronous resets in the D logic, which the patch carries, so the mapped patch has the hold multiplexers.
     - sign-off ``equiv`` and ``bench`` on the netlist of ``kmr_meco``
   * - R29
     - Reach was not given as a distance, the doubling counts no buffers for long nets and no delay cells for hold, and after the snap only 5 ``ctl_clk`` spare flops would remain for later changes.
     - medium
     - Reach is 150 um from the centroid of the cells that an island serves, and the pool check holds it. The control island now has 16 ``ctl_clk`` flops and four delay cells, and buffers are counted apart from the mapped need.
     - ``make spare-check`` (``pool_reach``) in CI
   * - R30
     - A new flop on its own leaf joins a chain after a neighbour that may sit on another leaf, with arrivals spread over 0.9 ns, so a short scan link can fail hold at ff.
     - medium
     - The stage takes a neighbour on the new flop's own leaf first. Hold in the shift mode is judged by sign-off on the extracted revision.
     - sign-off ``slack`` of ``kmr_meco`` in ``shift``; ``make eco-metal-scan-sim``
   * - R31
     - Antenna repair adds diodes, which a metal-only change forbids, and long changed nets are the likely case.
     - medium
     - The stage mends antennas by jumpers to a higher layer first and then by the pool's 30 spare diodes. Replaced cells keep their inputs tied, as the revision's rules require.
     - sign-off ``antenna`` of ``kmr_meco``
   * - R32
     - CI ran the flow only through global placement, so the pool check had no pool to check, and the blur island takes room that the cell revision's new cells need beside the loop.
     - medium
     - CI now runs through the pool stage and holds the pool to the plan, with its negative case. The cell revision is rebuilt and signed off on the base with the pool, and its loop cost is recorded.
     - ``make spare-check`` and ``make spare-check-bad`` in CI; sign-off of ``kmr_eco``
   * - R33
     - The first binding started from base drivers alone, the rounds had no falling cost, and slack did not enter the binding.
     - medium
     - The patch is now placed as a whole first, with the base pins held, and bound in order of its cells' base connections. Rounds stop when no cell gains 2 um, or after 12. Slack does not enter the binding, which stays open.
     - ``make eco-metal-repeat`` (the binding repeats exactly); sign-off ``slack`` of ``kmr_meco``
   * - R34
     - The plan did not say how ``kmr_meco`` is proved equal to the patched RTL when its new registers carry spare names, nor where its scan check gets the new chains.
     - medium
     - ``kmr_meco`` is judged by its own sign-off configuration against the patched netlist and RTL, as ``kmr_eco`` is. The stage writes the chain list with the spare flops in place, and the scan shift simulation runs on it.
     - sign-off ``equiv``, ``rtl`` and ``bench`` of ``kmr_meco``; ``make eco-metal-scan-sim``
   * - R35
     - The 40 ``clk`` spare flops change the free registers' leaves and may need leaves of their own, on a tree that already misses its cell target.
     - low
     - The pool is placed before the tree, which takes the spare flops as sinks of its own, and the tree's figures are recorded with the pool.
     - ``make tree-report`` and the routed final report of the base
   * - R36
     - The expected cost allowed about 0.2 ns of wire for the thirteen hops of the comparison path, below the section's own 0.02 to 0.08 ns a hop; with 0.06 ns a hop, the 5% derate and the 0.3 ns routing loss the hand figures give about -0.45 ns, not +0.81 ns.
     - high
     - The estimate is now a committed timing run: the netlist alone at ss with the base's arrival times, 6 fF of wire on every net and the 5% late derate, which reads +0.62 ns (worst path through a comparison). The plan quotes that figure and says what it leaves out.
     - ``make snap-timing``; sign-off ``slack`` of ``kmr_meco``
   * - R37
     - The loop budget counts only the path from the state register to itself. The path from ``retain_q`` into the same registers is 1.14 ns worse (+0.46 ns in full-17), and the cell revision's cost of about 0.58 ns would take it to -0.12 ns.
     - high
     - The metal-only reserve is stated at the state registers' data pins from every start point. The cell revision's cost on the ``retain_q`` paths is judged by its own sign-off, which passed at +0.195 ns on that path in full-17.
     - sign-off ``slack`` of ``kmr_eco`` and ``kmr_meco``; the release run's worst paths by level
   * - R38
     - Four functions sit at exactly twice the need (o21ai, xnor2, xor2, buf), so a loop that fills 13 tiles instead of 14 would leave the pool short, and one tile offers only a few taps and XOR cells, so some hops come from 30 to 90 um away.
     - medium
     - The pool check fails when any function in the loop's clusters is under twice the netlist's need, so a placement that fills fewer tiles stops the flow. The release record gives the snap's chain cell by cell with the wire of each hop.
     - ``make spare-check`` (``pool_need``) and ``make spare-check-bad``; the chain table of the release record
   * - R39
     - A new flop joins a chain after a neighbour that may sit on a leaf 0.78 ns away, and the SNAP register's path to the shadow flops crosses from ``ctl_clk``; the loop's clusters hold no delay cell.
     - medium
     - The stage takes a neighbour on the new flop's own leaf first (R30) and mends a hold miss at a new pin with the nearest free spare delay cell, within 100 um; the generic and control islands hold them. Hold is judged at ff in both modes.
     - sign-off ``slack`` of ``kmr_meco`` in ``func`` and ``shift``; ``make eco-metal-scan-sim``
   * - R40
     - The clusters take the whitespace beside the loop that the cell revision was sized for, and 160 by 117 um is 18,720 um2, not 18,300.
     - medium
     - The cell revision removes the pool before it places its cells, so it finds the base's room. The box is stated from the cells' centres (160.5 by 117.0 um, 18,800 um2) and the clusters' area from the database (3,470 um2).
     - sign-off ``goals`` and ``slack`` of ``kmr_eco``; ``make spare-check``
   * - R41
     - The routing allowance of 0.3 ns was assumed, and a mending buffer up to 100 um away rebuilds the long wire that failed in full-17.
     - medium
     - The allowance is derived from full-17's loss a hop, scaled by wire and drive, and checked against the stage's figures at global route and after extraction. A drive-1 or drive-2 driver first moves to a larger drive of its function within 40 um.
     - the stage's global-route and extracted figures in ``runs/pool.rst``; sign-off ``electrical`` of ``kmr_meco``
   * - R42
     - ABC sees no arrival times, so its structural choices may put the latest bits deep in the trees; the SAT miter proves function only.
     - medium
     - The netlist is timed with the base's arrival time of every input bit, and the plan's figures come from that run.
     - ``make snap-timing``
   * - R43
     - Load added to base nets is not seen by the estimate; a later synthesis of the base may keep no net equal to the adder's inverted carry, and the binding has no fallback.
     - medium
     - Every such net meets a buf_2 tap first. The map finds the inverted carry by structure and stops with a message if bit 8 of the adder is not an XNOR of its propagate term and that net; sign-off's equivalence judges the result.
     - ``make eco-metal`` (the map stops); sign-off ``equiv`` and ``slack`` of ``kmr_meco``
   * - R44
     - The requirements ask that every cell serve the function, and the pool's 1,007 cells take no part in it.
     - medium
     - The pool serves the metal-only revision that the release plans; it is listed as such, and the cell count of the Budgets table stays the synthesized count.
     - README cell row; ``make spare-check``
   * - R45
     - The metal-only revision brings 220 spares into use and is not counted against the 250-cell limit.
     - low
     - The limit counts cells added or moved; a metal-only revision adds and moves none, which sign-off's goals count for ``kmr_meco`` (at most 0).
     - sign-off ``goals`` and ``frozen`` of ``kmr_meco``
   * - R46
     - The control island's 16 flops allow an 11-bit field, but its shadow copy has only 4 free flops in the shadow island, and its logic would need about 88 cells.
     - low
     - The plan says where the shadow copy and the logic of such a field would come from.
     - not covered by a test: no second field is planned
   * - R47
     - The pool's cost to the loop is measured against full-17, which already had a pool, and runs differing in names moved the loop by 0.27 ns.
     - low
     - The base is compared with full-17 and with full-14 (no pool), and the spread between runs is stated beside the figure.
     - the before-and-after table of the release record
   * - R48
     - No reachable state sets the overflow bit, so the snap's inverter and NAND carry a constant on its longest chain.
     - low
     - Sign-off's equivalence compares the revision for every register value, where the overflow bit is a real input, so the snap keeps the clamp's overflow term; timing treats it as a real path.
     - SAT miter in ``make snap-check``; sign-off ``equiv`` of ``kmr_meco``
