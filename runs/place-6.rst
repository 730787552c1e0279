===========================================
place-6 to place-9: unit fences and density
===========================================

The placement of runs full-1 to full-6 packs the logic into one cluster between the key and offset columns and leaves the 395 um east of the last column empty, while the plan put each unit beside the SRAMs that feed it.
We placed the synthesized netlist of 29dd9cf four ways at global placement, all with timing-driven placement on four threads, and compared wire length, the slow-corner slack on estimated wires and where each unit ended up.
The fences are odb regions with groups, built from the macro positions (``PLACE_REGIONS`` in ``flow/global_place.tcl``).

=========  ==========================================  ==========  ===============  ===============
Run        Placement                                   HPWL (m)    WNS at ss (ns)   TNS at ss (ns)
=========  ==========================================  ==========  ===============  ===============
place-6    free, target density 0.5 (the flow)         1.226       +0.171           0
place-7    plan fences for moment, coefficient,        2.268       -10.608          -526.6
           apply and the east group, density 0.5
place-8    east fence only (shrink/grow, blur,         1.276       -0.712           -8.4
           temporal, output), density 0.5
place-9    free, target density 0.35                   1.288       -0.004           0
=========  ==========================================  ==========  ===============  ===============

Unit centres, x in um (the columns span guide 65 to 749, key 809 to 1492, gain 1552 to 2235, offset 2415 to 3098 and shrink/grow 3158 to 3841):

==========  =======  =======  =======  =======
Unit        place-6  place-7  place-8  place-9
==========  =======  =======  =======  =======
moment      1380     880      1304     1339
coef        1928     1530     1856     1973
apply       2487     2588     2487     2622
blur        2957     3958     3992     3008
temporal    3208     4085     4101     3350
==========  =======  =======  =======  =======

With every fence the placer diverged in its first pass (GPL-0999, reverting to an iteration at 19% overflow), and the line buffers' cells, which are not fenced, were pulled across the die to reach both their SRAMs and the fenced units: the key line buffer's cells spread from x = 41 to 3009 um.
The longest nets then were the gated clocks of the line buffers (3.9 mm) instead of the clock root.
With the east fence alone the wires from the apply unit and the shrink/grow line buffer to the east group became the ten longest nets (1.0 to 1.5 mm) and the slow corner lost 0.88 ns.
A lower density spread each cluster but moved no unit towards its SRAMs, since the placement follows the connections, and it cost 0.18 ns.

The flow keeps the free placement at 0.5, and the plan now describes the placement the flow makes; its units lie about one column east (moment, coefficient) or west (blur, temporal) of the data-flow regions.
The placement report now lists each unit's box and centre against the columns, and the ten longest nets.
None of these runs has a clock tree or routed wires, and the SRAM timing is typical-only.
