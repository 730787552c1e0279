========================================================================================
full-18: release 1.3 run of the second pool plan, clean-checkout make signoff of 73afbb7
========================================================================================

Run full-18 was one ``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--record`` on a fresh clone of 73afbb7, with an empty build folder, an empty home and the lock beside the clone.
It started at 00:31, the base reached its final report at 02:21 (110 minutes), the cell revision at 02:43 and the metal-only revision at 03:28, and the make run ended at 03:58 with status 2.
The cell and metal-only stages ran at four threads beside the base's sign-off, as in full-17.
Development trials of the metal-only stage and one development sign-off ran beside it on the same machine (``runs/pool.rst``), and at about 03:40 the kernel's out-of-memory killer stopped the make run's ``signoff run signoff/kmr_meco.toml`` after its ``corners`` check; that is the cause of status 2.
That sign-off was run again, alone, on the make run's build with the same command (``signoff run signoff/kmr_meco.toml -j 7 --record``), and its verdict is the one given below.

The base's final database and DEF equal those of development base pool-4 byte for byte, and the metal-only revision's DEF equals trial meco-16's, so the figures that ``runs/pool.rst`` gives for pool-4 and meco-16 are this run's.
The layout picture of this run (``build/flow/final.png``) is ``runs/route.png``, the same file as ``runs/pool-4.png``.

Later commits change the metal-only stage (``flow/eco_metal.tcl``) and add the report ``flow/loop_chain.tcl``; the base's and the cell revision's inputs are those of 73afbb7, so their figures below stand for the later commits too, while ``kmr_meco`` needs a run of its own (its trials are in ``runs/pool.rst``).

The verdicts:

- ``kmr``: SIGNOFF PASS, 29 checks passed; ``record`` wrote 19 figures.
- ``kmr_eco``: SIGNOFF PASS, 30 checks passed, 231 cells added or moved; ``record`` wrote 20 figures.
- ``kmr_meco`` (the stage of 73afbb7, as trial meco-16): SIGNOFF FAIL, 28 checks passed; ``slack`` fails since nothing fails any longer under the pending row ``kmr_meco:slack`` (setup at ss is +0.1556 ns), and ``electrical`` is open with 68 pins over the slew limit at ss (25 at tt, 12 at ff) in each mode. Frozen, goals (0 cells changed), equivalence, bench, antenna, DRC and LVS pass.

Spare pool
----------

From ``build/flow/reports/spares.rpt`` and ``make spare-check`` in the make run:

1,062 cells (958 spares and 104 ties), 8,177.8 um2. Logic cell area is 327,695.5 um2 without the pool and 335,873.4 um2 with it; utilization is 45.73% of the core without the pool and 45.85% with it (the final report; sign-off reads 45.849%).
The cell row of the Budgets table stays the synthesized 33,744.

