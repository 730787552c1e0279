=================================
Spare pool and metal-only ECO
=================================

Run pool-1 is the first full base with the spare pool of ``doc/plan.rst`` (Spare cells), built in the working build folder at eight threads with the flow of commit af26117.
Its revisions were built with the ECO stages of 1634a29 (metal-only) and of 94760c9 and the version just before it (cell, trials eco-18 and eco-19).
Every database up to the scan stage is run full-14's, unchanged, since the pool stage comes after it.
The stages from the pool on (pool, tree, routing, three repair rounds, finish) ran anew, and the two revisions were built on the result.
It is a development run, not the release run: the flow's final report of the base came from the version before the worst-hold line was corrected, and the revisions' stages ran beside other jobs.

Pool
----

.. image:: pool-1.png

The routed base of pool-1 (``make route-png``).


From ``build/flow/reports/spares.rpt``:

==========  =====  ========================  ========================
Island      Cells  x (um)                    y (um)
==========  =====  ========================  ========================
blur        482    3,032.8 to 3,148.7        1,134.2 to 1,256.6
csr         117    2,320.7 to 2,379.6        1,479.7 to 1,545.0
shadow      84     2,380.5 to 2,408.6        1,292.0 to 1,338.2
output      53     3,267.4 to 3,303.7        943.8 to 987.4
slice_0     53     291.2 to 330.7            821.4 to 862.2
slice_1     53     1,212.1 to 1,250.7        908.5 to 946.6
slice_2     53     1,786.6 to 1,828.0        935.7 to 979.2
slice_3     53     2,413.6 to 2,448.6        971.0 to 1,003.7
slice_4     53     3,109.6 to 3,147.3        1,069.0 to 1,104.3
slice_5     53     3,929.8 to 3,964.7        835.0 to 867.7
==========  =====  ========================  ========================

The pool is 1,054 cells (956 spares and 98 ties) of 6,884 um2: inv 100 + 54 (first and second drive), nand2 98 + 54, nor2 92 + 50, a21oi 68 + 40, o21ai 60 + 34, a22oi 24, o22ai 26, xor2 26, xnor2 24, mux2 22, buf_2 34, buf_4 34, dlygate4sd3 28, diode_2 32, sdfxtp 56 and conb 98.
Utilization is 45.72% without the pool and 45.82% with it (final report of the base).
The cell count of the Budgets table stays the synthesized 33,744.
``make spare-check`` passes on the pool database and ``make spare-check-bad`` fails on the copy with two XOR spares taken out (CI on a fresh clone of af26117 with an empty home, 20.6 minutes).

Base ``kmr``
------------

==========================================  ==========================  ==========================
Figure                                      full-14 (release 1.2)       pool-1
==========================================  ==========================  ==========================
Setup at ss, sign-off                       +0.1576 ns                  +0.3912 ns
Hold at ff, sign-off                        +0.0437 ns                  +0.0533 ns
Blur loop at ss, final report               +1.675 ns                   +1.597 ns
``clk`` insertion at ss                     2.985 to 3.920 ns           3.084 to 3.859 ns
``clk`` skew at ss                          0.935 ns                    0.775 ns
``ctl_clk`` at ss                           3.803 to 3.834 ns           3.873 to 3.890 ns
Tree cells                                  484                         478
Clock pins (``clk`` / ``ctl_clk``)          3,663 / 112                 3,703 / 128
Launch minus capture, three worst paths     +0.383, +0.362, +0.431 ns   +0.409, +0.388, +0.437 ns
Clock power, sign-off                       8.62 mW                     8.57 mW
Total power, sign-off                       111.03 mW                   111.19 mW
Static IR drop                              8.65 mV                     8.67 mV
Clock slew at tt                            136.4 ps                    136.6 ps
Cell area (sign-off)                        347,189 um2                 354,920 um2
==========================================  ==========================  ==========================

``signoff run signoff/kmr.toml`` on pool-1 passed 29 checks and failed only ``record``, since runs/signoff.csv holds release 1.2's figures: the cell area is 2.2% over full-14's with the pool in it, and the excepted endpoints are 1,795 against 1,785.
Equivalence, the RTL check, the netlist bench and the structure check passed with the pool and needed no setting.
The worst setup paths at ss were ``u_stream_in.period_count_q[3]`` to ``u_lb_guide.u_ram_b.address_q[8]`` (+0.391 ns), the same to ``u_ram_a.address_q[8]`` (+0.421 ns) and ``u_apply.flags_out[1]`` to ``u_morph.column_q[0][5]`` (+0.432 ns), with launch clocks 0.388 to 0.437 ns later than capture.

Clip-snap revision ``kmr_eco``
------------------------------

