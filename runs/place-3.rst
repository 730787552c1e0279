===========================================
place-3 and place-4: repair before the tree
===========================================

place-3 (RTL of e031e57 with the moment and apply restructuring in progress) left -0.258 ns at ss on the shrink/grow window, where the registered columns fan out to the 3x3 maximum and minimum.
The flow repaired only slew, capacitance and fanout before the clock tree.
We added ``repair_timing -setup`` to the placement repair stage, which sizes and buffers the failing paths against the estimated wires.

=====================  ========  ========
Figure                 place-3   place-4
=====================  ========  ========
setup WNS at ss (ns)   -0.258    +0.106
setup TNS at ss (ns)   -0.56     0
hold WNS at ff (ns)    +0.105    +0.086
blur loop slack (ns)   +2.498    +2.378
cell area (um2)        313,996   323,029
=====================  ========  ========

place-4 ran on 80385c2 with a draft of the coefficient unit that was not kept, so its figures are indicative; the reference placement of the committed RTL is recorded in the run table.
The worst paths at place-4 were the shrink/grow columns (+0.11 ns), the blur weight stage (+0.48 ns) and the temporal blend (+0.57 ns).
None of these runs has a clock tree or routed wires, and the SRAM timing is typical-only.
