================================
Incahuasi-KMR interface
================================

This is what the block shows at its ports and registers.
The behaviour behind them, the formats and the latency are in the block plan and specification.

Ports
=====

Every port that carries data is registered right behind its pin, and every output comes straight from a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 75 MHz
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - south
     - core reset, active low
   * - ``ctl_clk``
     - in
     - 1
     -
     - north
     - control clock, ``clk`` divided by two, rising edges aligned
   * - ``ctl_rst_n``
     - in
     - 1
     - ``ctl_clk``
     - north
     - control reset, active low
   * - ``vin_guide_tdata``
     - in
     - 10
     - ``clk``
     - west
     - guide luma
   * - ``vin_guide_tvalid``, ``_tuser``, ``_tlast``
     - in
     - 1 each
     - ``clk``
     - west
     - a pixel is offered; start of frame; end of line
   * - ``vin_key_tdata``
     - in
     - 10
     - ``clk``
     - west
     - raw key
   * - ``vin_key_tvalid``, ``_tuser``, ``_tlast``
     - in
     - 1 each
     - ``clk``
     - west
     - as for the guide, expected equal to it
   * - ``mout_tdata``
     - out
     - 10
     - ``clk``
     - east
     - matte
   * - ``mout_tvalid``, ``_tuser``, ``_tlast``
     - out
     - 1 each
     - ``clk``
     - east
     - a matte pixel; first pixel of a frame; last pixel of a line
   * - ``prev_tdata``
     - in
     - 10
     - ``clk``
     - east
     - previous frame's matte from the frame store
   * - ``prev_tvalid``, ``_tuser``, ``_tlast``
     - in
     - 1 each
     - ``clk``
     - east
     - a previous-frame pixel is offered; first pixel of its frame; last of its line
   * - ``prev_tready``
     - out
     - 1
     - ``clk``
     - east
     - the block takes a previous-frame pixel
   * - ``s_axil_awaddr``, ``s_axil_araddr``
     - in
     - 6 each
     - ``ctl_clk``
     - north
     - byte address; bits 1:0 are ignored
   * - ``s_axil_awvalid``, ``s_axil_wvalid``, ``s_axil_bready``, ``s_axil_arvalid``, ``s_axil_rready``
     - in
     - 1 each
     - ``ctl_clk``
     - north
     - AXI4-Lite handshakes
   * - ``s_axil_wdata``, ``s_axil_wstrb``
     - in
     - 32, 4
     - ``ctl_clk``
     - north
     - write data and byte strobes
   * - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_bvalid``, ``s_axil_arready``, ``s_axil_rvalid``
     - out
     - 1 each
     - ``ctl_clk``
     - north
     - AXI4-Lite handshakes
   * - ``s_axil_bresp``, ``s_axil_rresp``
     - out
     - 2 each
     - ``ctl_clk``
     - north
     - OKAY (0) for a register, SLVERR (2) for an unmapped address
   * - ``s_axil_rdata``
     - out
     - 32
     - ``ctl_clk``
     - north
     - read data
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - both
     - south
     - scan shift enable; test mode (reset synchronizers bypassed)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - both
     - south
     - scan chains; ``scan_out`` is low until the chains are stitched

Video streams
=============

Guide and key arrive in lock step, one pixel in each cycle in which ``vin_guide_tvalid`` is high, and there is no TREADY.
The block takes the pixel's position from the guide's TUSER and TLAST.
A cycle in which the key's TVALID differs from the guide's, or in which both are high and the key's TUSER or TLAST differs, sets ``STATUS.KEY_MISMATCH``, whether or not the refiner is enabled, and the key's data is used as it stands.

A frame opens with a pixel that has TUSER set, while the refiner is enabled and no frame is in progress.
A pixel offered in cycle ``c`` is judged in cycle ``c+1``, behind the port register, so the ``CTRL.ENABLE`` that decides whether it starts a frame or counts as a stray is the value in cycle ``c+1``.
A frame start loads the control registers into the core's shadow at the clock edge that ends cycle ``c+1``, so a write whose handshake completes at the edge that ends cycle ``c`` is taken by that frame.
The frame then takes ``H`` lines of ``W`` pixels, the last of each with TLAST, and closes once its drain has ended.