The first stage on the new base (trial eco-17) kept the pool in place.
The patch's new cells then had to legalise around the blur island, which sits where the plan keeps room for them, and the revision missed setup by 0.679 ns at ss on the blur loop (final report, loop +0.577 ns), with 215 cells added and 29 moved.
A revision on a new set of every mask has no use for the pool, so the stage now removes it first, and its ``[frozen]`` list excepts ``spare_*`` (``flow/eco.tcl``, ``signoff/kmr_eco.toml``).
That is the one change that the pool required of the stage.
Before that, the stage's procedures moved to ``flow/eco_common.tcl`` for the metal-only stage to share. Run on full-14's base, the stage so moved gave full-14's revision byte for byte (``final.def`` and stage summary).

Trial eco-18, with the pool removed, gave setup +0.032 ns at ss (``u_blur.retain_q[1]`` to ``u_blur.state_q[2]``, launch clock 0.361 ns later than capture), hold +0.051 ns at ff, and the blur loop at +1.117 ns, 0.480 ns below the base.
It added 215 cells and moved 22 (237, limit 250), resized 37 and removed 1,074 (the 20 cells that the patch replaces and the 1,054 of the pool).
Its sign-off failed only ``frozen``: three clock leaf buffers that had driven spare flops alone were swept with them and were not excepted.
The stage now removes such leaves with the pool and lists them (trial eco-19, the committed stage).
Eco-19's sign-off passed 29 checks, ``frozen`` among them, and failed ``slack`` and ``record``: setup missed by 0.0312 ns on the same path (``u_blur.retain_q[1]`` to ``u_blur.state_q[2]``, 2 of 8,024 endpoints), hold +0.0509 ns, 236 cells added or moved by sign-off's count (216 added and 22 moved by the stage's), and the loop at +1.109 ns.
Its layout differs from eco-18's only by the three leaves, removed before its edits rather than swept after them, and that moved the path by 63 ps.

Metal-only revision ``kmr_meco``
--------------------------------

The stage (``make eco-metal``) bound the cell-by-cell mapping of the snap to the pool on pool-1's routed base, in 2,889 s at four threads.
No cell was added, moved, resized or removed. It bound 242 spares, moved 17 cells to spares of the larger drive, used 45 spare buffers and 9 spare diodes, retired the 20 replaced cells with their inputs tied, emptied 2 tie nets and rerouted 464 nets, with no routing violation.

===========  ==================================================================================
Kind         Spares used, by island
===========  ==================================================================================
inv          blur 21 + 25, csr 4 + 2, slice_4 0 + 1 (first + second drive)
nand2        blur 21 + 26, csr 3 + 1
nor2         blur 15 + 22, csr 2 + 3, shadow 1 + 3, slice_3 3 + 1
a21oi        blur 12 + 18, csr 4 + 3
o21ai        blur 13 + 8, csr 7 + 1, slice_3 2 + 2
a22oi        blur 2
o22ai        blur 2, csr 2
xor2         blur 3
buf          blur 12 + 12, csr 4 + 4, shadow 2 + 3, slice_3 2 + 2, slice_4 2 + 2 (buf_2 + buf_4)
diode_2      blur 4, csr 4, slice_3 1
sdfxtp_1     csr 5, slice_3 4
===========  ==================================================================================

The longest net that the stage changed is ``core_rst_n``, the core reset, with a half-perimeter of 1,127 um: new reset terms join it, on the branch of its buffer tree that passes nearest.

``make eco-metal-scan-sim`` passed through every chain with ``ctl_clk`` equal to ``clk`` and at half rate: the nine bound flops joined chains 4 (525 flops), 5 (523) and 7 (117).

The revision misses setup. Its final report gives -4.089 ns at ss from ``u_blur.retain_q[1]`` to ``u_blur.state_q[8]`` (launch clock 0.355 ns later than capture), the blur loop at -3.016 ns and hold +0.014 ns at ff.
From the final adder's output ``u_blur.u_adder._123_`` to the state register the path runs through 17 spare cells in 7.06 ns, four of them spare buffers (2.2 ns) on nets that a spare's own drive could not take within the slew limit.
The snap costs the loop 4.61 ns in metal against 0.48 ns as a cell ECO, so the base's 1.0 ns reserve, set from the cell ECO, is far short. A metal-only snap with this pool implies a reserve of about 4.7 ns, which the base does not have.
The reasons are the depth that the spare kinds add (the patch's complex cells such as o2111ai and a311o become two or three spare cells each), the weak drives of the spares against the island's wire, and the buffers that the slew limit then calls for.

Sign-off of pool-1
------------------

========================  =============================  ==========================================  ==========================================
Check                     ``kmr``                        ``kmr_eco`` (trial eco-18)                  ``kmr_meco``
========================  =============================  ==========================================  ==========================================
Verdict                   FAIL, 29 passed                FAIL, 29 passed                             FAIL, 26 passed
Failed                    record                         frozen (three leaves), record               slack, electrical, antenna, goals, record
Setup at ss               +0.3912 ns                     +0.0317 ns                                  -4.0892 ns
Hold                      +0.0533 ns                     +0.0508 ns                                  +0.0142 ns
Equivalence, bench        pass                           pass                                        pass
Frozen                    not applicable                 clock_tree: 3 leaves removed                pass, 0 changes on every kept item
Changed cells (goal)      not applicable                 236 added or moved (at most 250)            2 removed (at most 0)
Nets rerouted             not applicable                 not reported                                527
Power                     111.19 mW, clock 8.57 mW       111.04 mW                                   111.24 mW
DRC, LVS                  pass                           pass                                        pass
========================  =============================  ==========================================  ==========================================

The base's and the cell revision's ``record`` failures compare pool-1 with release 1.2's recorded figures (cell area, excepted endpoints, changed cells), and ``kmr_meco`` has no recorded row yet.
In ``kmr_meco``, ``electrical`` lists 269 pins over the slew limit at ss (worst 2.23 ns, at the inputs that the snap's spares drive in the blur island) and 6 over capacitance (the four shadow-copy spare flops, bound in island slice_3, driving the blur unit 150 fF away).
``antenna`` lists 2 nets (``u_csr.eco_net36`` at a ratio of 486 against 400 on met2, ``snap_q[1]`` on met3).
The goal counts 2 cells removed: the two tie cells whose whole group of spares went into the patch, whose outputs the stage cut, so that they left the netlist. Keeping those nets is the next change to the stage and has not been run.
The base needed no setting for the pool in equivalence, the netlist bench or the structure check.

Not run on pool-1: ``signoff run --release`` on any level, ``make eco-repeat``, ``make eco-metal-repeat`` and ``make views``. They belong to the release 1.3 run.

Attempts before the run
-----------------------

The metal-only stage was tried on detailed-routed bases (``route_detail``, before the repair rounds), whose timing is a few tenths of a nanosecond worse than the finished base's, so these figures compare the attempts with each other only.

=========  ==================================================  ==========================================================================
Trial      Change                                              Result
=========  ==================================================  ==========================================================================
meco-1     Each unit's patch re-synthesised from the spare     167 logic cells. The snap path ran through ten spare cells after the
           kinds by ABC at 2.5 ns; pool of the smaller         final adder's outputs, since ABC had no arrival times and put the late
           drive only, kinds in bands across each island       adder bits at the start of its chains. Worst setup -6.61 ns on the
                                                               extracted revision, 13 antenna violations, no repair possible.
meco-2     The same binding with spare buffers taken from      Buffers came from islands up to 2,800 um away. Worst setup -27 ns on
           any island for nets over the slew limit             the estimate. Buffers are now taken within 100 um only.
meco-3     Cell-by-cell mapping (242 cells), the patch         63 changed nets over the slew or capacitance limit on the estimate,
           placed as a whole before binding, two drives in     32 after 15 moves to the larger drive; worst setup -0.068 ns on the
           the pool, kinds dealt out in turn, islands at ten   estimate. The island stood near full density, and the detailed route
           sites and one row                                   still had 1,803 violations after four iterations. Stopped.
meco-4     As meco-3, with the islands at twelve sites and     Routed with no violation. 18 moves to the larger drive and 45 spare
           two rows (116 by 122 um for the blur island),       buffers; worst setup -3.541 ns on the extracted revision before its
           mending on extracted parasitics as well             second mending round, -3.497 ns after it, 12 spare diodes, 1 antenna
                                                               violation left.
meco-5     As meco-4 with the patch re-synthesised by unit     176 cells bound, 9 moves to the larger drive, 44 spare buffers; worst
           (``--by-unit``)                                     setup -2.785 ns on the extracted revision before its second mending
                                                               round (stopped there to free the cores for pool-1's revisions).
=========  ==================================================  ==========================================================================

Jumpers to a higher layer (``repair_antennas -jumper_only``) mended none of the antennas in meco-4, and the pool's diodes mended all but one or two.
The by-unit mapping timed 0.76 ns better than the cell-by-cell mapping at the same point, but it needs six a22oi and six o22ai spares in the blur unit, where the pool holds six of each, not twice that, so the flow keeps the cell-by-cell mapping that the pool was sized for.

Trials after pool-1
-------------------

These ran on pool-1's routed base, at four threads unless stated, before the release 1.3 run.
The release run's base equals pool-1's database by database (``cmp`` of the scan, pool, tree and global-route databases of a first start of the release run that was stopped), so the trials' stages saw the release run's base.

==========  ============================================================  ==========================================================================
Trial       Change                                                        Result
==========  ============================================================  ==========================================================================
eco-20      Cell ECO: ``repair_timing -setup`` by sizing in each          Stopped with EST-0104 (inconsistent parasitics state): repair_timing
            extracted round                                               does not run on parasitics read from SPEF.
eco-21,     The stage's own sizing on extracted parasitics: each cell     No cell sized. The report listed one path a group in group order, so
eco-22      on the worst path tries its next size, swapped in the         the first path parsed was the reset port's (eco-21); sorted by slack,
            database alone, and the best swap stays                       the worst was a port path through four wire buffers, which no swap
                                                                          mended (eco-22, -0.101 ns by the stage's measure).
eco-23      As eco-22, listing each swap tried                            The four wire buffers gained nothing. The stage reads its port budgets
                                                                          from the clock arrival on the placement estimate, when the constraints
                                                                          were read; sign-off and the final report set them anew on extracted
                                                                          parasitics, and passed that path in eco-19.
eco-24      As eco-22 on register-to-register paths only (committed)      One base cell grown in place (``u_blur._3081_``, nor3_1 to nor3_2) took
                                                                          the register paths from -0.101 to +0.140 ns. 217 cells added and 23
                                                                          moved (240, limit 250), 39 resized. Final report: setup +0.195 ns at ss
                                                                          (``u_blur.retain_q[1]`` to ``u_blur.state_q[2]``), hold +0.051 ns at
                                                                          ff, blur loop +1.075 ns.
meco-6      Metal-only: a tie whose loads all went into the patch keeps   Run at three threads: ``signoff run --only frozen,goals`` passed
            its net, without loads, instead of losing it                  ``frozen`` and gave ``meco_cells_changed`` = 0 (pool-1: 2) and 533 nets
                                                                          rerouted. Setup -3.910 ns on the stage's measure. A first start of it
                                                                          stopped on a syntax error after its script was edited while it ran.
meco-7      Metal-only: after the patch is connected, each bound spare    Worse, and stopped at global route: -2.738 ns on the placement estimate
            on a path under +0.3 ns takes the spare of its function       after mending (pool-1's stage: -1.789 ns) and -4.582 ns at global route
            nearest to a pull weighted by the slack of its pins,          (-2.382 ns). Critical cells that took the near spares pushed other
            exchanging with cells a nanosecond less critical; and where   cells of the snap to far ones, and 56 inverter pairs (two stages each,
            no spare buffer is within 100 um, two free inverting spares   of the small drive) left 35 nets still over the slew limit after four
            stand in for one                                              rounds. Not kept.
==========  ============================================================  ==========================================================================

Trials after full-15
--------------------

These ran on pool-1's routed base, whose final database equals run full-16's byte for byte, at four threads and beside the release run, with the cell-by-cell mapping unless stated.
The figures are each stage's own final report at ss against meco-6's (the committed stage of full-15).
Meco-6's worst path showed where the loop lost most: ``u_blur._3378_``, an o21ai_0 of the base that drives the carry ``loop_carry[10]``, had two new loads on 38 fF of routed wire, so it slewed at 2.07 ns and took 1.70 ns, and its repair buffer 0.78 ns behind it. The mending buffer on that net sat among the new loads, so the weak driver still drove the whole wire, and a later move of one load's cell to the larger drive put that load back on the driver's net.

==========  ============================================================  ==========================================================================
Trial       Change                                                        Result
==========  ============================================================  ==========================================================================
meco-8      The mending buffer of a net is the free one nearest its       Setup -3.546 ns, loop -2.463 ns, hold at ff +0.053 ns (the port's worst
            driver, within 100 um, for base nets too (else within 100     hold path now has a buffer), no antenna violation, 241 pins over the slew
            um of the new loads); the unread input ``s_axil_wdata[27]``   limit and 6 over capacitance. The o21ai_0 still slewed at 1.73 ns: the
            meets a spare buffer before the patch                         load put back by the move to the larger drive stayed on it.
meco-9      As meco-8, and a cell that moves to the larger drive keeps    Setup -2.233 ns routed before the second mending round (meco-8: -3.537,
            the nets that its inputs reach at that moment (committed,     meco-6: -3.957) and -0.643 ns at global route (-2.284, -2.382). Final:
            678941e)                                                      setup -2.268 ns (``u_blur.retain_q[1]`` to ``u_blur.state_q[9]``), loop
                                                                          -1.158 ns, hold at ff +0.053 ns, 251 pins over the slew limit, 1 over
                                                                          capacitance, 2 antenna violations (``s_axil_wdata[27]`` on met4 from the
                                                                          port to its buffer 180 um away, and ``s_axil_wdata[7]``, a base net that
                                                                          the router rerouted beside it), 480 nets rerouted, 2,979 s.
meco-10     As meco-9 with each unit's patch re-synthesised from the      176 cells bound. Setup -1.646 ns, loop -0.502 ns, hold at ff +0.053 ns,
            spare kinds (``MECO_MAP_FLAGS=--by-unit``)                    245 pins over the slew limit, 2 over capacitance, no antenna violation,
                                                                          418 nets rerouted. It uses all six a22oi and all six o22ai spares of the
                                                                          blur island and five of its six xnor2, against the plan's rule of twice
                                                                          the need, so the flow keeps the cell-by-cell mapping that the pool was
                                                                          sized for.
meco-11     As meco-9 with spare diodes taken only within 100 um of the   Setup -2.222 ns, 3 antenna violations: three control nets found no diode
            net's first load                                              near and kept their violations. Not kept.
==========  ============================================================  ==========================================================================

With meco-9's stage the metal-only snap costs the loop 2.76 ns (1.597 to -1.158 ns), and 2.10 ns with the by-unit mapping of meco-10, against 4.45 ns in full-15.
The rest of the cost is in the snap's own chain. In meco-9 it runs through 17 spare cells, four of them buffers, from the final adder to the state register's reset gate in 6.25 ns, and five of its nets carry 108 to 180 um of routed wire for two to four pins, since the chain's cells are spread over the blur island.
Routing the changed nets through the finished layout lost 1.4 to 1.6 ns between global route and the extracted database in meco-9 and meco-10.

Release run full-17 (``runs/full-17.rst``) rebuilt the base from a clean checkout and ran meco-9's stage, as committed, on it: its setup, loop, hold, slew, capacitance, antenna and rerouted-net figures equal meco-9's (only the stage time differs).

Second plan: spares among the loop's cells
------------------------------------------

These runs follow the plan's rewritten Spare cells section: the loop's spares in clusters at the loop's own cells, in drives 2 and 4, and the snap as a gate netlist of spare kinds (``eco/snap_spares.v``).
They are development runs, each a build folder of its own at eight threads for the base and four for the metal-only stage, with other jobs beside them.
Every base reuses full-17's databases up to the scan stage, which no change touches, and runs the stages from the pool on anew.
The figures are the flow's final reports at ss (func mode) with sign-off's extraction rules; no sign-off was run on them.
"State" is the worst setup slack into the blur state registers from every start point, where the plan keeps the metal-only reserve; "loop" is from the state register to itself.

Bases
~~~~~

==========  ===================================================================  =========  =========  =========  ===========  =====================
Base        Pool and flow                                                        Setup      Loop       State      Tree cells   ``clk`` at ss, skew
==========  ===================================================================  =========  =========  =========  ===========  =====================
full-17     first pool (blur island of 438 drive-1 and drive-2 spares)           +0.391     +1.597     +0.462     478          3.084 to 3.859, 0.775
pool-2      15 loop clusters of 26 and a state cluster (b4b1a89)                 +0.149     +1.274     +0.149     497          3.157 to 3.926, 0.769
pool-3      pool-2 with the routed stages' repair rules                          +0.583     +1.588     +0.782     497          3.149 to 3.892, 0.744
pool-4      pool-3 with the read-back island and buf_8 beside the control and    +0.518     +1.667     +0.824     497          3.145 to 3.904, 0.759
            shadow registers
==========  ===================================================================  =========  =========  =========  ===========  =====================

In pool-2 the whole loss against full-17 sat on one cell: the post-route repair had put ``wire21874``, a dlymetal6s2s_1 delay cell, as a wire buffer on the final adder's net from ``u_adder._178_`` to ``_179_`` (0.425 ns), where the route had grown around the clusters; every worst path of the design then ran from ``u_blur.retain_q[1]`` into the state registers.
The repair rules of pool-3 (``flow/repair_rules.tcl``) bar the kit's delay cells from slew, capacitance and long-wire repair, and give the state registers 0.5 ns more setup uncertainty during the setup repair after global route.
They took the state registers from +0.149 to +0.782 ns and the design's worst path back to ``u_stream_in.period_count_q[3]`` (+0.583 ns).
.. image:: pool-4.png

The routed base of pool-4 (``make route-png``).

Pool-4's base meets the plan's limits: setup +0.518 ns, the loop +1.667 ns against 1.0 ns, and the state registers +0.824 ns against the metal-only reserve of 0.3 ns.
Its pool is 958 spares and 104 ties, 1,062 cells of 8,178 um2; utilization is 45.73% without it and 45.85% with it. ``make spare-check`` passes on it and ``make spare-check-bad`` fails as it must (``pool_counts`` and ``pool_need``).
The tree has 19 cells more than full-17's (497 against 478) over 3,699 clock pins (3,703 in full-17, which had 4 spare flops more): 4 clkbuf_16, 4 clkbuf_8, 3 clkbuf_4 and 10 clkdlybuf4s25_2 more, 2 clkbuf_2 and 3 clkdlybuf4s50_2 fewer, and 3 more of the other delay buffers, from the same tree script on the placement with the new pool.

Metal-only trials
~~~~~~~~~~~~~~~~~

Each row is ``make eco-metal-layout`` on the base named, with the stage at the state described.
The global-route figure is the stage's own check with every net's saved guides loaded (from meco-12 on), so it is comparable with the extracted figure beside it.

==========  ======  ================================================================  =============  =========  =====================================================
Trial       Base    Stage                                                             Global route   Final      Final: state, loop; slew pins at ss; antennas
==========  ======  ================================================================  =============  =========  =====================================================
meco-12     pool-2  snap netlist of b4b1a89, taps and trees bound by the rounds        -1.740         -1.019     -1.019, +0.212; 127; 0
meco-13     pool-2  taps bound at their drivers, the field pulls no cell               -0.573         -0.317     -0.317, +0.761; 106; 1
meco-14     pool-3  as meco-13, strongest buffer for loads over 200 um                -0.416         -0.239     -0.239, +0.418; 118; 0
meco-15     pool-2  as meco-14, mux2_4 for ``nsl``, mending buffer on the way          -0.535         -1.295     -1.295, -0.242; 93; 1
meco-16     pool-4  as meco-15, a base net's buffer within 30 um (2871fb3)             -0.481         +0.156     +0.156, +0.956; 68; 0
meco-17     pool-4  as meco-16, new flops at their unit's island (not kept)           -0.259         +0.108     +0.108, +0.803; 68; 2
meco-18     pool-4  as meco-17, a far net's next buffer among its loads (not kept)    -0.259         +0.108     +0.108, +0.803; 68; 2
meco-19     pool-4  flops at their island, pins join a tree at its nearest branch     -0.259         +0.201     +0.201, +1.188; 21; 0
meco-20     pool-4  as meco-19, field gates at their island, upstream nets first      -0.259         +0.517     +0.830, +1.542; 16; 0
meco-21     pool-4  as meco-20, routed mending in up to three rounds                   -0.259         +0.517     +0.833, +1.557; 11; 0
meco-22     pool-4  as meco-21, a free mux2 or or2 as a buffer where none is free      -0.259         +0.517     +0.834, +1.558; 0; 0
==========  ======  ================================================================  =============  =========  =====================================================

Every trial changed no cell (0 added, moved, resized or removed), bound the 220 cells of the patch and rerouted 391 to 413 nets.
What each trial's worst path showed:

- meco-12: the tap on ``loop_carry[12]`` sat 130 um from its o21ai_1 driver, in the cluster where the rounds pulled it towards its loads, and the net took three mending buffers (170 um, 1.08 ns of slew); the field's nets, 700 um long from the shadow registers, drew the comparison trees to the loop box's west edge.
- meco-13: the taps at their drivers and the field out of the pull took the global-route figure from -1.740 to -0.573 ns; the carry's mux2_2 for ``nsl`` took 0.85 ns for five loads, and mending buffers were taken up to 97 um off in the wrong direction.
- meco-14: on pool-3's base the state registers went from +0.782 to -0.239 ns; a mending buffer 90 um from the tap of ``loop_sum[13]`` (a weak xor2_1 base driver with 112 um of its own wire) cost 0.6 ns, and the trees' nets ran 50 to 90 um.

- meco-15: routed at -0.281 ns, but the second mending round after routing put buffers of the generic island 80 to 90 um south on the base nets of two taps (``loop_sum[13]``, ``loop_carry[14]``), and the final figure fell to -1.295 ns.
- meco-16: with a base net's mending buffer held within 30 um, the state registers end at +0.156 ns on the flow's final report (func mode at ss, sign-off's extraction rules), worst ``u_blur.retain_q[1]`` to ``u_blur.state_q[1]``; hold at ff +0.051 ns, the shift mode +14.0 ns, 414 nets rerouted, 39 mending buffers, 5 cells moved to a larger drive, 6 spare diodes, no antenna violation and no routing violation. The stage's own closing line reads -0.269 ns from a session that times the scan ports at the functional clock, which sign-off never does (the final report's mode). 68 pins at ss stay over the slew limit and none over capacitance: the four nets of the shadowed field (940 to 1,160 um, on buf_2 and buf_4 of the generic island south of the shadow registers, since the four new shadow flops were bound to that island's spare flops), a control base net from an o21ai_0 whose new load lies 95 um off with no free buffer within 30 um, the two base flops ahead of the new shadow flops in the scan chain, and base drivers of the loop that carry a tap pin at 0.51 to 0.55 ns.

On pool-4 the snap costs the state registers 0.67 ns (+0.824 to +0.156 ns) and the loop 0.71 ns (+1.667 to +0.956 ns), against a gain of 0.16 ns on the estimate of ``make snap-timing``: the taps and the last cells behave as estimated, but the comparison trees' cells spread over the loop's box by the supply of their kinds (one xor2 and two xnor2 in each cluster), with nets of 30 to 90 um, and weak base drivers carry the new pins.
Two more trials on pool-4, at eight and six threads, were not kept, and the committed stage is meco-16's:

- meco-17: each new flop bound to the spare flop of its clock nearest to its unit's island. The four shadow flops went to the shadow island and the field's nets took its buf_8, but each later mending round chained one more buffer at the driver (buf_8, buf_4, buf_2, buf_2), since the loop's clusters had no free buffer left among the field's loads, and a buf_2 drove 1,060 to 1,130 um at 1.7 ns of slew. Final report: setup +0.108 ns, loop +0.803 ns, 68 slew pins and 4 over capacitance at ss, 2 antenna violations, 419 nets rerouted.
- meco-18: as meco-17, with a far net that a spare buffer drives taking its next buffer among its loads. No free buffer lay within 100 um of the loads, so the rule fell back to the driver's side and chained as before; its final report equals meco-17's (setup +0.108 ns, 68 slew pins, 4 over capacitance, 2 antenna violations, 419 nets rerouted).

The field's four nets need a buffer free among the loop's loads after the taps and mending have taken theirs, or a stronger driver than the pool offers beside the shadow registers.

The records of meco-16 to meco-18 show that the stage, not the pool, put the field's loads in three places and took the loop's buffers early, so the next trials changed the stage on the same base:

- meco-19: the new flops bound at their unit's island (as meco-17); a new pin on a base net with a buffer tree joins the branch whose base pin lies nearest, where the common rule measured each branch by its pins' box with the new pins inside it, so that the reset tree's root, which had taken the shadow gates' far pins, always won (33 pins moved onto branches against 5 in meco-16); the binding's pull and start place take such a net at its nearest branch pin, not at its root; an input port is taken behind its hold buffer and its input buffer (meco-16 had put a new load between the two, on a dlygate4sd3_1); a weak base driver (drive 0 or 1) whose every load is new gives its function to a free spare of its kind among the loads, its own inputs tied (the register file's o21ai_0 of meco-16); a base net that a tap loads puts its base loads behind the tap; a new driver keeps its near loads where others lie over 200 um off, and no weaker buffer goes behind a spare buffer. Final report: setup +0.201 ns, loop +1.188 ns, hold at ff +0.051 ns, 21 slew pins at ss on five nets (0.51 to 0.61 ns), none over capacitance, no antenna violation, 402 nets rerouted. The shadow field's gates were pulled half-way to the register file, so both the register file's four nets and the gates' nets to the shadow flops took that island's buffers, and the first mending round also put buffers on four loop nets whose gates read the field's still unbuffered nets.
- meco-20: as meco-19, with the gates that form a field register's next value held at the register's island, and each mending round taking only the nets whose driver has no input on another net over the limit. Final report: setup +0.517 ns, the state registers +0.830 ns, loop +1.542 ns, hold at ff +0.051 ns, 16 slew pins at ss on three nets (0.50 to 0.51 ns: a repair buffer of the register file with three new loads and no free buffer within 30 um, the tap-loaded o21ai_0 of ``loop_carry[10]``, a readback nor2_2), none over capacitance, no antenna violation, 420 nets rerouted, 32 spare buffers, 8 cells moved to a larger drive, 3 spare diodes.

The loop's chain after the final adder in meco-20 (``flow/loop_chain.tcl``, the worst path at ss through ``u_blur.u_adder`` into the state registers, ``u_blur.retain_q[1]`` to ``u_blur.state_q[6]``)::

  cell                       master     output net          pins  wire um  hop ns
  u_blur.u_adder._222_       xor2_4     u_blur.total[18]       2     42.3       -
  spare_loop_1_5_inv_2_0     inv_2      u_blur.meco_ovf_n      3     35.5   0.192
  spare_loop_0_5_nand2_2_3   nand2_2    u_blur.meco_r_1        6     76.7   0.331
  spare_loop_1_4_o21ai_2_2   o21ai_2    u_blur._1350_          2     34.2   0.391
  u_blur._2923_              nor2_1     u_blur._67_            2      5.5   0.144
  cells after the final adder 4, routed wire 194.2 um, slack at ss +0.860 ns

On the base pool-4 the same path runs through the repair buffer ``place12427`` (buf_12, 10 pins, 88.8 um), the clamp's or2_2 (0.736 ns), an inv_1 and the reset gate, four cells and 145.7 um, at +0.824 ns.
- meco-21: as meco-20, with the mending after routing in up to three rounds, each on a new extraction and upstream nets first, and the fourth extraction only judged. Final report: setup +0.517 ns, the state registers +0.833 ns, loop +1.557 ns, hold at ff +0.051 ns, 11 slew pins on one net (the register file's repair buffer ``place18273``, a buf_2 with seven base loads and three new ones, at 0.507 ns), none over capacitance, no antenna violation, 433 nets rerouted.
- meco-22 (the stage committed in 1931277, which differs from it in one comment): as meco-21, with a free mux2 (select on its tie, X following A0) or or2 (B on its tie) serving as a buffer where no spare buffer is free in reach. ``spare_csr_mux2_1_0``, 10 um from ``place18273``, took its three new loads, and ``spare_readback_mux2_1_0`` a readback net in the second round. Final report: setup +0.517 ns, the state registers +0.834 ns, loop +1.558 ns, hold at ss +0.259 ns and at ff +0.051 ns, no pin over the slew or capacitance limit, no antenna violation, no routing violation, 0 cells added, moved, resized or removed, 432 nets rerouted, stage time 3,250 s (four threads).

The stage of meco-22 used 260 spares (count x drive, by island; the loop's clusters together)::

  buf     57  loop 21x2 + 10x4, state 2x4 + 2x8, csr 4x2 + 4x4 + 2x8, readback 4x2 + 2x4, shadow 4x8, slice_4 1x2 + 1x4
  nand2   43  loop 30x2 + 7x4, state 2x4, csr 1x2, readback 1x1 + 2x2
  o21ai   43  loop 27x2, state 3x2, csr 2x1 + 3x2, readback 2x1 + 2x2, shadow 3x1 + 1x2
  nor2    39  loop 19x2 + 6x4, state 1x4, csr 1x1 + 2x2, readback 2x2, shadow 4x1 + 4x2
  a21oi   18  loop 11x2, csr 2x1 + 1x2, readback 3x1 + 1x2
  inv     17  loop 6x2 + 5x4, csr 3x1 + 3x2
  xnor2   16  loop 13x2, state 3x2
  sdfxtp   9  csr 5, shadow 4
  xor2     8  loop 8x2
  mux2     5  loop 1x2, state 2x4, csr 1x1, readback 1x1
  diode    3  csr 1, readback 2
  o22ai    2  csr 2

Its longest changed net is ``snap_q[3]_spare18``, a field net from a buf_8 of the shadow island to the loop, 899.8 um half-perimeter.
Its chain after the final adder equals meco-20's cell for cell (slack +0.865 ns through the adder).

Development sign-off of meco-21 and meco-22: ``signoff run signoff/kmr_meco.toml`` on a copy of each trial's folder, with the cell revision's netlist and sources of run full-18, whose base database equals pool-4's byte for byte; these are not release runs.

- meco-21, with the pending rows of 73afbb7: SIGNOFF FAIL, 28 checks passed; ``electrical`` open on the 11 pins of ``place18273``'s net (0.5069 ns at ss in both modes), ``slack`` failing on the pending row ``kmr_meco:slack`` (nothing failed under it: setup +0.5175 ns), ``record`` failing against full-17's figures. Frozen, goals (0 cells changed), equivalence, bench, antenna, DRC and LVS pass.
- meco-22, with this commit's pending rows (the two ``kmr_meco`` rows removed): SIGNOFF FAIL, 30 checks passed and only ``record`` failed: setup +0.5175 ns at ss and hold +0.0512 ns at ff, no pin over the slew or capacitance limit, no antenna, DRC or LVS error, 0 cells added, moved, resized or removed, 439 nets rerouted, 111.50 mW of which 8.82 mW in the clock network, 8.69 mV of IR drop. ``record`` compared with the figures recorded in the tree it ran from, full-17's (setup, rerouted nets and excepted endpoints differ); only a release run with ``--record`` writes new ones. ``make eco-metal-scan-sim MECO_BUILD=build/meco-22`` passed through every chain with ``ctl_clk`` equal to ``clk`` and at half rate: the four shadow flops joined chain 4 (526 flops), the five register-file flops chain 7 (117), 0 bits wrong.

The same stage built again in a folder of its own on the same base (``make eco-metal-layout MECO_BUILD=build/meco-22r``, four threads) wrote the same DEF byte for byte and the same stage summary but for its time, the comparison that ``make eco-metal-repeat`` makes; its final report and GDS were not made.
