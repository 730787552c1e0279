=================
Integration notes
=================

Incahuasi-KMR is a hard block for the chip's top level, delivered as GDS with a LEF abstract, Liberty timing views, a netlist, SPEF and the SDC it was signed off with.
These notes list what the chip must provide around it.

Pins
====

=====  ====  ==================================================================================
Side   Pins  Ports
=====  ====  ==================================================================================
West   26    ``vin_guide_*``, ``vin_key_*``, facing the front end
East   27    ``mout_*``, ``prev_*``, facing the frame store
North  96    ``s_axil_*``, ``ctl_clk``, ``ctl_rst_n``, in the gap between the gain and offset SRAM columns
South  20    ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``, in the same gap
=====  ====  ==================================================================================

Signal pins are on met2 and met3, and the supply pins are described under Power.

Clocks
======

``clk`` is the 75 MHz core clock and enters at the south edge, in the pin gap between the gain and offset SRAM columns.
``ctl_clk`` must be ``clk`` divided by two in the chip's clock unit, with its rising edges aligned to every second rising edge of ``clk``.
The two clocks are timed as one synchronous pair, and no synchronizer stands between them inside the block.
The block's timing models keep only port arcs, so the register paths between the two clocks (control registers into the shadow and the status clear, and ``STATUS`` into the read data) are checked by no chip-level timing, and the skew between the two pins must stay inside the window below.

=====================================  ==================================================  ================================
Skew at the pins                       Limiting paths                                      Tolerated
=====================================  ==================================================  ================================
``ctl_clk`` later than ``clk``         ``STATUS`` into the read data, hold at ff           at most 0.089 ns
``ctl_clk`` earlier than ``clk``       control registers into the shadow, hold at ff       at most 0.303 ns
=====================================  ==================================================  ================================

These are the worst hold slacks of the two directions at ff, read with the constraints' 0.05 ns hold uncertainty kept, and setup leaves far more room at ss (``make clock-pins`` on run full-21, the smallest of the three revisions).
A divider that gives ``ctl_clk`` 0.1 ns after ``clk``, for example, fails hold on the read-data paths.

In test mode the chip's clock unit must bypass its divider, so that ``ctl_clk`` carries the tester's shift clock at 25 MHz in phase with ``clk``.
The control-domain chain is short enough to shift correctly at half rate as well, but the capture clocks must then be the same as in shift.

Resets
======

``rst_n`` and ``ctl_rst_n`` are active low and may be asynchronous to the clocks at the pins, since each passes a two-flop synchronizer inside.
Either may be asserted alone.
A reset of the core alone loses any frame in progress and clears the block's count of what the frame store holds, so the frame store must be emptied by the same reset.
The block still sends matte transfers until the end of its first cycle in reset, two cycles after ``rst_n`` falls, so the store must drop those too.
To do both, ``rst_n`` must be held low for at least three ``clk`` cycles, and the store must be kept empty while it is low.
A reset of the control domain alone lets the core finish and drain its frame, and the block then takes no frame until software enables it again.

Streams
=======

The video inputs have no TREADY, and the block takes a pixel in every cycle in which ``vin_guide_tvalid`` is high.
The guide and key sources must be in lock step.
The matte output has no TREADY either, and its receiver must take a pixel in every cycle in which ``mout_tvalid`` is high.

The frame store is a FIFO that must take every matte transfer of the block and return the pixels in order on the ``prev_`` stream, with ``prev_tuser`` on each frame's first pixel and ``prev_tlast`` on each line's last.
It must be emptied by the block's core reset, and it must hold two frames, since during a frame that is not blended the old contents are discarded while the new matte comes in.
It should have the pixel ready when ``prev_tready`` rises.
A missing pixel is an underflow.
Its position and the rest of that run of requests are not blended, up to the end of the line (or of the frame when lines are sent back to back), and the block discards the missed pixel in the next cycle in which it asks for no pixel.
After the block's reset, an enable, a size change or an abandoned frame, the next frame is not blended and the block discards everything the store held before it, so the store needs no control of its own.
The discard takes one pixel in each cycle without a request.
With a store that has each pixel ready, only that one frame goes unblended if it lasts, from its first pixel to the next frame's, at least as many cycles as the store held pixels.
Otherwise the positions that ask before the last stale pixel has gone are not blended either.
At 60 frames a second a stored 1280x720 frame (921,600 pixels) goes within one frame period (1,250,000 cycles).
With no frame store attached, ``prev_tvalid`` must be tied low and ``CTRL.BLEND`` left clear. ``prev_tready`` may then stay high.

For the stated latency the source must send each frame's lines without gaps inside them and leave at least ``3T + 32`` idle cycles of vertical blanking, where ``T`` is the line period in cycles.

Scan
====

The block has eight scan chains, ``scan_in[k]`` to ``scan_out[k]``, shifted with ``scan_en`` and ``test_mode`` high.
Chains 0 to 6 hold the ``clk`` registers (521 or 522 flops each) and chain 7 the 112 ``ctl_clk`` registers, so no chain crosses between the two clocks.
In test mode the reset synchronizers are bypassed, and the tester must hold ``rst_n`` and ``ctl_rst_n`` high while it shifts.
Both clocks must carry the tester's shift clock in phase (see Clocks); the scan shift simulation of the routed netlist passes with ``ctl_clk`` equal to ``clk`` and with ``ctl_clk`` at half rate.
The SRAMs are not in the chains.

Revisions
=========