================  =====  ==========================  ==========================  =============================================
Island            Cells  x (um)                      y (um)                      Loop cells served: count, mean and largest distance
================  =====  ==========================  ==========================  =============================================
loop_0_2          29     3,052.1 to 3,077.4          1,128.8 to 1,156.0          1, 0.7 um, 0.7 um
loop_0_3          29     3,077.9 to 3,101.3          1,131.5 to 1,158.7          7, 6.8 um, 11.9 um
loop_0_4          29     3,096.7 to 3,121.1          1,134.2 to 1,161.4          16, 10.4 um, 20.9 um
loop_0_5          29     3,108.2 to 3,144.6          1,145.1 to 1,175.0          4, 9.7 um, 12.4 um
loop_1_4          29     3,099.0 to 3,126.6          1,161.4 to 1,191.4          22, 9.4 um, 19.6 um
loop_1_5          29     3,095.8 to 3,155.1          1,158.7 to 1,207.7          23, 9.2 um, 15.0 um
loop_2_0          29     2,980.3 to 3,013.9          1,207.7 to 1,237.6          10, 9.4 um, 16.5 um
loop_2_4          29     3,099.9 to 3,130.8          1,202.2 to 1,232.2          15, 11.2 um, 18.8 um
loop_2_5          29     3,106.4 to 3,146.9          1,196.8 to 1,224.0          21, 10.8 um, 19.6 um
loop_3_0          29     2,983.6 to 3,010.7          1,215.8 to 1,243.0          14, 8.8 um, 19.1 um
loop_3_1          29     3,010.2 to 3,037.8          1,226.7 to 1,253.9          18, 11.0 um, 20.1 um
loop_3_2          29     3,036.0 to 3,059.0          1,226.7 to 1,256.6          10, 8.3 um, 14.0 um
loop_3_3          29     3,067.3 to 3,085.7          1,229.4 to 1,253.9          2, 4.2 um, 4.2 um
loop_3_4          29     3,098.1 to 3,128.0          1,221.3 to 1,240.3          7, 5.4 um, 8.2 um
state             29     3,114.2 to 3,163.4          1,161.4 to 1,199.5          7, 9.5 um, 19.7 um
csr               119    2,320.7 to 2,381.4          1,479.7 to 1,542.2
readback          49     2,324.8 to 2,360.7          1,577.6 to 1,613.0
shadow            88     2,381.4 to 2,408.6          1,292.0 to 1,346.4
output            53     3,267.4 to 3,303.7          943.8 to 987.4
slice_0 to _5     53     (each)                      (each)
================  =====  ==========================  ==========================  =============================================

Each loop cluster's 26 spares lie within 16.8 to 39.9 um of its centre, and every loop cell lies within 40 um of a loop cluster (``pool_loop_hop``).
``pool_need`` holds twice the snap netlist's need of each function in the loop (buf 23, inv 11, nand2 39, nor2 26, xnor2 16, o21ai 30, xor2 8, a21oi 11, mux2 3).

By kind: inv 44 + 36 + 16 (drives 1, 2, 4), nand2 42 + 92 + 16, nor2 48 + 68 + 16, a21oi 32 + 52, o21ai 36 + 82, a22oi_1 20, o22ai_1 22, xor2 18 + 16, xnor2 18 + 32, mux2 20 + 14 + 2 (drives 1, 2, 4), buf 54 + 40 + 8 (drives 2, 4, 8), dlygate4sd3_1 22, diode_2 40, sdfxtp_1 52, conb_1 104.

The snap's use of the pool
--------------------------

