=============================================
place-1 and place-2: the temporal blend stage
=============================================

The first full placement (place-1, RTL d1acee6) missed setup at ss by 4.8 ns, all of it in the temporal unit's second stage:

.. code-block:: text

   u_temporal.state_q[1]$_SDFF_PN0_ u_temporal.matte[1]$_SDFF_PN0_ -4.797
   u_temporal.state_q[1]$_SDFF_PN0_ u_temporal.matte[2]$_SDFF_PN0_ -4.775
   u_temporal.state_q[1]$_SDFF_PN0_ u_temporal.matte[6]$_SDFF_PN0_ -4.775

That stage formed ``s - v``, the product with ``WT``, the rounding add, the sum with ``v`` and the clamp in one cycle, because the previous-frame pixel ``v`` reaches the unit only one cycle before the blend.
We rewrote the blend as ``((256 - WT) * v + WT * s + 128) >> 8``, which equals the specification's form exactly (adding a multiple of 256 inside the floor changes nothing), and formed ``WT * s + 128`` in stage 1, where ``s`` is already known.
Stage 2 then holds one 9x10 product and an add behind the port register.
The bench passed all twelve runs before and after (f4a9720).

In the same pass the synthesis script was changed.
Yosys's default ABC script left chains of maj3 cells in the adders, about 0.75 ns each at ss, and gave -2.93 ns before any wire.
A delay-first map (``strash; dch; map -D 6000; buffer; upsize; dnsize``) with Booth multipliers and Kogge-Stone adders gave +1.59 ns before placement, for 8.6% more cell area.

=====================  ========  ========
Figure                 place-1   place-2
=====================  ========  ========
setup WNS at ss (ns)   -4.797    -0.201
setup TNS at ss (ns)   -79.05    -1.56
blur loop slack (ns)   +0.935    +2.605
cell area (um2)        298,145   315,352
=====================  ========  ========

The loop slack rose with the new map as well, which places the closing loop above the 2.0 ns reserve of the plan.