The matte stream carries exactly ``W`` times ``H`` transfers for every complete frame, in raster order, with ``mout_tuser`` on the first and ``mout_tlast`` on the last of each line.
It has no back-pressure, so the receiver must take every cycle in which ``mout_tvalid`` is high.
No transfer carries reset state or an unwritten line-buffer word, and the first transfer after a reset is the first pixel of the first frame.

For lines at a constant period ``T`` without gaps inside them, and a vertical blanking of at least ``3T + 32`` idle cycles, the latency of every pixel is ``3T + 31`` cycles.
Idle cycles inside a line delay the pixels behind them but never change their values.

Previous-frame stream
---------------------

The frame store is a FIFO that takes every matte transfer and returns it on the ``prev_`` stream, one frame later.
In a blended frame the block raises ``prev_tready`` for each matte pixel, in raster order, exactly three cycles before that pixel's transfer is valid on ``mout``.
A cycle with ``prev_tready`` and ``prev_tvalid`` both high is a transfer.
Its data is the previous matte at that position, unless the block still has stale pixels to discard (see below).
A cycle in which a position asks with ``prev_tready`` and ``prev_tvalid`` is low is an underflow.
That position and the rest of its run of requests take their matte unblended, up to the end of the line (or of the frame when lines are sent back to back).
``STATUS.PREV_UNDERFLOW`` is set, and the missed pixel is counted as stale and discarded in the next cycle without a request.
``prev_tuser`` must be high on the transfer for a frame's first pixel and low on the others, and ``prev_tlast`` high on the transfer for each line's last pixel and low on the others.
Any other value on a transfer that the blend uses sets ``STATUS.PREV_ALIGN``, and the data is used as it stands.

The block counts the pixels that the store holds and those at its head that are stale.
Stale pixels are taken with ``prev_tready``, one a cycle and only in cycles in which no position asks, and discarded.
A position that asks while stale pixels remain takes a pixel as well, discards it and gives its matte unblended.
Early in a frame that is not blended (four cycles after its first pixel is offered), everything the store holds is counted as stale.
The positions of a frame that a frame start cuts off still ask, up to the second cycle after the new frame's first pixel is offered, though their matte is dropped, and this stale load allows for the pixels they take.

The next frame blends with this frame's matte only once every stale pixel has gone.
With a store that has each pixel ready, that needs the frame that is not blended to last, from its first pixel to the next frame's, at least as many cycles as the store held pixels.
Otherwise the positions that ask before the last stale pixel has gone are not blended.
For example, after a change from 1280x720 to 640x360 with lines back to back and the least blanking, about 687,000 pixels are still stale when the first small frame ends, and some 340 frames go unblended.
The exact rules, cycle by cycle, are in the specification's Frame store section.

Stream errors
-------------

.. list-table::
   :header-rows: 1

   * - Case
     - Status bit
     - What the matte stream shows
   * - short line: TLAST on column ``x`` below ``W-1``
     - ``SHORT_LINE``
     - the line has ``W`` pixels, columns ``x+1`` to ``W-1`` computed from copies of column ``x``. The pad positions occupy the ``W-1-x`` cycles after the short line's last pixel (a TUSER among them starts a frame as below)
   * - pixel that starts no frame, offered while a short line is padded, in a line above the frame's last
     - ``STRAY``
     - the frame is abandoned, and the pad of that cycle is its last position. Every matte pixel ``(x, y)`` whose input ``(x+3, y+3)``, limited to the frame, was already taken still leaves at its own time, and no other does. A frame start before then cuts them off as an early start does. Later pixels are strays until the next TUSER, which opens a frame without ``EARLY_SOF``, and the next frame is not blended
   * - pixel that starts no frame, offered while the frame's last line is padded
     - ``STRAY``
     - the pixel is dropped and the frame goes on to its drain
   * - long line: no TLAST on column ``W-1``
     - ``LONG_LINE``
     - the line ends at column ``W-1``. Pixels after it are dropped up to and including the next one with TLAST, unless one has TUSER
   * - early frame start: TUSER before the open frame's drain has ended
     - ``EARLY_SOF``
     - the old frame stops: its transfers so far, and any made in the next two cycles, are a prefix of its matte, and none follows. The new frame is taken from this pixel and is not blended
   * - stray pixel: a pixel without TUSER while no frame is open and the refiner is enabled
     - ``STRAY``
     - the pixel is dropped
   * - key's TVALID differs from the guide's, or both are high and its TUSER or TLAST differs
     - ``KEY_MISMATCH``
     - the guide decides, and the key's data is used as it stands
   * - previous-frame pixel missing
     - ``PREV_UNDERFLOW``
     - that position and the rest of its run of requests are unblended
   * - ``prev_tuser`` or ``prev_tlast`` out of step
     - ``PREV_ALIGN``
     - the data is used as it stands