From ``build/meco/reports/eco_metal_pool.rpt`` (count x drive, by island; the loop's clusters together):

===========  =====  =====================================================================================
Kind         Used   By island
===========  =====  =====================================================================================
buf          63     loop 23x2 + 11x4, state 2x4 + 2x8, csr 4x2 + 4x4 + 2x8, readback 4x2 + 2x4, shadow 1x2 + 4x8, slice_3 2x2 + 2x4
nand2        43     loop 34x2 + 5x4, csr 1x2, readback 3x1
o21ai        42     loop 28x2, state 2x2, csr 3x1, readback 3x1 + 2x2, slice_3 2x1 + 2x2
nor2         39     loop 18x2 + 7x4, state 1x4, csr 1x1, readback 2x1 + 2x2, shadow 4x2, slice_3 3x1 + 1x2
a21oi        18     loop 11x2, csr 2x1 + 1x2, readback 2x1 + 2x2
inv          17     loop 4x2 + 6x4, state 1x4, csr 3x1 + 2x2, readback 1x1
xnor2        16     loop 13x2, state 3x2
sdfxtp_1     9      csr 5, slice_3 4
xor2         8      loop 8x2
diode_2      6      loop 2, csr 2, readback 2
mux2         3      loop 1x2, state 2x4
o22ai_1      2      csr 1, readback 1
===========  =====  =====================================================================================

266 spares in all: 220 bound to the patch's cells (5 of them moved to a larger drive), 39 spare buffers that mend slew, one spare buffer between the unread input ``s_axil_wdata[27]`` and the patch, and 6 spare diodes; 30 replaced cells stay in place with their inputs tied.
The stage's own count (``build/meco/reports/eco_summary.rpt``): 0 cells added, moved, resized or removed, 414 nets rerouted (sign-off counts 453), no routing violation, no antenna violation, stage time 2,509 s.
The longest net that the stage made or changed is ``snap_q[1]_spare0``, a field net from the shadow flops bound at slice_3, with a half-perimeter of 1,160.9 um.

The loop's chain after the final adder
--------------------------------------

``flow/loop_chain.tcl`` (a later commit's report script, run on this run's three databases): the worst path at ss through the final adder ``u_blur.u_adder`` into the state registers, from the adder's last cell on it to the register's data pin. Each hop's delay runs from the previous cell's output to this cell's output (wire and cell).

``kmr`` (``u_blur.retain_q[1]`` to ``u_blur.state_q[6]``, slack +0.824 ns)::

  cell                   master    output net          pins  wire um  hpwl um  hop ns
  u_blur.u_adder._222_   xor2_4    u_blur.total[18]       3      8.1     10.4       -
  place12427             buf_12    net12427              10     88.8     78.8   0.263
  u_blur.u_clamp._2_     or2_2     u_blur.state_d[6]      2     34.6     35.4   0.736
  u_blur._2922_          inv_1     u_blur._1350_          2      8.8      9.7   0.125
  u_blur._2923_          nor2_1    u_blur._67_            2      5.5      6.7   0.073
  4 cells after the final adder, 145.7 um of routed wire

``kmr_eco`` (``u_blur.retain_q[1]`` to ``u_blur.state_q[0]``, slack +0.527 ns; the revision's worst state path, +0.297 ns, does not pass the final adder)::

  cell                   master    output net                 pins  wire um  hpwl um  hop ns
  u_blur.u_adder._110_   and2_4    u_blur.u_adder._68_           8    259.1    226.1       -
  u_blur.u_snap.eco_144  o21ai_4   u_blur.u_snap.eco_net145      4     91.1     65.5   0.282
  u_blur.u_snap.eco_142  a21oi_2   u_blur.u_snap.eco_net143      2    108.8     68.3   0.497
  u_blur.u_snap.eco_132  a21oi_2   u_blur.u_snap.eco_net133      5     44.2     40.7   0.275
  u_blur.u_snap.eco_120  nor2_1    u_blur.u_snap.eco_net121      2     14.6     14.6   0.248
  u_blur.u_snap.eco_118  and3b_1   u_blur.u_snap.eco_net119      3     59.1     57.9   0.534
  u_blur.u_snap.eco_116  a21oi_1   u_blur.u_snap.eco_net117      2     38.2     39.7   0.455
  u_blur.u_snap.eco_68   o21ai_1   u_blur.u_snap.eco_net69       3     22.6     19.4   0.309
  u_blur.u_snap.eco_66   o21ai_0   u_blur.u_snap.eco_net67       2     14.6     13.8   0.483
  u_blur.u_snap.eco_65   nand2_1   u_blur.snap_high              2     29.2     29.7   0.379
  u_blur.u_clamp.eco_63  nor2_4    u_blur.u_clamp.eco_net64     11     67.8     54.3   0.443
  u_blur.u_clamp.eco_61  a21oi_1   u_blur.state_d[0]             2     19.0     17.7   0.312
  u_blur._2935_          inv_1     u_blur._1357_                 2     21.9     21.8   0.163
  u_blur._2936_          nor2_1    u_blur._73_                   2      7.1      7.7   0.090
  13 cells after the final adder, 797.2 um of routed wire

``kmr_meco`` (``u_blur.retain_q[1]`` to ``u_blur.state_q[4]``, slack +0.975 ns)::

  cell                      master    output net         pins  wire um  hpwl um  hop ns
  u_blur.u_adder._222_      xor2_4    u_blur.total[18]      2     12.9     15.6       -
  spare_loop_0_5_inv_4_0    inv_4     u_blur.meco_ovf_n     3     29.9     30.4   0.127
  spare_loop_1_4_nand2_2_1  nand2_2   u_blur.meco_r_0       6     71.0     60.9   0.301
  spare_state_o21ai_2_3     o21ai_2   u_blur._1352_         2     15.4     16.9   0.328
  u_blur._2927_             nor2_1    u_blur._69_           2     10.8     10.5   0.136
  4 cells after the final adder, 139.9 um of routed wire

The metal-only snap's chain after the latest adder bit is four cells on 140 um, against 17 spare cells and 108 to 180 um a hop in full-17.

Worst paths by level
--------------------

From each level's final report at ss (func mode). Launch and capture are the ``clk`` arrivals at the two registers in ns; both clocks of every path are ``clk``.

=========  ===========================================================================  =========  =======  ========
Level      Path                                                                         Slack      Launch   Capture
=========  ===========================================================================  =========  =======  ========
kmr        ``u_apply.flags_out[1]`` to ``u_morph.column_q[0][8]``                       +0.518 ns  3.638    3.109
kmr        ``u_apply.flags_out[1]`` to ``u_morph.column_q[0][5]``                       +0.578 ns  3.638    3.096
kmr        ``u_apply.flags_out[1]`` to ``u_morph.column_q[0][3]``                       +0.605 ns  3.638    3.096
kmr_eco    ``u_blur.retain_q[1]`` to ``u_blur.state_q[0]``                              +0.297 ns  3.661    3.298
kmr_eco    ``u_blur.retain_q[1]`` to ``u_blur.state_q[2]``                              +0.303 ns  3.661    3.298
kmr_eco    ``u_blur.retain_q[1]`` to ``u_blur.state_q[6]``                              +0.333 ns  3.661    3.297
kmr_meco   ``u_blur.retain_q[1]`` to ``u_blur.state_q[1]``                              +0.156 ns  3.666    3.320
kmr_meco   ``u_blur.retain_q[1]`` to ``u_blur.state_q[4]``                              +0.197 ns  3.666    3.320
kmr_meco   ``u_blur.retain_q[1]`` to ``u_blur.state_q[2]``                              +0.215 ns  3.666    3.320
=========  ===========================================================================  =========  =======  ========

Sign-off's worst setup at ss: +0.5176 ns (``kmr``), +0.2966 ns (``kmr_eco``), +0.1556 ns (``kmr_meco``).
Worst hold at ff, final report: ``s_axil_wdata[18]`` to ``u_csr.w_gain[2]`` at +0.051 ns (``kmr``, a ``ctl_clk`` port to register), ``u_moment.sum_ii[1]`` to ``u_coef.sum_ii_1[1]`` at +0.051 ns (``kmr_eco`` and ``kmr_meco``, ``clk``).
Sign-off's worst hold at ff: +0.0507 ns (``kmr``), +0.0515 ns (``kmr_eco``), +0.0512 ns (``kmr_meco``).

Blur loop
---------

=========  ==================  ==========================  ============================
Level      Loop slack at ss    State registers at ss       Cost to the loop against the base
=========  ==================  ==========================  ============================
kmr        +1.667 ns           +0.824 ns                   (plan: at least 1.0 ns, and 0.3 ns at the state registers)
kmr_eco    +1.049 ns           +0.297 ns                   0.618 ns
kmr_meco   +0.956 ns           +0.156 ns                   0.711 ns
=========  ==================  ==========================  ============================

Final reports at ss; "state registers" is the worst path into the ten state registers from every start point.

Frozen figures
--------------

From each revision's sign-off (``frozen`` and ``goals``):

========================  =====================================  =====================================
Figure (sign-off)         ``kmr_eco``                            ``kmr_meco``
========================  =====================================  =====================================
Cells added               210                                    0
Cells moved               21                                     0
Cells resized             35                                     0
Cells removed             1,049 (the pool and its leaves, and    0
                          the replaced cells)
Nets rerouted             648                                    453
Goal                      231 added or moved (at most 250)       0 added, moved, resized or removed (at most 0)
========================  =====================================  =====================================

Release runs
------------

After the make run, on its build and from the same clone, each with its own ``--out``:

- ``signoff run signoff/kmr.toml --release``: SIGNOFF PASS kmr, 30 passed (the record among them); not applicable: frozen, rebuilt, levels, faults.
- ``signoff run signoff/kmr_eco.toml --release``: SIGNOFF PASS kmr_eco, 31 passed (the record among them); not applicable: rebuilt, levels, faults.

``make eco-repeat`` (the second stage built in ``build/eco-repeat`` by the same rule, after the make run)::

  cmp build/eco/final.def build/eco-repeat/final.def
  ECO REPEAT PASS: build/eco-repeat equals build/eco

``signoff run signoff/kmr_meco.toml --release``, ``make eco-metal-repeat`` and ``make views`` were not run on this build: its ``kmr_meco`` fails, and the metal-only stage has changed since 73afbb7, so they belong to the release run of the later stage.

Against full-17
---------------

=================================  ====================  ====================  ====================  ====================  ====================  ====================
Figure (sign-off unless marked)    ``kmr`` full-17       ``kmr`` full-18       ``kmr_eco`` full-17   ``kmr_eco`` full-18   ``kmr_meco`` full-17  ``kmr_meco`` full-18
=================================  ====================  ====================  ====================  ====================  ====================  ====================
Setup at ss                        +0.3912 ns            +0.5176 ns            +0.1952 ns            +0.2966 ns            -2.2681 ns            +0.1556 ns
Hold at ff                         +0.0533 ns            +0.0507 ns            +0.0509 ns            +0.0515 ns            +0.0533 ns            +0.0512 ns
Blur loop (final report)           +1.597 ns             +1.667 ns             +1.075 ns             +1.049 ns             -1.158 ns             +0.956 ns
State registers (final report)     not reported          +0.824 ns             not reported          +0.297 ns             not reported          +0.156 ns
Cell area                          354,923 um2           357,186 um2           349,764 um2           350,619 um2           354,923 um2           357,186 um2
Utilization                        45.82%                45.85%                45.75%                45.76%                45.82%                45.85%
Cells changed (goal)                                                           238                   231                   0                     0
Nets rerouted                                                                  694                   648                   533                   453
Power                              111.19 mW             111.46 mW             111.01 mW             111.28 mW             111.24 mW             111.51 mW
Clock network power                8.57 mW               8.82 mW               8.48 mW               8.71 mW               8.57 mW               8.82 mW
Wire length                        1,507,670 um          1,511,490 um          1,515,400 um          1,520,880 um          1,536,180 um          1,531,510 um
Timed endpoints                    16,067                16,063                16,103                16,099                16,105                16,099
``clk`` insertion at ss (report)   3.084 to 3.859 ns     3.145 to 3.904 ns     3.084 to 3.859 ns     3.145 to 3.904 ns     3.084 to 3.859 ns     3.145 to 3.904 ns
Tree cells (report)                478                   497                   475                   490                   478                   497
Slew pins over the limit at ss     0                     0                     0                     0                     251                   68
IR drop                            8.67 mV               8.68 mV               8.65 mV               8.67 mV               8.67 mV               8.69 mV
Clock slew at tt                   136.6 ps              136.6 ps              136.6 ps              136.6 ps              136.6 ps              136.6 ps
Verdict                            SIGNOFF PASS          SIGNOFF PASS          SIGNOFF PASS          SIGNOFF PASS          SIGNOFF OPEN          SIGNOFF FAIL
=================================  ====================  ====================  ====================  ====================  ====================  ====================

``kmr_meco``'s FAIL in full-18 is the pending row ``kmr_meco:slack`` under which nothing fails any more, with ``electrical`` open on its row; full-17's OPEN had setup, slew and antennas open on their rows.
