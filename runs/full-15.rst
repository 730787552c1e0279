=============================================================================
full-15: release 1.3 run, clean-checkout make signoff of d284f2c (spare pool)
=============================================================================

Run full-15 was one ``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--record`` on a fresh clone of d284f2c, with an empty build folder, an empty home and the lock beside the clone, started at 04:04; it ended at 07:34 with a failing status.
The base took 113 minutes to its final report; the cell and metal-only stages ran at four threads beside the base's sign-off.
Every base database equals run pool-1's byte for byte (``cmp`` of the final database, the final report and the layout picture), so the base's figures are pool-1's.
The cell revision's DEF equals trial eco-24's, and the metal-only revision's final report equals trial meco-6's.

The make run's own verdicts:

- ``kmr``: SIGNOFF FAIL, 29 checks passed and ``record`` failed only because the committed pending list still held the row ``kmr:record``, under which nothing failed any more (``nothing fails under the pending row kmr:record: remove the row``). The run wrote the base's figures to ``runs/signoff.csv``.
- ``kmr_eco``: SIGNOFF FAIL, 29 checks passed and ``slack`` and ``record`` failed only on the stale rows ``kmr_eco:slack`` and ``kmr_eco:record``; slack itself passed at +0.1952 ns.
- ``kmr_meco``: no verdict. Its sign-off was killed by the kernel for want of memory at 07:16, after 26 checks had reported, while other runs of this record shared the machine (the cell revision's second sign-off, the views and the repeat of the metal-only stage).

So the one ``make signoff`` did not give SIGNOFF PASS on any level.
The stale rows were removed (commits 610deb6 and 070ddea), and each level's sign-off was run again on the same build folder from a clone of the later commit, whose design, flow and constraint files equal d284f2c's:

- ``signoff run signoff/kmr.toml --release``: SIGNOFF PASS, 30 checks, record and lock among them.
- ``signoff run signoff/kmr_eco.toml --record``: SIGNOFF PASS, 30 checks; then ``--release``: SIGNOFF PASS, 31 checks.
- ``signoff run signoff/kmr_meco.toml --record``: SIGNOFF OPEN, 27 checks passed, with ``antenna``, ``slack`` and ``electrical`` open on their pending rows; frozen, goals (0 cells changed), equivalence, bench, DRC and LVS pass.


Later commits change only the pending list, the records and documents, and the view readback (c117d23, one session a mode); no design, flow or constraint file differs from d284f2c.

Spare pool
----------

From ``build/flow/reports/spares.rpt`` and the base's final report, the same as pool-1's:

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
Utilization 45.72% of the core without the pool and 45.82% with it; standard cells 354,923 um2 with the pool.
The cell row of the Budgets table stays the synthesized 33,744.

The snap's use of the pool
--------------------------

From ``build/meco/reports/eco_metal_pool.rpt`` (first + second drive where the pool has two):

===========  ==================================================================================
Kind         Spares used, by island
===========  ==================================================================================
inv          blur 21 + 25, csr 4 + 2, slice_4 0 + 1
nand2        blur 21 + 26, csr 3 + 1
nor2         blur 15 + 22, csr 2 + 3, shadow 1 + 3, slice_3 3 + 1
a21oi        blur 12 + 18, csr 4 + 3
o21ai        blur 13 + 8, csr 7 + 1, slice_3 2 + 2
a22oi        blur 2
o22ai        blur 2, csr 2
xor2         blur 3
buf          blur 12 + 12, csr 4 + 4, shadow 2 + 3, slice_3 2 + 2, slice_4 2 + 2 (buf_2 + buf_4)
diode_2      blur 5, csr 4, slice_3 1
sdfxtp_1     csr 5, slice_3 4
===========  ==================================================================================

297 spares in all: 242 bound to the snap's cells (17 of them moved to the larger drive), 45 spare buffers and 10 spare diodes. 20 replaced cells stay in place with their inputs tied, and two tie cells whose whole group went into the patch keep their nets without loads.
The longest net that the stage made or changed is ``core_rst_n``, the core reset, with a half-perimeter of 1,127.4 um: the new flops' reset terms join it on the branch of its buffer tree that passes nearest.
The stage's own count: 0 cells added, moved, resized or removed, 466 nets rerouted, no routing violation, 1 antenna violation (``snap_q[1]``), stage time 2,485 s.

Worst paths by level
--------------------

From each level's final report at ss (func mode); launch and capture are the ``clk`` arrivals at the two registers.

=========  ===========================================================================  =========  =======  ========
Level      Path                                                                         Slack      Launch   Capture
=========  ===========================================================================  =========  =======  ========
kmr        ``u_stream_in.period_count_q[3]`` to ``u_lb_guide.u_ram_b.address_q[8]``     +0.391 ns  3.901    3.491
kmr        ``u_stream_in.period_count_q[3]`` to ``u_lb_guide.u_ram_a.address_q[8]``     +0.421 ns  3.901    3.513
kmr        ``u_apply.flags_out[1]`` to ``u_morph.column_q[0][5]``                       +0.432 ns  3.709    3.272
kmr_eco    ``u_blur.retain_q[1]`` to ``u_blur.state_q[2]``                              +0.195 ns  3.726    3.369
kmr_eco    ``u_blur.retain_q[1]`` to ``u_blur.state_q[0]``                              +0.220 ns  3.726    3.369
kmr_eco    ``u_blur.retain_q[1]`` to ``u_blur.state_q[8]``                              +0.237 ns  3.726    3.370
kmr_meco   ``u_blur.retain_q[1]`` to ``u_blur.state_q[9]``                              -3.910 ns  3.823    3.457
kmr_meco   ``u_blur.retain_q[1]`` to ``u_blur.state_q[8]``                              -3.828 ns  3.823    3.457
kmr_meco   ``u_blur.retain_q[1]`` to ``u_blur.state_q[0]``                              -3.790 ns  3.823    3.457
=========  ===========================================================================  =========  =======  ========

Both clocks of every path are ``clk``. Sign-off's worst setup path at ss is the first of each level, at +0.3912 ns (``kmr``), +0.1952 ns (``kmr_eco``) and -3.9104 ns (``kmr_meco``).

Worst hold at ff, final report: ``u_coef.guide_10[1]`` to ``u_coef.guide_11[1]`` at +0.053 ns (``kmr``), ``s_axil_bready`` to ``u_csr.s_axil_bvalid`` at +0.051 ns (``kmr_eco``), ``s_axil_wdata[27]`` to ``spare_csr_sdfxtp_1_9`` (the bound flop of ``u_csr.snap[3]``) at +0.016 ns (``kmr_meco``).

Blur loop
---------

=========  ==================  ===========================
Level      Loop slack at ss    Cost against the base
=========  ==================  ===========================
kmr        +1.597 ns           (the plan's reserve 1.0 ns)
kmr_eco    +1.075 ns           0.522 ns
kmr_meco   -2.849 ns           4.446 ns
=========  ==================  ===========================

The metal-only snap costs the loop 4.45 ns, 4.4 times the 1.0 ns reserve that the plan set from the cell ECO's cost. With this pool and this mapping a metal-only snap implies a reserve of about 4.5 ns, which the base does not have.
Trial meco-7 (``runs/pool.rst``) tried timing-driven binding and inverter pairs in place of missing buffers and timed worse.

Frozen figures
--------------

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
Figure (sign-off unless marked)    ``kmr`` full-14       ``kmr`` full-15       ``kmr_eco`` full-14   ``kmr_eco`` full-15   ``kmr_meco`` full-15
=================================  ====================  ====================  ====================  ====================  ====================
Setup at ss                        +0.1576 ns            +0.3912 ns            +0.0815 ns            +0.1952 ns            -3.9104 ns
Hold at ff                         +0.0437 ns            +0.0533 ns            +0.0418 ns            +0.0509 ns            +0.0163 ns
Blur loop (final report)           +1.675 ns             +1.597 ns             +0.996 ns             +1.075 ns             -2.849 ns
Cell area                          347,189 um2           354,923 um2           348,852 um2           349,764 um2           354,923 um2
Cells changed (goal)                                                           230                   238                   0
Power                              111.03 mW             111.19 mW             111.10 mW             111.01 mW             111.25 mW
Clock network power                8.62 mW               8.57 mW               8.62 mW               8.48 mW               8.58 mW
Wire length                        1,499,390 um          1,507,674 um          1,516,460 um          1,515,403 um          1,537,584 um
Timed endpoints                    16,062                16,067                16,098                16,103                16,107
``clk`` insertion at ss (report)   2.985 to 3.920 ns     3.084 to 3.859 ns     not recorded          3.084 to 3.859 ns     3.084 to 3.859 ns
Tree cells (report)                484                   478                   not recorded          475                   478
IR drop                            8.65 mV               8.67 mV               8.66 mV               8.65 mV               8.67 mV
Verdict of the make run            SIGNOFF PASS          FAIL (stale row)      SIGNOFF PASS          FAIL (stale rows)     none (killed)
Verdict, rerun on the build        SIGNOFF PASS          SIGNOFF PASS          SIGNOFF PASS          SIGNOFF PASS          SIGNOFF OPEN
=================================  ====================  ====================  ====================  ====================  ====================

Release runs, repeats and views
-------------------------------

``signoff run signoff/kmr.toml --release`` on the run's build, with the lock beside the clone::

  PASS  lock         3 of 3 items passed, 1 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS kmr: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff run signoff/kmr_eco.toml --release``, after its ``--record`` run::

  PASS  lock         2 of 2 items passed, 1 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS kmr_eco: 31 passed; not applicable: rebuilt, levels, faults

The release runs read 8.57 mW of clock network power of 111.19 mW (``kmr``) and 8.48 mW of 111.01 mW (``kmr_eco``), 136.6 ps of clock slew at tt and 8.67 and 8.65 mV of IR drop.
``signoff run signoff/kmr_meco.toml --release`` was not run: the revision's open rows (slack, electrical, antenna) bar a release by definition, so it could only fail.

``make eco-repeat``, with the second stage built beforehand in its own folder by the same rule (``make eco ECO_BUILD=build/eco-repeat``)::

  cmp build/eco/final.def build/eco-repeat/final.def
  ECO REPEAT PASS: build/eco-repeat equals build/eco

``make eco-metal-repeat``, with the second stage built in its own folder by the same rule (``make eco-metal-layout MECO_BUILD=build/meco-repeat``), alongside the first::

  cmp build/meco/final.def build/meco-repeat/final.def
  ECO METAL REPEAT PASS: build/meco-repeat equals build/meco

``make views`` wrote every view of the three revisions and read each back, each Liberty mode in a session of its own (the first attempt read both modes in one session and failed on that, see c117d23). First lines of each revision, ``kmr``, ``kmr_eco`` and ``kmr_meco``::

  view kmr_top.gds: read, top cell kmr_top, 4240.28 x 1697.28 um, 354 cells, 51 layers
  view kmr_top.ss_100C_1v60.lib: read, 230 arcs, 145 of 169 ports timed, clk and ctl_clk with insertion delay
  view kmr_top.shift.ss_100C_1v60.lib: read, 80 arcs, 70 of 169 ports timed, clk and ctl_clk with insertion delay
  view kmr_top.gds: read, top cell kmr_top, 4240.28 x 1697.28 um, 356 cells, 51 layers
  view kmr_top.ss_100C_1v60.lib: read, 232 arcs, 146 of 169 ports timed, clk and ctl_clk with insertion delay
  view kmr_top.shift.ss_100C_1v60.lib: read, 80 arcs, 70 of 169 ports timed, clk and ctl_clk with insertion delay
  view kmr_top.gds: read, top cell kmr_top, 4240.28 x 1697.28 um, 354 cells, 51 layers
  view kmr_top.ss_100C_1v60.lib: read, 232 arcs, 146 of 169 ports timed, clk and ctl_clk with insertion delay
  view kmr_top.shift.ss_100C_1v60.lib: read, 80 arcs, 70 of 169 ports timed, clk and ctl_clk with insertion delay

``runs/signoff.csv`` holds the figures that the ``--record`` runs wrote, and ``runs/route.png`` is the layout picture of the base that this run drew (the same as ``runs/pool-1.png``).


