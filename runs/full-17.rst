=============================================================================
full-17: release 1.3 run, clean-checkout make signoff of dcc39fe (spare pool)
=============================================================================

Run full-17 was one ``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--record`` on a fresh clone of dcc39fe, with an empty build folder, an empty home and the lock beside the clone.
It started at 14:00 on a machine that held no earlier build, the base reached its final report at 15:41 (101 minutes), and the make run ended at 17:23 with status 0.
The cell and metal-only stages ran at four threads beside the base's sign-off, and the second stage of each repeat ran in its own folder beside them.
The base's figures, its final report's worst paths and its layout picture equal those of run full-15 (``runs/route.png`` and the picture that this run drew are the same file byte for byte), and ``record`` wrote the same lines of ``runs/signoff.csv`` for ``kmr`` and ``kmr_eco`` as full-15 did.
The metal-only stage is that of 678941e, the first release run of it; its setup, loop, hold, slew, capacitance, antenna and rerouted-net figures equal trial meco-9's (``runs/pool.rst``).

The make run's own verdicts:

- ``kmr``: SIGNOFF PASS, 29 checks passed; ``record`` wrote 19 figures.
- ``kmr_eco``: SIGNOFF PASS, 30 checks passed; ``record`` wrote 20 figures.
- ``kmr_meco``: SIGNOFF OPEN, 27 checks passed, with ``antenna``, ``slack`` and ``electrical`` open on their pending rows; frozen, goals (0 cells changed), equivalence, bench, scan, DRC and LVS pass. ``record`` wrote 21 figures.

Later commits change only records and documents; no design, flow, constraint or pending file differs from dcc39fe.

Spare pool
----------

From ``build/flow/reports/spares.rpt`` and the base's final report, the same as full-15's:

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

==============  ===================  ==============  ===================
Kind            Count (drive 1 + 2)  Kind            Count
==============  ===================  ==============  ===================
inv             100 + 54             a22oi_1         24
nand2           98 + 54              o22ai_1         26
nor2            92 + 50              xor2_1          26
a21oi           68 + 40              xnor2_1         24
o21ai           60 + 34              mux2_1          22
buf             34 (buf_2) + 34      dlygate4sd3_1   28
                (buf_4)
diode_2         32                   sdfxtp_1        56
conb_1 (ties)   98
==============  ===================  ==============  ===================

1,054 cells (956 spares and 98 ties), 6,884 um2.
Utilization is 45.72% of the core without the pool and 45.82% with it, and standard cells take 354,923 um2 with the pool.
The cell row of the Budgets table stays the synthesized 33,744.

The snap's use of the pool
--------------------------

From ``build/meco/reports/eco_metal_pool.rpt`` (first + second drive where the pool has two):

===========  ==================================================================================
Kind         Spares used, by island
===========  ==================================================================================
inv          blur 21 + 25, csr 4 + 2, slice_4 0 + 1
nand2        blur 20 + 27, csr 3 + 1
nor2         blur 15 + 22, csr 2 + 3, shadow 1 + 3, slice_3 3 + 1
a21oi        blur 12 + 18, csr 4 + 3
o21ai        blur 13 + 8, csr 5 + 3, slice_3 2 + 2
a22oi        blur 2
o22ai        blur 2, csr 2
xor2         blur 3
buf          blur 12 + 12, csr 4 + 4, shadow 2 + 3, slice_3 2 + 2, slice_4 2 + 2 (buf_2 + buf_4)
diode_2      blur 1, csr 4, shadow 4, slice_3 1
sdfxtp_1     csr 5, slice_3 4
===========  ==================================================================================