Every input-side event sets its status bit at the clock edge that ends the cycle after the pixel was offered.
``LONG_LINE`` is recorded on the pixel of column ``W-1`` that lacks TLAST, and the pixels dropped after it never count as stray.
``PREV_ALIGN`` is checked only on transfers that the blend uses, so an underflow position or a discarded pixel checks nothing.
The status lives in the core domain, so a control reset alone keeps it.
While the refiner is disabled, pixels that no frame takes are dropped without ``STRAY``, and a TUSER starts no frame.
A frame in progress when ``CTRL.ENABLE`` is cleared is finished and drained, because the core uses its shadow copy until the next frame start.
Inside such a frame a TUSER is taken as an ordinary pixel, and the frame's lines set ``SHORT_LINE`` and ``LONG_LINE`` as usual.

Registers
=========

The AXI4-Lite port (6-bit byte addresses, 32-bit data) is on ``ctl_clk``.
Byte strobes are honoured, reserved bits read as zero, and the registers take effect at the next frame start through the shadow, except ``STATUS``.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``CTRL``
     - 0
     - ``ENABLE``
     - RW
     - 0
     - take frames
   * -
     -
     - 1
     - ``BLEND``
     - RW
     - 0
     - blend with the previous frame
   * -
     -
     - 5:4
     - ``SHRINK_GROW``
     - RW
     - 0
     - +1 grow, -1 or -2 shrink, 0 pass (two's complement)
   * - 0x04
     - ``FRAME_SIZE``
     - 10:0
     - ``WIDTH``
     - RW
     - 1280
     - ``W``; the shadow takes values below 8 as 8 and above 1,280 as 1,280
   * -
     -
     - 26:16
     - ``HEIGHT``
     - RW
     - 720
     - ``H``; the shadow takes values below 4 as 4
   * - 0x08
     - ``EPSILON``
     - 15:0
     - ``EPS``
     - RW
     - 1024
     - regularisation of the guided filter, in squared codes
   * - 0x0C
     - ``BLUR``
     - 8:0
     - ``W_BASE``
     - RW
     - 64
     - blur weight in flat areas, 256 is 1.0
   * -
     -
     - 23:16
     - ``W_GAIN``
     - RW
     - 32
     - weight added per code of gradient, in sixteenths
   * -
     -
     - 27:24
     - ``SNAP``
     - RW
     - 0
     - clip-snap distance in steps of four codes (clip-snap revision only; the base revision reads zero and ignores the write)
   * - 0x10
     - ``TEMPORAL``
     - 8:0
     - ``WT``
     - RW
     - 128
     - weight of the current frame in the blend, 256 is 1.0
   * - 0x14
     - ``STATUS``
     - 0
     - ``KEY_MISMATCH``
     - W1C
     - 0
     - sticky, see Stream errors
   * -
     -
     - 1
     - ``SHORT_LINE``
     - W1C
     - 0
     -
   * -
     -
     - 2
     - ``LONG_LINE``
     - W1C
     - 0
     -
   * -
     -
     - 3
     - ``EARLY_SOF``
     - W1C
     - 0
     -
   * -
     -
     - 4
     - ``STRAY``
     - W1C
     - 0
     -
   * -
     -
     - 5
     - ``PREV_UNDERFLOW``
     - W1C
     - 0
     -
   * -
     -
     - 6
     - ``PREV_ALIGN``
     - W1C
     - 0
     -
   * - 0x18
     - ``ID``
     - 31:0
     -
     - RO
     - 0x4B4D0001
     - block identity and revision

Every other offset reads as zero and answers SLVERR, and a write to it is ignored and answers SLVERR.
A write to ``ID`` is ignored and answers OKAY.

Handshakes
----------

Cycles here are ``ctl_clk`` cycles.
``s_axil_awready`` and ``s_axil_wready`` rise together for one cycle, in the cycle after the first one in which ``s_axil_awvalid`` and ``s_axil_wvalid`` are both high, ``s_axil_bvalid`` is low and no write is taken.
The write is taken in that cycle, the register changes at its end, and ``s_axil_bvalid`` rises in the next cycle and stays high until ``s_axil_bready``.
``s_axil_arready`` rises for one cycle, in the cycle after the first one in which ``s_axil_arvalid`` is high, ``s_axil_rvalid`` is low and no read is taken.
The read is taken in that cycle, the register is sampled at its end, and ``s_axil_rvalid`` with the data rises in the next cycle and stays high until ``s_axil_rready``.
For example, a write whose valids both rise in cycle ``k`` with no response waiting is taken in cycle ``k+1``, and ``s_axil_bvalid`` is high from cycle ``k+2``.
Reads and writes are independent of each other.

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - AXI4-Lite write in the cycle of the frame-start shadow load
     - The load is at the clock edge that ends cycle ``c+1`` for a first pixel offered in cycle ``c``, and the shadow takes each register as it stood before that edge. A write that completes at that same edge is taken at the next frame start.
   * - write-one-to-clear of ``STATUS`` in the same ``clk`` cycle as a new error of that bit
     - The error wins and the bit stays set. The clear is applied exactly once, at the first ``clk`` edge after the write, so an error after that edge sets the bit again and is not lost.
   * - timing of the status against the pixels
     - A guide/key difference offered in cycle ``c`` sets ``KEY_MISMATCH`` at the clock edge that ends cycle ``c+1``. So a difference offered in the cycle that ends at the write's handshake edge meets the clear.
   * - read of ``STATUS`` in the same cycle as a write-one-to-clear of it
     - The read returns the value before the clear.
   * - read and write of one SRAM word
     - Inside the line buffer a word of row ``r-2`` is always read before the same word of row ``r`` is written; no port shows it.
   * - frame start during a drain
     - As an early frame start: ``EARLY_SOF``, the old frame stops, the new frame is taken and is not blended.
   * - ``prev_tuser`` out of step
     - ``PREV_ALIGN`` is set and the data is used. The block does not resynchronize to ``prev_tuser``, since it counts pixels, so the frame store must be emptied whenever ``rst_n`` resets the block. It must also drop the matte transfers that the block sends up to the end of its first cycle in reset, two cycles after ``rst_n`` falls. Holding ``rst_n`` low for at least three ``clk`` cycles and keeping the store empty while it is low does both.
   * - TUSER and TLAST on the same pixel
     - The frame starts, the TLAST is an early one and the line is padded (``SHORT_LINE``).
   * - write of ``FRAME_SIZE`` while a frame is in progress
     - No effect on that frame; the next frame takes the new size and is not blended.

Resets
======

Each reset input passes a two-flop synchronizer, so the logic behind it enters reset two cycles of its clock after the input falls and leaves it two cycles after the input rises.
The output registers clear at the end of the first cycle in reset, so the outputs are low from the next cycle until the reset ends.
No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Inside
     - At the ports meanwhile
     - Afterwards
   * - ``rst_n`` alone
     - pipeline, line-buffer control, shadow copies and status are reset; any frame in progress is lost
     - ``mout_tvalid`` and ``prev_tready`` low, video input ignored. AXI4-Lite keeps working, and ``STATUS`` reads zero from the second cycle in reset. A read sampled at the end of the first cycle returns the value before. A clear request made meanwhile has no effect.
     - the first frame start with ``CTRL.ENABLE`` set opens a frame, which is not blended
   * - ``ctl_rst_n`` alone
     - control registers return to their reset values, so the refiner is disabled
     - AXI4-Lite ready and valid outputs low. The core finishes and drains its frame with its shadow copies, then takes no frame start
     - registers are at their reset values; an access in the first cycle after the reset ends is taken as soon as the synchronizer releases
   * - both
     - everything
     - as above
     - as after power-up

Test
====

In the ``shift`` mode ``test_mode`` and ``scan_en`` are held high, both clocks run at 25 MHz in phase, and the eight chains shift from ``scan_in`` to ``scan_out``.
The control-domain registers form their own chain, so the chip's clock unit must bypass its divider in test mode and give ``ctl_clk`` the shift clock.