Three revisions ship with the same outline, pins, power grid and clock tree.
The base revision (sign-off level ``kmr``) is the refiner as specified, with a pool of spare cells that takes no part in its function.
The clip-snap revision adds the ``SNAP`` field in bits 27:24 of the ``BLUR`` register (see the interface description), which forces a blur state within ``4 * SNAP`` codes of 0 or 1,023 to that limit.
It comes in two forms with the same function:

* ``kmr_eco``, a cell ECO of the base, which adds about 200 cells and moves a few, so it needs a new set of every mask,
* ``kmr_meco``, a metal-only ECO of the base, which connects spare cells of the base's pool and changes only metal and via layers.

Take ``kmr_eco`` if the snap's look is approved before the base's layers are released, since it has more timing margin on the blur loop.
Take ``kmr_meco`` if it is approved after, so that the base's base layers are reused and only the metal masks are made anew.
Until the look is approved, the base revision is the one to integrate.
With ``SNAP`` at its reset value of 0 every revision gives the same matte, and the base revision reads those bits as zero, so software can tell the revisions apart by writing the field and reading it back.
Each form adds nine registers to the existing chains, and the ports are the same.
Four hold the field on ``ctl_clk`` and four its shadow copy on ``clk``, and the ninth is a read-data bit on ``ctl_clk`` that the base shares with another bit whose value the field now changes.

After the snap the metal-only form leaves most of the pool for further changes: every generic island whole, and in the blur loop's clusters and the control, read-back and shadow islands what the snap did not take.
The pool and its use are listed in ``runs/pool.rst``.

Release 1.3 is run full-20, in which all three revisions pass sign-off with its release bars, so a late approval of the snap can take the metal-only form.

The blur loop's setup slack at ss, from the state register back to itself, is the design's closest structural margin.
In the base it was +2.479 ns in run full-6, +2.014 ns in full-7, +1.864 ns in full-8, +1.963 ns in full-9 and +1.693 ns in full-11 and full-13, the runs of releases 1.0 and 1.1, against the plan's reserve of 1.0 ns (set from full-11's measured cost of the snap, 0.58 ns, in the plan's budget section).
The clip-snap revision takes a further 0.61 ns of it (+1.080 ns in full-13, +1.109 ns in full-11), and the weight stage's paths into the same registers become the revision's worst paths.
With the first spare pool (run full-17), the base read +1.597 ns, the cell form +1.075 ns and the metal-only form -1.158 ns, so a metal-only snap with that pool needed a reserve of about 2.8 ns, which the base did not have.
The plan's second pool puts the loop's spares among the loop's cells and builds the snap for the spare kinds; its base (run full-18) reads +1.667 ns on the loop and +0.824 ns at the state registers from every start point. The metal-only form with the stage of 73afbb7 read +0.956 ns and +0.156 ns (full-18, sign-off +0.1556 ns), and with the later stage +1.558 ns and +0.834 ns (trial meco-22, flow's final report), so the later metal-only snap costs that base's state registers nothing and its loop about 0.11 ns (``runs/full-18.rst``, ``runs/pool.rst``).
In release 1.3 (run full-20, the repaired RTL) the base reads +1.935 ns on the loop and +0.904 ns at the state registers, the cell form +1.158 ns and +0.002 ns, and the metal-only form +1.314 ns and +0.338 ns (sign-off +0.3383 ns) (``runs/full-20.rst``).
Every run's figure is in the run table and the ECO record.

Port timing
===========

=================  ==================  ==============================================
Ports              Outside delay       Inside budget
=================  ==================  ==============================================
``vin_*``          5.3 ns input        7.63 ns from pin to the first register
``mout_*``         5.3 ns output       7.63 ns from the clock to the pin
``prev_*``         7.3 ns each way     5.63 ns each way
``s_axil_*``       13.3 ns each way    12.97 ns each way, on ``ctl_clk``
``scan_*``         10 ns each way      in the ``shift`` mode, 40 ns period
=================  ==================  ==============================================

Every data port is registered right behind its pin, so the budgets hold whatever the chip does with the rest of the cycle.

Power
=====

The block's supply pins are the ends of its met5 straps at the west and east edges, where the chip's ring or grid joins them.
The supply pins are ``VDD`` and ``VSS``, joined inside to the cells' ``VPWR`` and ``VGND`` and to the SRAMs' ``vccd1`` and ``vssd1``.
The block's static IR drop is judged with that feed against 3% of 1.8 V on each rail, which the chip must share out with its own grid, since the two drops add.
With the SRAM estimate below, the block's own drop was 9.11 mV (0.51%) on VSS in run full-13, the release 1.1 run (9.12 mV in the clip-snap revision), which leaves the chip about 2.5% of each rail.
The SRAMs' power is an estimate of 6 mW each, because the macros have no characterized power.

Timing views
============

``make views`` writes, for each revision, the GDS, a LEF abstract, a Liberty model of the ``func`` mode and one of the ``shift`` mode at ss, tt and ff (each written with only its own corner loaded, so the fast model keeps the fast clock-to-output), the netlist with and without supply pins, SPEF at each corner and the SDC of each mode, and reads each view back.
The views of release 1.3, the shift models and those of ``kmr_meco`` among them, were written and read back from the databases of run full-20. No port of a model has a driving cell, so the chip adds its own drivers, clock and data.
The ``shift`` models time the scan ports with both clocks at 40 ns, so that the chip can time its scan paths to and from the block; the ``func`` models leave the scan ports untimed.
The SRAMs have only a typical Liberty view, so every figure that rests on the SRAM timing is an estimate, in the block's models as in its sign-off.
The sign-off timing applies a 10% derate to those instances on top of the 5% OCV on everything else.