297 spares in all: 242 bound to the snap's cells (20 of them moved to the larger drive), 44 spare buffers that mend slew, one spare buffer (``spare_csr_buf_2_2``) between the unread input ``s_axil_wdata[27]`` and the patch, and 10 spare diodes. 20 replaced cells stay in place with their inputs tied, and two tie cells whose whole group went into the patch keep their nets without loads.
The longest net that the stage made or changed is ``core_rst_n``, the core reset, with a half-perimeter of 1,127.4 um: the new flops' reset terms join it on the branch of its buffer tree that passes nearest.
The stage's own count (``build/meco/reports/eco_summary.rpt``): 0 cells added, moved, resized or removed, 480 nets rerouted (sign-off counts 533), no routing violation, 2 antenna violations, stage time 2,691 s.
On the way the stage read setup -0.643 ns at global route and -2.233 ns once routed, before its second mending round.

Worst paths by level
--------------------

From each level's final report at ss (func mode). Launch and capture are the ``clk`` arrivals at the two registers in ns, and both clocks of every path are ``clk``.

=========  ===========================================================================  =========  =======  ========
Level      Path                                                                         Slack      Launch   Capture
=========  ===========================================================================  =========  =======  ========
kmr        ``u_stream_in.period_count_q[3]`` to ``u_lb_guide.u_ram_b.address_q[8]``     +0.391 ns  3.901    3.491
kmr        ``u_stream_in.period_count_q[3]`` to ``u_lb_guide.u_ram_a.address_q[8]``     +0.421 ns  3.901    3.513
kmr        ``u_apply.flags_out[1]`` to ``u_morph.column_q[0][5]``                       +0.432 ns  3.709    3.272
kmr_eco    ``u_blur.retain_q[1]`` to ``u_blur.state_q[2]``                              +0.195 ns  3.726    3.369
kmr_eco    ``u_blur.retain_q[1]`` to ``u_blur.state_q[0]``                              +0.220 ns  3.726    3.369
kmr_eco    ``u_blur.retain_q[1]`` to ``u_blur.state_q[8]``                              +0.238 ns  3.726    3.370
kmr_meco   ``u_blur.retain_q[1]`` to ``u_blur.state_q[9]``                              -2.268 ns  3.754    3.388
kmr_meco   ``u_blur.retain_q[1]`` to ``u_blur.state_q[8]``                              -2.222 ns  3.754    3.388
kmr_meco   ``u_blur.retain_q[1]`` to ``u_blur.state_q[0]``                              -2.158 ns  3.754    3.388
=========  ===========================================================================  =========  =======  ========

Sign-off's worst setup path at ss is the first of each level, at +0.3912 ns (``kmr``), +0.1952 ns (``kmr_eco``) and -2.2681 ns (``kmr_meco``, 10 of 8,024 endpoints missing, 21.24 ns in all).

Worst hold at ff, final report: ``u_coef.guide_10[1]`` to ``u_coef.guide_11[1]`` at +0.053 ns (``kmr``, ``clk`` at 1.227 and 1.425 ns), ``s_axil_awaddr[4]`` to ``u_csr.s_axil_bresp[1]`` at +0.051 ns (``kmr_eco``, ``ctl_clk`` port to register), ``u_coef.guide_10[1]`` to ``u_coef.guide_11[1]`` at +0.053 ns (``kmr_meco``).
Sign-off's worst hold at ff: +0.0533 ns (``kmr``), +0.0509 ns (``kmr_eco``, ``s_axil_bready`` to ``u_csr.s_axil_bvalid``) and +0.0533 ns (``kmr_meco``). The spare buffer behind ``s_axil_wdata[27]`` took away full-15's +0.016 ns hold path of ``kmr_meco``, and sign-off's ``port_buffers`` item now passes on it.

Blur loop
---------

=========  ==================  ===========================
Level      Loop slack at ss    Cost against the base
=========  ==================  ===========================
kmr        +1.597 ns           (the plan's reserve 1.0 ns)
kmr_eco    +1.075 ns           0.522 ns
kmr_meco   -1.158 ns           2.755 ns
=========  ==================  ===========================

The metal-only snap costs the loop 2.76 ns, 2.8 times the 1.0 ns reserve that the plan set from the cell ECO's cost (4.45 ns in full-15).
With this pool and this mapping a metal-only snap implies a reserve of about 2.8 ns, which the base does not have; with each unit's patch re-synthesised from the spare kinds (trial meco-10) it costs 2.10 ns, but takes more of the blur island's spares than the plan's rule of twice the need leaves.

Frozen figures
--------------

From each revision's sign-off (``frozen`` and ``goals``):

========================  =====================================  =====================================
Figure (sign-off)         ``kmr_eco``                            ``kmr_meco``
========================  =====================================  =====================================
Kept                      outline, pins, pin order, placement,   outline, pins, pin order, clock tree,
                          clock tree, met5                       base layers, met5
Changes on kept items     0 on each                              0 on each
Cells added               215                                    0
Cells moved               23                                     0
Cells resized             39                                     0
Cells removed             1,045 (20 replaced, 1,025 of the pool  0
                          and its leaves)
Nets rerouted             694                                    533
Goal                      238 added or moved (at most 250)       0 added, moved, resized or removed (at most 0)
========================  =====================================  =====================================

Against full-14
---------------

=================================  ====================  ====================  ====================  ====================  ====================
Figure (sign-off unless marked)    ``kmr`` full-14       ``kmr`` full-17       ``kmr_eco`` full-14   ``kmr_eco`` full-17   ``kmr_meco`` full-17
=================================  ====================  ====================  ====================  ====================  ====================
Setup at ss                        +0.1576 ns            +0.3912 ns            +0.0815 ns            +0.1952 ns            -2.2681 ns
Hold at ff                         +0.0437 ns            +0.0533 ns            +0.0418 ns            +0.0509 ns            +0.0533 ns
Blur loop (final report)           +1.675 ns             +1.597 ns             +0.996 ns             +1.075 ns             -1.158 ns
Cell area                          347,189 um2           354,923 um2           348,852 um2           349,764 um2           354,923 um2
Cells changed (goal)                                                           230                   238                   0
Power                              111.03 mW             111.19 mW             111.10 mW             111.01 mW             111.24 mW
Clock network power                8.62 mW               8.57 mW               8.62 mW               8.48 mW               8.57 mW
Wire length                        1,499,390 um          1,507,670 um          1,516,460 um          1,515,400 um          1,536,180 um
Timed endpoints                    16,062                16,067                16,098                16,103                16,105
``clk`` insertion at ss (report)   2.985 to 3.920 ns     3.084 to 3.859 ns     not recorded          3.084 to 3.859 ns     3.084 to 3.859 ns
Tree cells (report)                484                   478                   not recorded          475                   478
IR drop                            8.65 mV               8.67 mV               8.66 mV               8.65 mV               8.67 mV
Clock slew at tt                   136.4 ps              136.6 ps              136.4 ps              136.6 ps              136.6 ps
Verdict of the make run            SIGNOFF PASS          SIGNOFF PASS          SIGNOFF PASS          SIGNOFF PASS          SIGNOFF OPEN
=================================  ====================  ====================  ====================  ====================  ====================

Wire lengths of full-17 are the recorded figures (six digits).

Release runs, repeats and views
-------------------------------

After the make run, on its build and from the same clone, each with its own ``--out``:

``signoff run signoff/kmr.toml --release`` (run beside the metal-only stage)::

  PASS  lock         3 of 3 items passed, 1 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS kmr: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff run signoff/kmr_eco.toml --release``::

  PASS  lock         2 of 2 items passed, 1 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS kmr_eco: 31 passed; not applicable: rebuilt, levels, faults

``signoff run signoff/kmr_meco.toml --release``, which an open row bars by definition::

  PASS  lock         2 of 2 items passed, 1 s
  FAIL  antenna      0 of 1 items passed, 164 s
  FAIL  electrical   11 of 19 items passed, 227 s
  FAIL  slack        35 of 36 items passed, 235 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF FAIL kmr_meco (not signed off): 28 passed; failed: antenna, slack, electrical; not applicable: rebuilt, levels, faults

The ``kmr_meco`` items that fail: setup at ss -2.2681 ns (10 of 8,024 endpoints); slew at ss 251 pins over 0.5 ns (worst ``spare_csr_buf_4_2/A`` at 1.886 ns, driven by the base cell ``u_csr._673_``, whose output also carries 34.5 fF against 26.6 fF), at tt 60 pins and at ff 7, in both modes; antenna ``s_axil_wdata[27]`` on met4 at ``spare_csr_buf_2_2/A`` (ratio 3,769 against 2,948) and ``s_axil_wdata[7]`` on met2 at ``wire12366/A`` (483 against 400).
The release runs read 8.57 mW of clock network power of 111.19 mW (``kmr``), 8.48 mW of 111.01 mW (``kmr_eco``) and 8.57 mW of 111.24 mW (``kmr_meco``), 136.6 ps of clock slew at tt on each, and 8.67, 8.65 and 8.67 mV of IR drop.

``make eco-repeat``, with the second stage built beforehand in its own folder by the same rule (``make eco ECO_BUILD=build/eco-repeat``, beside the make run)::

  cmp build/eco/final.def build/eco-repeat/final.def
  ECO REPEAT PASS: build/eco-repeat equals build/eco

``make eco-metal-repeat``, with the second stage built beforehand in its own folder by the same rule (``make eco-metal-layout MECO_BUILD=build/meco-repeat``, beside the first)::

  cmp build/meco/final.def build/meco-repeat/final.def
  ECO METAL REPEAT PASS: build/meco-repeat equals build/meco

``make views`` wrote every view of the three revisions and read each back (45 readback lines), each Liberty mode and corner in a session of its own. First lines of each revision, ``kmr``, ``kmr_eco`` and ``kmr_meco``::

  view kmr_top.gds: read, top cell kmr_top, 4240.28 x 1697.28 um, 354 cells, 51 layers
  view kmr_top.ss_100C_1v60.lib: read, 230 arcs, 145 of 169 ports timed, clk and ctl_clk with insertion delay
  view kmr_top.shift.ss_100C_1v60.lib: read, 80 arcs, 70 of 169 ports timed, clk and ctl_clk with insertion delay
  view kmr_top.gds: read, top cell kmr_top, 4240.28 x 1697.28 um, 356 cells, 51 layers
  view kmr_top.ss_100C_1v60.lib: read, 232 arcs, 146 of 169 ports timed, clk and ctl_clk with insertion delay
  view kmr_top.shift.ss_100C_1v60.lib: read, 80 arcs, 70 of 169 ports timed, clk and ctl_clk with insertion delay
  view kmr_top.gds: read, top cell kmr_top, 4240.28 x 1697.28 um, 354 cells, 51 layers
  view kmr_top.ss_100C_1v60.lib: read, 232 arcs, 146 of 169 ports timed, clk and ctl_clk with insertion delay
  view kmr_top.shift.ss_100C_1v60.lib: read, 80 arcs, 70 of 169 ports timed, clk and ctl_clk with insertion delay

``runs/signoff.csv`` holds the figures that the three ``--record`` runs wrote (the ``kmr`` and ``kmr_eco`` lines unchanged from full-15), and ``runs/route.png`` is the layout picture of the base that this run drew.

Earlier runs of the same base
-----------------------------

Run full-16, a clean checkout of 350ef54 with the metal-only stage of full-15, ran the same way on the machine before this one (240 minutes, status 0): SIGNOFF PASS on ``kmr`` (29 checks) and ``kmr_eco`` (30 checks), SIGNOFF OPEN on ``kmr_meco`` (27 checks, setup -3.9104 ns as in full-15), and its final database equalled pool-1's byte for byte. That machine was replaced before the run's records were written, so only those figures, noted from its reports, remain (``runs/runs.rst``).
