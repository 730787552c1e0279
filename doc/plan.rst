==========================================
Incahuasi-KMR block plan and specification
==========================================

Incahuasi-KMR refines the qualifier key of one video channel of the on-set live grading processor.
It takes 10-bit guide luma and the 10-bit raw HSL key as two lock-step AXI4-Stream inputs, runs a 3x3 guided filter, a signed 3x3 shrink/grow, an edge-aware recursive blur along the line and a temporal blend with the previous frame's matte, and sends the 10-bit matte out as a third stream.
It is one flat block in sky130hd (level ``kmr``, top module ``kmr_top``) with ten ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros, clocked at 75 MHz, and takes one pixel in every cycle, which is enough for 720p60.

This document is the specification.
The ports and registers, and what happens where requests meet, are in the interface description (``doc/interface.rst``).
The reference model (``model/kmr_model.py``) follows this document bit for bit.

Data flow
=========

A frame of ``W`` by ``H`` pixels (programmed, ``W`` from 8 to 1,280, ``H`` from 4 to 2,047) enters in raster order.
Every unit works on a stream of *positions*, one in each cycle in which the pixel enable is high.
A position is either a pixel of the frame, a drain position below the frame, or an empty flush position.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module
     - Work
     - Line buffers
     - Stages
   * - Stream input
     - ``kmr_stream_in``
     - port registers, guide/key check, position counters, frame and line errors, flush and drain, pixel enable
     -
     - 1
   * - Line-buffer manager
     - ``kmr_linebuf`` (five instances)
     - two SRAMs in ping-pong, three pixels a word, read-ahead, top and bottom edge replication
     - 2 SRAMs each
     - 0
   * - Moment
     - ``kmr_moment``
     - 3x3 box sums of I, p, I*I and I*p
     - guide, key
     - 1 window + 3
   * - Coefficient
     - ``kmr_coef``
     - gain and offset through the reciprocal table
     -
     - 11
   * - Apply
     - ``kmr_apply``
     - 3x3 box sums of gain and offset, q = mean(a) * (I - 512) + mean(b')
     - gain, offset
     - 1 window + 4
   * - Shrink/grow
     - ``kmr_morph``
     - 3x3 minimum or maximum of q
     - shrink/grow input
     - 1 window + 3
   * - Blur
     - ``kmr_blur``
     - gradient weight, then the recursion along the line
     -
     - 2 + 1 (state)
   * - Temporal
     - ``kmr_temporal``
     - blend with the previous frame's matte
     -
     - 2
   * - Stream output
     - ``kmr_stream_out``
     - port registers
     -
     - 1
   * - Control
     - ``kmr_csr``, ``kmr_shadow``
     - AXI4-Lite registers on ``ctl_clk``, shadow copies on ``clk``, sticky status
     -
     -
   * - Wrappers
     - ``kmr_sram_512x32``, ``kmr_clock_gate``, ``kmr_reset_sync``
     - kit SRAM, ``sdlclkp`` clock gate, reset synchronizer
     -
     -

Positions and the pixel enable
------------------------------

The stream input makes one position in every cycle in which the pixel enable is high.
The enable is high in a cycle in which:

* a pixel of an open frame is taken from the inputs,
* a pad position of a short line is made,
* a flush position is made (at most ``F`` cycles after a line's last position, until the next line starts),
* a drain position is made.

In every other cycle it is low, and every pipeline stage holds its contents.
An idle cycle inside a line therefore holds the whole pipeline.

Each stage's registers sit behind a clock gate whose enable is a registered copy of the pixel enable.
Every register stage has a copy of its own, and the copy for stage ``k`` is the pixel enable delayed by exactly ``k`` cycles.
A position made in cycle ``c`` is therefore taken by stage ``k`` at the end of cycle ``c + k``, and an idle cycle travels down the pipeline as a hold of one stage at a time.
One copy for a whole unit would not do, since an idle cycle would then hold every stage of the unit at once and the last stage would take the same value twice.
A unit with no register stage of its own (the line-buffer manager) uses its consumer's copy.
No enable net crosses more than one unit.

Every position carries flags: ``pix`` (the position carries row data), ``sol`` and ``eol`` (first and last column), ``row_first`` and ``row_last``, ``beyond`` (a drain row below the frame, whose data is replaced by replication) and ``start`` (the position made by a frame start).
Only positions with ``pix`` set and ``beyond`` clear make output transfers, so reset state and unwritten SRAM words never leave the block.
Every position leaves the pixel pipeline exactly 26 cycles after it is made, in order.
The stream output counts the frame starts whose ``start`` position has not yet reached it (at most 26) and drops every position that arrives while that count is above zero, which is every position made up to and including the latest start.
No window unit hands a centre on from a ``start`` position to a later position (see Window stages), so the matte of an earlier frame only travels on positions made up to and including the start that ends it.
No position or centre of an earlier frame is therefore sent, whatever the number and spacing of the starts after it.

Window stages
-------------

Each of the three window units (moment, apply, shrink/grow) keeps two rows of its input in its line buffer and a three-column window in registers.
When it takes column ``x`` of input row ``r``, it emits the centre ``(x-1, r-1)``.
It emits a line's last centre ``(W-1, r-1)`` one position after it takes that line's last column, whether that position is a flush position or the next line's first column, which has no centre of its own.
The one exception is a last column that arrives on a ``start`` position, which only happens past the moment unit and only for the frame before the start, because the moment unit's own start position is the new frame's first pixel.
That centre is not emitted at all.
So every window unit delays its stream by one row and one position.

Edges are replicated.
Column -1 is column 0 and column ``W`` is column ``W-1``.
Row -1 is row 0, and a ``beyond`` row below the frame is the frame's last row.
A window unit emits no centre while it takes row 0, and passes ``beyond`` rows on as the row below its own last row, so that each downstream window finds its bottom row.
The moment unit gets three drain rows, the apply unit two and the shrink/grow unit one, and all of the shrink/grow unit's centres are real pixels.

Line flush and frame drain
--------------------------

After the last position of a line, the stream input makes flush positions in the cycles with no input, until ``F = 31`` flush positions have been made or the next line starts.
Once the next line's first pixel is taken, no more flush positions are made for the old line.
With lines at a constant period the tail of a line therefore leaves at the same latency whether it is pushed out by flush positions or by the next line.

The stream input measures the line period ``T`` as the number of cycles between the first pixels of the frame's last two lines (saturating at 65,535).
After the frame's last line it makes the drain: three lines of ``W`` drain positions, the first starting ``T`` cycles after the first pixel of the last line, or in the cycle after that line's last position if that comes later, and each further one ``T`` cycles after the one before, each followed by its flush as above.
The frame is complete when the last drain line's flush has ended.
A frame start is taken only when the previous frame is complete, so a new frame always starts on an empty pipeline, even after a change of frame size or parameters.
A frame start that arrives earlier abandons the old frame (see Errors).
With ``L`` the cycle of the last line's first pixel, the frame is complete after cycle ``L + 3T + W + 30``.
When the last line's last position comes after cycle ``L + T - 1``, the frame is complete later by as many cycles.
Pixels that are dropped do not stop a flush, and a drain line also ends the flush of the line before it.

Latency
-------

Latency is counted in cycles from the clock edge at which a pixel is taken at the input ports to the edge at which the matte of the same pixel is taken at the output ports.
For lines sent without gaps at a constant period ``T`` (``T = W`` for lines back to back) and a vertical blanking of at least ``3T + 32`` cycles, every pixel has the latency ``3T + n`` with

==========================================  ==========
Contribution                                Cycles
==========================================  ==========
three window rows                           3T
three window centrings                      3
stream input                                1
moment                                      3
coefficient                                 11
apply                                       4
shrink/grow                                 3
blur                                        3
temporal                                    2
stream output                               1
**n**                                       **31**
==========================================  ==========

The limit is ``n`` at most 32, which leaves one cycle spare.
The coefficient path cannot take more stages without giving up that spare, so its arithmetic below is planned in 11.
The flush length ``F`` equals ``n``, which pushes a line's last matte pixel out of the output register.
A frame's last matte pixel leaves ``3T + 31`` cycles after its last input pixel, before the next frame start that the blanking rule allows.

Arithmetic
==========

Every value below is an integer.
``>>`` is an arithmetic shift to the right (floor division by a power of two), ``clamp(v, lo, hi)`` limits ``v`` to the range, and ``|v|`` is the magnitude.
The guide pixel is ``I`` and the raw key ``p``, both 0 to 1,023.

Moment
------

Over the 3x3 window, with edge replication:

===========  ================  =====================
Sum          Range             Width
===========  ================  =====================
``SI``       Σ I               14 bits, unsigned
``SP``       Σ p               14 bits, unsigned
``SII``      Σ I*I             24 bits, unsigned
``SIP``      Σ I*p             24 bits, unsigned
===========  ================  =====================

With each centre ``(x, r)`` the moment unit also passes the raw guide pixel ``I(x, r)`` as read from its line buffer before replication.
It is the apply unit's centre pixel and travels beside the gain and offset through the coefficient stages.

Coefficient
-----------

We scale the guided filter's variance and covariance by 81 so that no division by 9 is needed:

* ``V = 9*SII - SI*SI`` (0 to 21.2 million, 25 bits),
* ``C = 9*SIP - SI*SP`` (signed, 26 bits),
* ``D = V + 81*eps``, where ``eps`` is the 16-bit ``EPSILON`` field in squared codes.

The gain is ``a = C / D`` in signed fixed point with 7 fraction bits, 10 bits wide (-4.0 to +3.992).
The reciprocal of ``D`` comes from a table of ``N = RECIP_ENTRIES`` entries, a power of two from 128 to 512. Trial synthesis showed that the table moves the count by only about 550 cells over that range, so the block uses ``N = 512``, the nearest to the planned cell count:

* ``recip[i] = round(2^17 * N / (2N + 2i + 1))`` for ``i`` from 0 to ``N-1``, halves rounded up (16 bits, 65,472 down to 32,784 at ``N = 512``),
* ``L`` is the position of the leading one of ``D`` (0 to 24), and ``i`` is the ``log2(N)`` bits below it (zeros shifted in where ``L`` is small),
* ``a = clamp((C * recip[i] + 2^(8+L)) >> (9+L), -512, 511)``, and ``a = 0`` where ``D = 0``.

The offset is stored relative to the middle of the guide range, so that it fits 10 bits for any gain.
``b' = mean(p) - a * (mean(I) - 512)`` is the key that the local model predicts at ``I = 512``:

* ``M = 128*SP - a*(SI - 4608)`` (signed, 23 bits),
* ``ob = clamp(((M * 7282 + 2^23) >> 24) + 256, 0, 1023)``.

``ob`` holds ``b'`` in steps of two codes with an offset of 256, that is ``b' = 2*(ob - 256)``, from -512 to 1,534.
The constant 7,282 is ``2^24 / 2304`` rounded, and the product stands in for the division by 2,304 (9 for the mean, 128 for the gain's fraction, 2 for the step).

The gain ``a`` (two's complement) and the offset ``ob`` are the 10-bit values stored in the gain and offset line buffers.

Apply
-----

Over the 3x3 window of the stored values, with edge replication, ``SA = Σ a`` (signed, 14 bits) and ``SB = Σ ob`` (14 bits).
With the centre's guide pixel ``Ic``:

* ``Q = SA * (Ic - 512) + 256 * SB - 589824`` (signed, 24 bits),
* ``q = clamp((Q * 7282 + 2^22) >> 23, 0, 1023)``.

In a flat region (``I = p = 600`` everywhere, ``eps > 0``) this gives ``a = 0``, ``ob = 556`` and ``q = 600``.

Shrink/grow
-----------

The 2-bit ``SHRINK_GROW`` field is a two's-complement step.
Plus one grows (the 3x3 maximum of ``q``), minus one and minus two shrink (the 3x3 minimum) and zero passes ``q`` through.
The window replicates edges like the others.
The unit's output is ``x``.

Blur
----

The blur runs along each line, left to right.
For column 0 the weight is ``w = 256``.
For every other column, with ``g = |x(c) - x(c-1)|`` and the 9-bit ``W_BASE`` (values over 256 act as 256) and 8-bit ``W_GAIN`` fields,

* ``w = min(256, W_BASE + ((g * W_GAIN) >> 4))``.

A large step in the input raises the weight, so edges are followed and flat areas are smoothed.
The state ``s`` starts each line at the line's first pixel and follows

* ``s(c) = clamp(s(c-1) + ((w * (x(c) - s(c-1)) + 128) >> 8), 0, 1023)``.

The state register takes a new value in every enabled cycle.
The weight and the gradient are formed in the two stages ahead of the state, and the recursion itself (subtract, multiply, rounding add, clamp) is the only logic between the state register's output and its input.

The closing RTL computes the same recursion as ``s(c) = clamp(((256 - w) * s(c-1) + w * x(c) + 128) >> 8, 0, 1023)``, with ``w * x(c) + 128`` and ``256 - w`` formed ahead of the loop.
Adding ``256 * s`` inside the shift leaves the floor unchanged, so both forms are equal for ``w`` from 0 to 256 (``s`` being 0 to 1,023, the clamp never acts in either).
The plain form is kept as ``kmr_blur_plain`` and the two modules are proved equal (see Verification).
Neither adds a cycle, interleaves lines or moves a register across the state.
In the clip-snap revision the clamped state is snapped before the state register takes it (see Clip-snap revision).

Temporal
--------

For a blended frame, each matte position takes one previous-frame pixel ``v`` from the ``prev_`` stream, and with the 9-bit ``WT`` field (values over 256 act as 256)

* ``m = clamp(v + ((WT * (s - v) + 128) >> 8), 0, 1023)``.

The RTL forms the same value as ``((256 - WT) * v + WT * s + 128) >> 8``, for the reason given under Blur, with ``WT * s + 128`` formed a stage ahead of the previous-frame pixel.

A frame is blended when ``CTRL.BLEND`` is set, the previous frame was complete and had the same frame size, and ``CTRL.ENABLE`` has stayed set since that frame's start.
The first frame after a reset, after the refiner is enabled, after a change of frame size or after an abandoned frame is not blended.
In a frame that is not blended, ``m = s``.

Frame store
-----------

The frame store is a FIFO outside the block.
It takes every matte transfer of the block and returns the pixels in the same order on the ``prev_`` stream, and it is emptied whenever ``rst_n`` resets the block.
A blended position must take exactly the pixel that the block sent for the same position one frame earlier, so the block keeps two counts of 23 bits each, both cleared by ``rst_n``:

* ``held``, the pixels that the store holds (every matte transfer adds one and every ``prev_`` transfer takes one away),
* ``stale``, the pixels at the head of the store that come before the pixel the next blended position needs.

A blended position asks for its pixel with ``prev_tready`` exactly three cycles before its matte transfer is valid on ``mout``.
The pixel is used only when ``stale`` is zero in that cycle.
Otherwise the pixel taken is discarded, the position gives ``m = s``, and ``stale`` keeps its value, because the position's own pixel is still in the store.
A previous-frame pixel that is not there when a position asks for it (``prev_tvalid`` low while ``prev_tready`` is high) is an underflow.
That position gives ``m = s``, the status records it, and ``stale`` goes up by one, since the missed pixel is still to come.

Stale pixels are discarded in cycles without a request.
``prev_tready`` is registered, so it is raised for a discard in cycle ``c + 1`` when, in cycle ``c``, ``stale`` was at least two, or was one while ``prev_tready`` was not high for a discard.
That way the block never asks for more stale pixels than there are.
Each pixel taken in such a cycle is discarded and takes one away from ``stale``.

For a frame that is not blended, ``stale`` is set to ``held`` at the clock edge that ends the fourth cycle after the one in which the frame's first pixel is offered at the input ports, so everything that the store holds from earlier frames is discarded from then on.
By then no transfer of an abandoned frame can follow, and the frame's own matte has not begun.
Stale pixels go at one a cycle, and only in cycles without a request.
With a store that has each pixel ready, they have all gone when this frame lasts, from its first pixel to the next frame's, at least as many cycles as the store held pixels.
The next frame then starts on this frame's first matte pixel, whatever was left in the store by a change of size, a disable, an abandoned frame or an underflow.
Otherwise the next frame's positions that ask before the last stale pixel has gone are not blended.
After an underflow in a blended frame the positions of the rest of that run of requests are not blended, and the missed pixel is discarded in the next cycle without a request, normally the line's horizontal blanking.
Alignment is restored from there on.

Errors
======

The programmed frame size is authoritative.
The stream input checks TUSER and TLAST against its counters, repairs the stream so that the line buffers never lose alignment, and records each case in the sticky status (``doc/interface.rst`` gives the bits and the exact output of each case).

* A short line (TLAST before column ``W-1``) is padded to ``W`` positions by repeating its last pixel, one pad position in each of the following cycles. A frame start in those cycles is taken as described below.
* A pixel without a frame start that arrives while a short line is padded cannot be taken, since the input has no back-pressure. In a line above the frame's last it is the next line's first pixel, so the frame is abandoned, whether the refiner is enabled or not. The pixel is dropped and recorded as a stray (only while the refiner is enabled), and the pad position of that cycle is the last position made. Positions already made go on down the pipeline and leave at their own time, blended as their frame was, so the frame's transfers are a prefix of its matte. Every later pixel is a stray until the next frame start, and the next frame is not blended. In the frame's last line such a pixel is dropped as a stray and the frame goes on to its drain.
* A long line (no TLAST on column ``W-1``) ends at column ``W-1``. Further pixels are dropped up to and including the next one with TLAST, or until a frame start.
* A frame start (TUSER) that arrives before the frame is complete, including during the drain, abandons the rest of the old frame. No transfer of the old frame is made later than two cycles after the new start is taken, and those made are a prefix of its matte. The next frame is not blended.
* A pixel that arrives while no frame is open (after a frame's last line, or after enabling, before TUSER) is dropped.
* Guide and key are taken together on the guide's TVALID, TUSER and TLAST. A cycle in which the two TVALID differ, or in which both are high and TUSER or TLAST differs, is recorded, and the key's data is used as it stands.
* ``prev_tuser`` must be set on the first pixel of a frame and only there, and ``prev_tlast`` on the last pixel of each line. A difference is recorded and the data is used as it stands.

Memories
========

Each ``sky130_sram_2kbyte_1rw1r_32x512_8`` holds one line of one signal, three 10-bit pixels to a word: pixel ``3k`` in bits 9:0, ``3k+1`` in 19:10 and ``3k+2`` in 29:20 of word ``k``, bits 31:30 written as zero.
A 1,280-pixel line takes 427 words.
Row ``r`` of a signal is written to SRAM ``a`` when ``r`` is even and to SRAM ``b`` when it is odd, over the row ``r-2`` that the same SRAM held, while the other SRAM holds row ``r-1``.
Only port 0 is used, for one read and at most one write in every three positions.
A word is read ahead of the positions that need it, and the word of row ``r-2`` is always read before the same word of row ``r`` is written.
Port 1 is tied off (``csb1`` high, ``clk1`` and ``addr1`` low).

The macro's read data comes after the falling edge, and the kit has only a typical view.
``dout0`` is therefore registered right at the macro with no logic in front of it.
The kit's model drives ``dout0`` unknown soon after the next rising edge, so the holding register loads in the cycle after each read, on the read strobe delayed by one cycle and never on the pixel enable.
The window takes the word from that register.

Clocks, resets and modes
========================

=======  ===========  =========  =============================================================================================
Clock    Port         Period     Source
=======  ===========  =========  =============================================================================================
Core     ``clk``      13.333 ns  chip clock
Control  ``ctl_clk``  26.667 ns  ``clk`` divided by two outside the block, rising edges aligned with every second ``clk`` edge
=======  ===========  =========  =============================================================================================

Both clocks are timed together, since they are synchronous.
Three kinds of path cross between them, all ordinary single-cycle timed paths: the shadow load of the control registers at frame start, status read back over AXI4-Lite, and the clear request of the sticky status.
The clear request is a one-cycle ``ctl_clk`` pulse, which lasts two ``clk`` cycles, and the core domain applies it on its rising edge, exactly once.

Each domain has its own active-low reset (``rst_n``, ``ctl_rst_n``), taken through a two-flop synchronizer for both assertion and release.
Every register takes its reset synchronously from its own domain's synchronized reset, so a reset of one domain reaches the other only through timed paths.
Either reset may be asserted alone, in mid-traffic.

* ``rst_n`` alone resets the pipeline, the shadow copies and the status. The control registers keep their values and are taken at the first frame start after the reset.
* ``ctl_rst_n`` alone resets the control registers, so the refiner is disabled. The core finishes and drains its frame with the shadow copies it has, then takes no further frame start.

Clock gates (``sky130_fd_sc_hd__sdlclkp`` behind ``kmr_clock_gate``) hold each group of pipeline registers while the pixel enable is low.
A synchronous reset needs a clock edge, so every clock gate in front of a register with a synchronous reset is also open while its domain's synchronized reset is asserted.
Gates in front of data registers without a reset (the line buffers' word assembly and the SRAM wrappers' address, write data and hold registers) stay closed during reset.
The rule is proved on the elaborated RTL by ``make proof``, which also shows it failing on copies with one reset term removed or one data register given a reset.
The valid flags of the pipeline are then cleared by ``rst_n`` even when no position is moving, and no old position leaves after the reset.

=========  ========================================  ==================================  ===============================
Mode       Clocks                                    Held                                Purpose
=========  ========================================  ==================================  ===============================
``func``   ``clk`` 13.333 ns, ``ctl_clk`` 26.667 ns  ``scan_en`` = 0, ``test_mode`` = 0  operation
``shift``  both 40 ns (25 MHz, in phase)             ``scan_en`` = 1, ``test_mode`` = 1  scan shift through eight chains
=========  ========================================  ==================================  ===============================

The scan ports stand in the RTL, and ``scan_out`` is driven low until the chains are stitched after placement.
In test mode the reset synchronizers are bypassed and the clock gates' test pins follow ``scan_en``.
No chain mixes the two clock domains, and the control-domain registers form their own chain, at most half as long as the others, so that it also shifts correctly at half rate.

Unit interfaces
===============

The units are joined in ``kmr_top`` in the order of the data flow.
Every unit with register stages takes ``clk``, the synchronized active-low reset ``rst_n`` of its domain, its copy of the pixel enable ``en`` and ``scan_en`` for its clock gates, and passes the position flags on beside its data, delayed by its own stage count.

==================  ===========================================================  ===========================================================
Unit                Data in                                                      Data out
==================  ===========================================================  ===========================================================
``kmr_moment``      guide and key of the current row, two older rows of each     ``SI``, ``SP``, ``SII``, ``SIP``, raw guide ``I``, flags
                    from the line buffers
``kmr_coef``        ``SI``, ``SP``, ``SII``, ``SIP``, ``I``, flags, ``eps``       ``a``, ``ob``, ``I``, flags, after exactly 11 positions
``kmr_apply``       ``a``, ``ob``, ``I``, flags, two older rows of ``a`` and      ``q``, flags
                    ``ob``
``kmr_morph``       ``q``, flags, two older rows of ``q``, step                  ``x``, flags
``kmr_blur``        ``x``, flags, ``W_BASE``, ``W_GAIN``                          ``s``, flags, after exactly 3 positions
``kmr_temporal``    ``s``, flags, ``WT``, blend, ``prev_`` ports                  ``m``, flags, status events, after exactly 2 positions
==================  ===========================================================  ===========================================================

Floorplan
=========

The outline is a rectangle 2.5 times as wide (west to east) as it is tall, at 46% utilization, counted as standard cells, taps and macros over the core area.
With about 0.5 mm2 of cells and 2.85 mm2 of SRAM, the core is about 7.3 mm2, roughly 4.27 mm by 1.71 mm.
These figures were estimates until the first full pass, after which the outline was fixed from the measured final cell area (see Outline below).

The SRAMs stand in two rows, along the north edge (R0) and the south edge (MX), so that the port-0 edge of every macro faces the central channel of about 850 um.
They are ordered by the data flow, one column for each signal: guide, key, gain, offset and shrink/grow input from west to east, with the two rows of a signal in the same column.
The units are placed by their connections, not by fences.
The moment unit settles under the key column, the coefficient unit under the gain column, the apply unit under the offset column, and the shrink/grow, blur and temporal units under the shrink/grow column, each about one column east of where the data flow alone would put the first units and one column west of the last.
Fencing them into those data-flow regions (moment between guide and key, coefficient between key and gain, apply between gain and offset, the last three east of the last column) nearly doubled the wire length and left the slow corner 10.6 ns short at global placement, and a fence on the last three alone still cost 0.88 ns and 4% of wire length (run place-4).
The east region therefore stays empty, and the temporal unit reaches the east pins over about 900 um of buffered wire, well inside the 5.3 ns and 7.3 ns port budgets.
Each placement report lists the units' boxes and centres against the columns, with the longest nets.
A gap of about 180 um between the gain and offset columns takes the AXI4-Lite pins and the control registers in the north row, and ``clk``, ``rst_n`` and the test ports in the south row, so the clock root lies about 130 um from the middle of the die.
Columns are 60 um apart, and 60 um are left west of the guide column, so that the left-edge pins of every macro can be reached.
The tied port-1 pins on each macro's outer edge are reached through a placement-blocked routing strip of about 10 um between each macro row and the core edge.

The blur unit's area is kept below 60% local density so that the clip-snap change (at most 250 cells added or moved) fits beside the loop.
Signals route on met1 to met4.
The power grid uses met1 rails, met4 straps and met5 straps that cross the SRAMs and reach their met4 supply pins.
The block's supply pins are the met5 straps' ends at the west and east edges, where the chip's ring joins them, and the IR drop is judged with that feed.

Clock tree
----------

Sinks
~~~~~

``clk`` reaches 3,663 clock pins: 10 SRAMs, 420 free registers and 3,233 registers behind 76 clock gates, each gate with 9 to 228 registers.
They lie in the central channel between about 440 um and 1,260 um from the south edge, and from 60 um to 3,500 um from the west edge.
The densest groups are the SRAM wrappers' hold and address registers along the inner edges of both macro rows and the moment and coefficient units under the key and gain columns.
``ctl_clk`` reaches 112 registers, all in the north gap between the gain and offset columns.
Both clock pins lie in that gap, ``clk`` on the south edge and ``ctl_clk`` on the north edge, so the farthest ``clk`` sink is about 3,460 um from its pin.

Structure
~~~~~~~~~

Every ``clk`` sink passes the same number of cells, so that the levels are matched by structure:

1. the port buffer right behind the pin, and a spine buffer half way from the pin to the centre of the trunks;
2. one head buffer at that centre for each trunk, and a feed buffer between the head and its trunk;
3. trunks along the channel, each taking up to four branches within 1,000 um;
4. branches into the channels, each taking up to six gate-level cells within 600 um;
5. the gate level: a clock gate, or for free registers a buffer in its place;
6. the gate buffer: each gate drives one buffer at the centre of its leaves, and the free registers' gate-level buffer drives one in the same way;
7. leaf buffers among their sinks, each taking up to 28 sinks within 250 um.

The groups at each level are made by recursive bisection of the level below, cut across the longer side of the group's box.
Each buffer is placed at the centre of its group and starts at clkbuf_8 or clkbuf_16 by its estimated load (2 fF for a register clock pin, 7 fF for an SRAM clock pin and 0.3 fF for each um of the group's half perimeter), strong enough for the latest paths.
A gate drives only its gate buffer, because a gate that drove the leaves of registers on both SRAM rows took 0.9 ns at ss with 0.8 ns of slew.
The blur state registers launch and capture the recursion, so they share one leaf.

The centre is the middle of the trunks' box, which keeps the farthest trunk as near as it can be, and every head and feed chain is given the wire length of the longest.
The feed of a nearer trunk is placed north or south of the straight line, inside the channel, so that head to feed and feed to trunk are each half that length.
The heads then reach their feeds within about 0.1 ns of one another.

The tree is legalised and then levelled on the sinks' arrival, with one target for the whole tree, the latest leaf's.
Each gate buffer, and then each leaf, whose sinks are reached more than 50 ps before the target steps to the next slower cell of its kind, one step a round, with a new wire estimate after each round.
A cell steps back where its sinks pass the target or where the slew at the pins it drives passes 0.19 ns at ss on the estimate. Routed, a leaf estimated at 0.21 ns reached 154 ps at tt, against the 150 ps limit, so the estimate is read with about 10% to spare.
A lightly loaded buffer is no slower when weaker, so the steps go on from clkbuf_2 to the kit's delay buffers (clkdlybuf4s15_2 to clkdlybuf4s50_2), which take the buffer's place and add no cell.
The port budgets count from the mean arrival, so a leaf that drives a port register then steps back towards the mean until its port registers are within 0.3 ns of it on the estimate, which read 0.26 ns at sign-off in run full-20 (limit 0.5 ns).
The port registers are the registers of ``clk`` that an input reaches or that reach an output, apart from the clocks, the resets and the scan ports (57 of them).

``ctl_clk`` is aligned with ``clk``, since the two are synchronous and timed together.
Its registers sit in one place, so its tree is a port buffer, a gate-level pair and four leaves, about 1.25 ns at ss.
Delay cells at its root take it to the mean arrival of ``clk``: each is chosen by the gap that is left, clkdlybuf4s50_2 above 0.9 ns, clkdlybuf4s25_2 above 0.45 ns and clkbuf_4 below, until it is within 0.1 ns.

Budget
~~~~~~

The table gives each level's mean delay at ss on the placement estimate with the 5% late derate, as measured on the tree stage of trial tree-14 (``runs/tree.rst``).

==============  =====================================  =====================  ============
Level           Cell                                   Drives                 ss delay
==============  =====================================  =====================  ============
port and pin    buf_16                                 about 650 um           0.39 ns
spine           clkbuf_16                              about 650 um           0.45 ns
head            clkbuf_16, one for each trunk          up to about 950 um     0.47 ns
feed            clkbuf_16                              up to about 950 um     0.45 ns
trunk           clkbuf_16                              up to 4 branches       0.42 ns
branch          clkbuf_16                              up to 6 cells          0.35 ns
gate level      sdlclkp_4 or clkbuf_8                  one gate buffer        0.34 ns
gate buffer     clkbuf_16 down to a delay buffer       its leaves             0.33 ns
leaf            clkbuf_16 down to a delay buffer       up to 28 sinks         0.37 ns
==============  =====================================  =====================  ============

With the wires between the levels, the latest pin reads 4.24 ns derated, or 4.04 ns without the derate, on the estimate.
Routed wires read about 10% less than the estimate on release 1.1's tree (5.372 ns estimated, 4.851 ns routed at its latest pin), which would put the latest pin at about 3.65 ns, over the target of 3.5 ns.
The farthest sink is about 3,460 um from the pin and needs at least five buffers of about 700 um reach before the gate level, so a shorter tree needs faster long-haul stages, such as inverter pairs on the spine and the feeds.

Cells: 484 in tree-14, against the target of 460: 290 leaves, 76 gate buffers, 40 buffers at the free registers' gate level, 34 branches, 12 trunks with 12 heads and 12 feeds, the spine, the two port buffers and 5 delay cells at the ``ctl_clk`` root.
The leaves are most of it, so the leaf group sets whether the target is met.
Delay buffers that took a leaf's or gate buffer's place are counted there and add no cell.
Skew: the levelling leaves 0.81 ns on the estimate in tree-14, most of it made above the gate buffers, where trunk and branch loads differ by their fan-out and span, and a heavily loaded leaf cannot be slowed far within the slew limit.
Clock power was not estimated before routing. It is read from sign-off's power report with the workload's activity.

Status
~~~~~~

Release 1.1 was built with the tree builder's H-tree over the free registers and the gates without sink clustering, with each early leaf net levelled by delay cells in front of its driver (``flow/cts.tcl``, ``make cts CTS_SCRIPT=flow/cts.tcl``).
It reached 4.068 to 4.851 ns at ss routed, with 780 clkbuf_16 and 135 delay cells.
The flow now builds the tree above (``flow/cts_levels.tcl``), and its trials are recorded in ``runs/tree.rst``.
Release 1.2 (run full-14) was signed off with it: ``clk`` at 2.985 to 3.920 ns at ss routed, 0.935 ns of skew, 484 tree cells and 8.62 mW of clock power.
The latest pin, the skew, the cell count and the launch-to-capture difference of the worst paths miss their targets and are listed in ``signoff/pending``.
With the first spare pool (runs pool-1, full-15 and full-17) the tree took 56 more sinks and gave 3.084 to 3.859 ns, 0.775 ns of skew and 478 cells, still over the targets.
With the second pool (run full-18) it gave 3.145 to 3.904 ns, 0.759 ns of skew and 497 cells.

Spare cells
-----------

The base carries a pool of spare cells, so that a change found after its layers are released can be made in metal and vias alone.
The pool is generic: its kinds are the cells that late fixes usually need, and it is sized from the one late change that is known, the clip snap.
The first pool put the blur loop's spares in one island at the centroid of the loop's cells, and its metal-only snap missed setup by 2.27 ns (run full-17).
This section is the plan that replaced it: spares among the loop's own cells, in two drives, and a snap built for the spare kinds.

Kinds
~~~~~

=====================  ==================================================================================
Kind                   Reason
=====================  ==================================================================================
sdfxtp_1               the design's own scan flop; its resets are synchronous, so a reset is a gate ahead of D
inv_1, inv_2, inv_4    polarity and the inverting half of any function
nand2_1, nand2_2,
nand2_4, nor2_1,
nor2_2, nor2_4         any function, and the usual enable and reset terms
a21oi_1, a21oi_2,
o21ai_1, o21ai_2       a select, an enable or a reset term in one cell
a22oi_1, o22ai_1       a two-way select or a read-back term in one cell
xor2_1, xor2_2,
xnor2_1, xnor2_2       comparisons and parity, which take four NAND gates otherwise
mux2_1, mux2_2,
mux2_4                 a select with both polarities and a stronger output
buf_2, buf_4, buf_8    a long new wire, a heavier load, or a tap that keeps a base net's load small; buf_8 takes a new field from the control and shadow registers to the core unit that reads it, 700 um and more
dlygate4sd3_1          hold on a short new path
diode_2                an antenna on a long new wire, since no diode can be added in metal
=====================  ==================================================================================

Outside the blur loop the common functions come in drives 1 and 2.
In the loop they come in drives 2 and 4, and buffers of drive 4 and 8 sit beside the state registers, so that no new net in the loop needs a mending buffer: no repair can run in a metal-only change.

The loop's clusters
~~~~~~~~~~~~~~~~~~~

The cells that the snap connects to in the loop are the drivers of the carry-save pair (``loop_sum`` and ``loop_carry``), the final adder, the clamp, and the state registers with their data gates.
Their box is cut into tiles at a pitch of 30 um, and each tile that holds any of these cells takes one cluster, placed at the centroid of the loop cells in it.
The state registers take one more cluster of stronger cells at their own centroid.
On the scan database of run full-21 the box is 155.0 by 122.4 um (the cells' centres), 14 of its 30 tiles hold loop cells, and the 177 loop cells lie 7 to 14 um on average (21 um at most) from the centroid of the nearest cluster (``make spare-check``).

Every cluster holds the same mix, which serves any small fix in the loop as well as the snap:

===================  ==============================================================================
Cluster              Spares
===================  ==============================================================================
each tile's (26)     inv_2, inv_4, 5 nand2_2, nand2_4, 3 nor2_2, nor2_4, 2 a21oi_2, 4 o21ai_2, xor2_2,
                     2 xnor2_2, mux2_2, 2 buf_2, buf_4, diode_2
state registers'     2 each of inv_4, nand2_4, nor2_4, a21oi_2, xor2_2, mux2_4, buf_4, buf_8, diode_2,
(26)                 4 each of o21ai_2 and xnor2_2
===================  ==============================================================================

With 14 tiles the loop holds 390 spares.
The clusters are placed by the spare stage with every other cell held, like the islands below, so no cell of the placed design moves and no whitespace is kept in advance.
Their cells go straight onto free sites rather than through the legaliser. The clusters take turns, and each takes the free site nearest its own centre for its next cell, widest cells first, so two clusters whose centres lie a few microns apart (the state cluster and the tile beside it) share the free sites between them.
Legalised together in one pass, the cluster beside the state cluster lost its nearest sites and spread to 43 um from its centroid, past the 40 um that the pool check allows.
Their cost to the base is the room they take in the loop's box: the 390 spares and their 45 ties take 3,470 um2 of its 18,800 um2, where the placed cells took 43%, which the tree, the repair and the router then work around.
It is measured as the base's loop slack and state-register slack against run full-17 (the first pool) and run full-14 (no pool).
The cell revision removes the whole pool before it places its cells, so the room that the plan keeps beside the loop for the cell revision is not taken from it.

The snap in spare kinds
~~~~~~~~~~~~~~~~~~~~~~~

The metal-only snap is not decomposed from the cell revision's netlist.
It is a gate netlist of the loop's spare kinds (``eco/snap_spares.v``), written by ``eco/snap_spares.py`` for a late final adder, with the same function as ``kmr_blur_snap`` and the clamp of the revision:

* Each bit of the carry-save pair (bits 18:8) and the adder's inverted carry ``c8_n`` meet a spare buffer (buf_2, 1.7 fF) first, so that each of these base nets carries one small pin more.
* The two threshold comparisons are formed from the pair and the shadowed field as in ``kmr_blur_snap``: one row of full adders with the threshold word, whose terms from the field are formed once, early, and a prefix tree for the sign, in which bits 9 and 10 (the latest of the upper bits) enter the last level and bit 8 (the latest of all) only the result with a carry in. Each comparison is formed for both values of the low byte's carry.
* The low byte's carry is already in the base: the final adder forms its inverse (``c8_n``) for its own bit 8. It picks between the two results of each comparison in the last cell of the tree, a mux.
* The overflow bit (bit 18 of the final adder), the latest bit on the worst path, passes an inverter and one NAND (``R = overflow | snap_high``), and each state bit one cell: each state register's data gate takes ``!((v | R) & nsl)`` from an o21ai, with ``nsl = !snap_low``. This is the inverted new state that the base's inverter gave the gate, so the base's clamp, the inverters and the overflow bit's buffer go out of the path.
* The signals that reach all ten state bits (``nsl``, ``R``) come in two copies of five loads.

The trees are mapped to the loop's kinds by ABC with one pass of structural choices and delay mapping. ABC sees no arrival times, so the order of the late bits is checked by timing the netlist with the base's arrival times (``make snap-timing``, below), not assumed.
The generator proves the netlist against the revision's snap and clamp with a SAT miter over every input before it writes it, since sign-off's equivalence compares the revision for every register value: the overflow bit, which no reachable state sets (``T`` stays below 2^18), is a real input there.
``make snap-check`` writes the netlist again, compares it with the committed file and proves it, and ``make snap-check-bad`` shows the proof failing on a copy with the carry's select swapped on one copy of ``nsl``.
The netlist has 167 cells: 23 buf, 11 inv, 39 nand2, 26 nor2, 11 a21oi, 30 o21ai, 8 xor2, 16 xnor2 and 3 mux2, all of drive 2.
The control and shadow units' part of the snap is mapped cell by cell from the cell revision as before (53 cells and 9 flops).

Expected cost
~~~~~~~~~~~~~

In the base of run full-17 the worst path into the state registers comes from the weight register ``retain_q`` through the product and the final adder, at +0.46 ns at ss; the loop from the state register itself is at +1.60 ns.
Both end in the same cells after the final adder.
On the worst path the overflow bit leaves the adder at 14.49 ns and passes the overflow buffer (buf_12, 0.26 ns), the clamp (or2_2, 0.73 ns) and the inverter (0.13 ns) before the data gate (0.08 ns); the data pin is reached at 15.68 ns and required at 16.14 ns.

The snap's chain after the latest adder bit is three spare cells for the overflow bit (inv_2, nand2_2 with five loads, o21ai_2) and one for each state bit (o21ai_2).
Delay per hop at ss, drive 2, for 10 to 30 fF of load: inv 0.13 ns, nand2 0.24 ns, nor2 0.25 to 0.37 ns, o21ai 0.25 to 0.33 ns, a21oi 0.20 to 0.40 ns, xnor2 0.30 ns, xor2 0.50 ns, buf 0.30 ns, mux2 0.55 to 0.65 ns; drive 4 halves the part that grows with the load.
Wire per hop: a hop within the loop's clusters is 10 to 40 um, 2 to 8 fF at about 0.2 fF/um on met1 and met2, which adds 0.02 to 0.08 ns to a drive-2 output.

So the overflow bit reaches the data pin at about 14.49 + 0.13 + 0.24 + 0.33 + 0.08 + 0.15 (wire) = 15.42 ns, 0.26 ns earlier than in the base, and each state bit (at most 14.72 ns) at about 15.2 ns.
The comparisons start from the carry-save bits at up to 11.05 ns and pass a tap, about nine cells of the trees, the carry's mux and the two last cells, about thirteen hops.

``make snap-timing`` (``tests/eco/snap_timing.tcl``) times the netlist alone at ss with the base's arrival times of run full-17 typed in, 6 fF of wire (about 30 um) on every net, the 5% late derate on its cells, and each output required when the base's inverter output was (16.06 ns).
It gives +0.62 ns: the worst path is a comparison (a carry-save bit, its tap, the tree, the carry's mux for ``snap_high``, R and the o21ai), at 15.44 ns; through ``nsl`` the worst is +0.77 ns, from the overflow bit +0.85 ns and from ``c8_n`` +1.43 ns.
The base has +0.46 ns at these pins, so on the estimate the snap gains about 0.16 ns there, because it takes the clamp, its buffer and the inverters out of the path.
Not in the estimate: the load that the taps and the last cells add to the base's nets (one tap pin on each of the 23 nets and an o21ai pin on each adder output, while the clamp's pins go), and the routed wires.

Metal-only reserve
~~~~~~~~~~~~~~~~~~

A metal-only change cannot be repaired after it is routed, so its reserve is the estimate's cost plus what routing the changed nets through the finished layout costs.
Run full-17 lost 1.4 to 1.6 ns of that between the stage's global route and the extracted database, on a snap path of about 17 spare cells with wires of 100 to 180 um driven by drive-1 spares, about 0.1 ns a hop.
The snap here has about thirteen hops on its worst path, of 10 to 40 um, driven by drive-2 spares; scaled by wire length and drive that is about 0.02 ns a hop, and the allowance is set at 0.3 ns, about 0.02 ns a hop with a margin for the load on the base's nets.
The metal-only reserve is therefore max(0, -0.16) + 0.3 = 0.3 ns, held at the state registers' data pins from every start point, where the base of full-17 has +0.46 ns. It is checked against the measured figures of the metal-only stage and its extracted database.
The blur loop (from the state register to itself) keeps its reserve of 1.0 ns (see Budgets), the larger of the two.
The base of the first run with these clusters (trial pool-2) had +0.149 ns at the state registers, short of the reserve. Most of the loss (0.30 ns) was one buffer of the post-route repair on the final adder: the resizer took a delay cell (dlymetal6s2s_1) as a wire buffer, since the route there had grown around the clusters.
Two rules of the routed stages (``flow/repair_rules.tcl``) answer it: slew, capacitance and long-wire repair run without the kit's delay cells, which only hold repair takes, and the setup repair after global route sees the state registers with 0.5 ns more setup uncertainty (the reserve and an allowance for what routing then adds), set on their clock pins and taken off after the repair.
Sign-off's constraints do not change.

Count and size
~~~~~~~~~~~~~~

The pool holds at least twice the snap's need of each function within reach of the cells that it changes: the control and shadow islands within 150 um of their unit's cells, the loop in its clusters.

=========  ======================================================================================
Unit       Need of the snap, by function
=========  ======================================================================================
blur       23 buf, 11 inv, 39 nand2, 26 nor2, 11 a21oi, 30 o21ai, 8 xor2, 16 xnor2, 3 mux2 (from ``eco/snap_spares.v``)
csr        6 inv, 4 nand2, 5 nor2, 7 a21oi, 8 o21ai, 2 o22ai, 5 sdfxtp
shadow     8 nor2, 4 o21ai, 4 sdfxtp
=========  ======================================================================================

================  ===========  ===========  ===========  ===========  ===========  ======  ======  =====  =====  ====  =====  =====  ===  =====  ======  =====
Island            inv 1/2      nand2 1/2    nor2 1/2     a21oi 1/2    o21ai 1/2    a22oi   o22ai   xor2   xnor2  mux2  buf_2  buf_4  dly  diode  sdfxtp  Cells
================  ===========  ===========  ===========  ===========  ===========  ======  ======  =====  =====  ====  =====  =====  ===  =====  ======  =====
csr               8 / 4        6 / 4        6 / 4        10 / 4       12 / 4       2       4       2      2      2     4      4      4    4      16      108
readback          4 / 2        4 / 2        4 / 2        4 / 2        4 / 2        2       2       0      0      2     4      2      0    2      0       44
shadow            4 / 2        4 / 2        10 / 6       4 / 2        6 / 2        2       2       2      2      2     4      4      4    4      8       80
each generic      4 / 2        4 / 2        4 / 2        2 / 2        2 / 2        2       2       2      2      2     2      2      2    2      4       48
================  ===========  ===========  ===========  ===========  ===========  ======  ======  =====  =====  ====  =====  =====  ===  =====  ======  =====

The control island also holds 2 buf_8 and the shadow island 4, one for each bit of a new field's shadowed value; the Cells column counts them.
With 14 loop clusters, the state cluster, the three unit islands and seven generic islands the pool is 958 spares and 104 tie cells, 1,062 cells of 8,178 um2, about 0.1 points of utilization.
The control island keeps 16 ``ctl_clk`` flops, of which the snap uses 5, so that a register field of up to 11 bits can still be added after the snap; its shadow copy would take the 4 free flops of the shadow island and the nearest generic islands' flops, and its logic the control island's free cells (a field of the snap's size took 32 of them).
The pool is not logic added to reach a size: its cells serve the metal-only revision that the release plans, and the cell count of the Budgets table stays the synthesized count.

Places
~~~~~~

The pool is placed by ``flow/spares.tcl`` between the scan stage and the clock tree, so every database up to the scan stage stays as before, and the tree takes the spare flops as sinks of its own.
Placed after the tree, the flops would hang on leaves that were balanced without them, and before global placement every later database would move.
The islands are found from the scan database:

* the loop's clusters and the state cluster, as above,
* csr, at the centroid of the control registers and their read-back,
* readback, at the centroid of the read-data registers, where the read-back of a new field meets the base's read mux 140 um above the control island,
* shadow, at the centroid of the shadow registers,
* output, at the centroid of the output stage,
* six more, each at the centroid of the logic in one sixth of the core's width, west to east.

Each group's cells start in a square around its centre and are legalised with every other cell held in place, so that only the pool moves.
Each group's kinds are dealt out in turn, so that every part of it holds each kind and a chain of mixed kinds can stay short.

Tie-off
~~~~~~~

Every input of a spare is tied low through a tie cell (conb_1) shared by a group of ten spares, and every output is left open.
Spare flops have their D, scan data and scan enable tied low, so they hold 0 in both modes.
Their clock pins sit on the tree, on the ``ctl_clk`` tree in the control island and on the ``clk`` tree elsewhere.
The 52 flops add 52 sinks to the 3,775 of the base, so the cost in tree load and clock power is small, and a metal-only revision then changes no sink of the tree, which stays frozen.
Unclocked flops would need a clock wire each in the revision and would stand as unclocked registers in the base.
Spare logic cells and tie nets are marked so that repair leaves them alone. Spare flops are not, since the tree builder stops on a flop that may not be touched.
Every spare and tie cell is named ``spare_GROUP_KIND_N`` or ``spare_GROUP_tie_N``, with ``loop_ROW_COLUMN`` for a loop cluster.

Sign-off and scan
~~~~~~~~~~~~~~~~~

The spares have constant inputs and no loads, so they take no part in any function.
Sign-off's equivalence and netlist bench need no setting for them, which the base's sign-off run shows.
Spare flops are not stitched into the scan chains of the base, so the chains keep their lengths.
A revision stitches each flop that it uses, by metal, after the nearest scan flop of the same clock.
``tests/flow/check_spares.tcl`` (``make spare-check``) holds the placed pool to this section: the kinds and counts of each group, the loop's tiles and the clusters at their loop cells, every loop cell within 40 um of a cluster, twice the snap's need of each function (the loop's read from ``eco/snap_spares.v``), each group's spread and the tie-off. It prints each cluster's distance to the loop cells nearest to it, and it fails on a copy with two XNOR spares of one loop cluster taken out (``make spare-check-bad``).

Status
~~~~~~

Run full-17 (a clean build of dcc39fe) carried the first pool, with the loop's spares in one island of 438 at the loop's centroid and drive-1 cells; its base passed sign-off and its metal-only revision missed setup by 2.27 ns (``runs/full-17.rst``).
The pool and the snap of this section were built in development runs (``runs/pool.rst``, bases pool-2 to pool-4 and trials meco-12 on), and run full-18 (a clean build of 73afbb7) built them again: its base equals pool-4 byte for byte and passed sign-off at setup +0.5176 ns, with the loop at +1.667 ns and the state registers at +0.824 ns on the final report, so the base keeps both the loop reserve of 1.0 ns and the metal-only reserve of 0.3 ns (``runs/full-18.rst``).
Its cell revision passed sign-off with 231 cells added or moved.
Its metal-only revision, with the stage of 73afbb7, met setup (+0.1556 ns) with no cell changed but left 68 pins over the slew limit at ss.
The stage that followed binds the new flops and the gates of the shadowed field in their own island, joins new pins to buffer trees at their nearest branch and mends slew from the upstream net on; on the same base (trial meco-22) it gives setup +0.517 ns and the state registers +0.834 ns, with no pin over the slew limit, on the flow's final report, and a development sign-off of it passes every check but ``record``, which compares with earlier recorded figures.
Measured that way, the snap costs the state registers nothing against the base, against the estimate's gain of 0.16 ns (``make snap-timing``) and the 0.67 ns that the stage of 73afbb7 cost; its chain after the final adder is four cells on 194 um of wire (``flow/loop_chain.tcl``).
A release run of that stage has not been made.

Outline
-------

The first full pass (run full-1) left 44,348 standard cells of 365,011 um2 after the clock trees, repair and routing, with 70,499 um2 of taps on the estimated core of 4,272.5 by 1,702.7 um (45.1% utilization).
Taps follow the core area, so on a core of about 7.13 mm2 they take about 69,000 um2.
With 2,845,385 um2 of SRAM the core for 46% is

    (365,011 + 69,000 + 2,845,385) / 0.46 = 7.13 mm2.

The die keeps a margin of eleven sites (5.06 um) on the west and east and two rows (5.44 um) on the north and south, and its width is 2.5 times its height.
Solving ``(2.5 H - 10.12) (H - 10.88) = 7.13 mm2`` and rounding the core to whole sites and rows gives

===============  ===================  =============
                 Width x height (um)  Area (mm2)
===============  ===================  =============
die              4,240.28 x 1,697.28  7.197
core             4,230.16 x 1,686.40  7.134
===============  ===================  =============

which is an aspect of 2.498 and 46.0% utilization at the pass's cell area.
The central channel is then about 832 um high, and about 395 um remain east of the last SRAM column.
The flow's floorplan stage computes these figures from the cell area above, so the outline is fixed as long as that figure stands.

Budgets
=======

=======================  ==============================================================================
Item                     Budget
=======================  ==============================================================================
Setup                    13.333 ns at ss_100C_1v60, 0.4 ns uncertainty, 5% OCV, 10% on the SRAMs
Hold                     ss and ff, 50 ps uncertainty
Video input              13.333 - 5.3 - 0.4 = 7.63 ns from pin to the first register
Matte output             7.63 ns from clock to pin
Previous-frame stream    13.333 - 7.3 - 0.4 = 5.63 ns each way
AXI4-Lite                26.667 - 13.3 - 0.4 = 12.97 ns each way
Blur loop                at least 1.0 ns of setup slack at ss in the base revision
Metal-only reserve       at least 0.3 ns of setup slack at ss at the blur state registers' data pins, from every start point
Latency                  3T + 31 cycles, limit 3T + 32
Throughput               one pixel a cycle, 1,280-pixel lines back to back
Cells                    about 37,000 planned; 33,916 synthesized in runs full-19 and full-20, with ``RECIP_ENTRIES`` at its largest
IR drop                  3% of 1.8 V on each rail, with 6 mW for each SRAM
=======================  ==============================================================================

The port budgets are the clock period less the outside delay and the setup uncertainty.
The blur loop keeps a reserve so that the clip-snap change can join the clamp's select without closing the loop again.
The first plan set it at 2.0 ns, from an estimate of the snap's cost before the snap was drawn.
Run full-11 measured that cost on the routed ECO: the loop went from +1.693 ns in the base to +1.109 ns in the revision, 0.58 ns.
The base's own loop moved by up to 0.27 ns between runs that differed only in internal names (+1.963 ns in full-9, +1.693 ns in full-11).
The reserve is therefore 1.0 ns, which covers the measured cost and that spread with 0.15 ns to spare.
That reserve was set from the cell revision. A metal-only snap has a reserve of its own, derived under Spare cells: 0.3 ns at the state registers' data pins from any start point, which the weight register's paths through the product reach as well as the loop's.

Clip-snap revision
==================

The clip-snap revision forces a blur state that lies within a programmable distance of fully clear (0) or fully opaque (1,023) to that limit before it feeds back, so that grain near the extremes stops creeping through the recursion.
Both revisions ship.
The revision is made as an ECO of the routed base, so floorplan, macros, power grid and clock tree stay as they are, at most 250 cells are added or moved, and the new flops join existing clock leaves and scan chains.

Function
--------

The 4-bit ``SNAP`` field (``BLUR`` bits 27:24, reset value 0) is shadowed at frame start like the other blur parameters.
The distance is ``D = 4 * SNAP``, from 0 to 60 codes.
After the clamp of the Blur section, the new state ``s`` is replaced by

* 0 where ``s <= D``,
* 1,023 where ``s >= 1023 - D``,
* ``s`` itself otherwise.

Both boundaries are inclusive.
Since ``D`` is at most 60, the two ranges never meet, so the order of the two tests does not matter, and because the clamp comes first, a step that overflows is clamped to 1,023 and stays there.
The snapped value is what the state register takes, so it feeds the next column's step and is the state that the temporal blend uses.
With ``SNAP = 0`` the rule changes nothing (only ``s = 0`` and ``s = 1023`` meet a threshold), and the revision gives exactly the base revision's matte.
The base revision has no ``SNAP`` field: its bits read as zero and a write to them is ignored.

As an example, take ``SNAP = 2`` (``D = 8``, thresholds 8 and 1,015), ``W_BASE = 64``, ``W_GAIN = 0`` and a line that starts at 1,020 and then stays at 1,000:

======  =====  =====  ============  ======================  ==============
Column  ``x``  ``w``  Base ``s``    Revision, before snap   Revision ``s``
======  =====  =====  ============  ======================  ==============
0       1020   256    1020          1020                    1023
1       1000   64     1015          1017                    1023
2       1000   64     1011          1017                    1023
3       1000   64     1008          1017                    1023
======  =====  =====  ============  ======================  ==============

In column 1 the revision computes ``1023 + ((64 * (1000 - 1023) + 128) >> 8) = 1023 - 6 = 1017``, which is at least 1,015, so the state goes back to 1,023, while the base state drifts toward the input.

Implementation
--------------

The closing form's new state is bits 17:8 of ``T = (256 - w) * s + w * x + 128``, and ``T`` stays below 2^18.
So the state is at most ``D`` exactly when ``T < (D + 1) * 256``, and at least ``1023 - D`` exactly when ``T >= (1023 - D) * 256``.
Both thresholds depend on the field alone and are wired from the shadow register with inverters at most, so no logic that changes with the state is added ahead of the loop.

``kmr_blur_snap`` compares the loop's carry-save pair (``loop_sum``, ``loop_carry``) with each threshold.
The new state ``X`` is the sum of the pair's bits 18:8 plus the carry out of their low bytes, and ``X`` never reaches 1,024.
For each threshold, one row of full adders adds a threshold word to the upper bits, and a prefix tree forms only bit 10 of the result, with the low byte's carry entering last.
The words are ``~D`` for the low test (``X - (D + 1)`` modulo 2^11) and ``D + 1025`` for the high one (``X - (1023 - D)``), so bit 10 is set exactly when ``X <= D`` and when ``X < 1023 - D``.
The two flags join the clamp's select in ``kmr_blur_clamp``, which becomes ``state = snap_low ? 0 : (overflow | snap_high) ? 1023 : value``.
The final adder and the rest of the loop are unchanged, and ``kmr_blur`` only gains the ``snap`` port and the ``kmr_blur_snap`` instance.
The field adds four register bits to ``kmr_csr`` (on ``ctl_clk``) and four to ``kmr_shadow`` (on ``clk``), joined in ``kmr_top``.
``kmr_blur_plain`` applies the rule above to its clamped value, and the loop proof covers the snap.

The revision's synthesis maps ``kmr_blur_snap`` and ``kmr_blur_clamp`` against a 2.5 ns target of their own, while every other module keeps the flow's 6 ns.
At 6 ns ABC traded the small comparisons for area into a chain of gates that arrived after the final adder.
In a trial synthesis of the adder and the snap alone, timed at ss with 8 fF on every net, the flags arrived at 4.9 ns and the adder's top bit at 6.0 ns with the 2.5 ns target (144 cells), against 6.5 ns for the flags at 6 ns (158 cells).

The ECO copies in only what changed.
``eco/netlist_diff.py`` matches the patched netlist's nets to the base's by structure and by SAT, and builds anew only the cones of registers and ports whose function changed.
The ten ``state_d`` nets, which both netlists keep by name, change function, so they are driven anew by the new clamp and keep their base loads, the state registers' reset gates among them.
On the base of run full-9 the patch adds 188 logic cells and 9 flops and removes 19 cells (``runs/eco.rst``).

Metal-only revision
-------------------

The revision ``kmr_meco`` has the function of ``kmr_eco`` and changes only metal and via layers of the base.
It is made by ``flow/eco_metal.tcl`` (``make eco-metal``) on the base's routed database.
Its patch (``eco/spare_map.py``) is the cell revision's patch for the control and shadow units, mapped cell by cell to the spare kinds, and for the blur loop the gate netlist of spare kinds described under Spare cells (``eco/snap_spares.v``), whose ports are bound to the base's nets by name and by structure: the carry-save pair, the final adder's outputs, its inverted carry into bit 8, the new shadow flops of the field, and the inverters in front of the state registers' data gates, which it replaces.

* Each mapped cell takes the free spare of its kind nearest to the drivers of its base nets, then in rounds moves to the free spare nearest to the centroid of the other pins on its nets, until no cell moves. The loop's cells start from the centroid of the loop's clusters.
* The loop's taps are bound first, each to the free spare buffer nearest to the driver of the base net that it isolates, and stay there. In trial meco-12 a tap pulled towards its loads left a weak base driver 170 um of wire and three mending buffers.
* The shadowed field, which changes only at frame start, pulls no cell: in meco-12 its nets, 700 um long from the shadow registers, drew the comparison trees across the loop's box to its west edge.
* A spare's inputs leave their tie and join the patch's nets; its outputs drive the new nets.
* A new flop takes a spare flop of its clock, stays on that flop's clock leaf and goes into the chain after the nearest scan flop of the same clock, sharing its branch of the scan enable.
* The endpoints and the read-data port are connected as in the cell revision. The loop's netlist drives the ten nets between the inverters and the data gates anew; its cells stay on the nets of the base's drivers, where other new loads may move onto a repair buffer's branch nearer to them.
* Logic that the patch replaces stays in place, with its inputs tied low to the nearest pool tie and its outputs open, and so does every cell upstream that then drives nothing.
* An input port that the base leaves unread (``s_axil_wdata[27]``) meets the free spare buffer nearest to it before any of the patch's cells, as every other input meets its input buffer.
* Each changed net over the slew or capacitance limit on the placement estimate is mended in metal: a bound driver of drive 1 or 2 moves to a free spare of its function and a larger drive within 40 um, keeping the nets that its inputs reach at that moment, or else a free spare buffer takes the loads. The buffer is the free one within 100 um of a new driver, or 30 um of a base net's driver, that adds the least wire on the way to the loads, the strongest such where the loads lie more than 200 um away, and it takes all the loads of a new driver, or only the new loads of a base net. A base net whose driver has no free buffer that near takes one within 30 um of its new loads, or none: a buffer farther off would leave the base driver a longer wire than the new load did.
* Only the nets whose pins changed are routed again. Antennas on them are mended by jumpers to a higher layer, then by the pool's diodes.
* The stage's own timing at global route first loads every net's saved route guides. Without them the estimate gave the unchanged nets no wire and read about 1.3 ns too well on the loop in run full-17, so that the stage could not judge its own result until extraction.
* No cell is added, removed, moved or resized, fill and taps included.

The stage stops if any cell differs from the base, and ``[frozen]`` in ``signoff/kmr_meco.toml`` checks the same thing against the base's final database.
No repair can run in a metal-only change, so the slew, capacitance and timing of the new nets rest on the spares' own drive and on how near the clusters and islands lie.

Build and verification
----------------------

The revision's changes to the RTL, the model, the bench and the loop proof are patches in ``eco/``, made against the base files.
``make eco-src`` copies ``rtl/``, ``model/``, ``tb/``, ``tests/`` and ``design.json`` to ``build/eco/src``, applies the patches in order (a patch that does not apply exactly stops the build), regenerates the case files from the patched generator, and writes the revision's design JSON with paths from the repository root.
The base files are never edited, so the base rebuilds unchanged.
The sign-off configuration ``signoff/kmr_eco.toml`` reads that JSON and includes the same locked limits as the base.

============  ===============================================================================================
Patch         Contents
============  ===============================================================================================
01-rtl        ``SNAP`` in ``kmr_csr``, ``kmr_shadow`` and ``kmr_top``, ``kmr_blur_snap``, the clamp's select, ``kmr_blur``, ``kmr_blur_plain``, ``design.json``
02-model      the field and the snap in the reference model, and its self-test items
03-bench      case generator and the bench's register mask
04-proof      the field in the loop proof, and a negative check on a snap boundary
============  ===============================================================================================

=======================  ===================================================================
Target                   Work
=======================  ===================================================================
``make eco-src``         the patched copy, its case files and design JSON
``make eco-model-test``  the model's self-test on the copy
``make eco-ci``          the model's self-test, then ``lock``, ``design`` and ``bench``
``make eco-function``    ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants``
``make eco-proof``       the loop proof and the clock-gate reset proof on the copy
=======================  ===================================================================

The revision's bench keeps the base's twelve runs and adds its cases to two of them.
The ``params`` run gains five 16x8 frames.
Two have a flat guide and a key that ramps by one code every two columns, with ``w = 256`` so that each state before the snap is the ramp's own value, and they put states on each threshold and on the codes next to it, inside and outside, at ``SNAP = 1`` and again at ``SNAP = 15``.
The third has grain near both limits at ``SNAP = 4``, with lines whose states stay within 40 codes of a limit and are partly snapped.
The last two (``SNAP = 15`` and 1) have keys that hover at both thresholds with ``w`` below 256, so that the sum before the shift lands a few units either side of a threshold and the low-order carries of both comparisons decide the result.
The change from ``SNAP = 1`` to 15 is written after the last pixel of the first ramp frame, while its last rows are still in the blur, so those rows show that the old field holds until the next frame start.
The tall frame that follows writes ``SNAP = 0`` again.
The ``workload`` run uses ``SNAP = 6``.
The generator checks that these frames reach every threshold and the codes beside it, and that the late rows would differ under the new field.
The register suite's read-back of ``BLUR`` covers bits 27:24.

The loop lemma enumerates the field as well, 2^33 combinations in all, and a fourth altered copy, with the low threshold at ``D * 256`` so that a state of exactly ``D`` is kept, must fail the proof.

Verification
============

The reference model and the self-checking bench are written from this document by engineers who did not write the RTL.
The bench's twelve runs play cases that the model generates (``tests/cases``) and compare every matte transfer, the status and the previous-frame requests.
The workload run sends 1,280-pixel lines back to back and measures throughput and latency.

The closing blur loop is proved equal to the plain one by ``make proof`` in two parts.
A solver stalls on the multiplier identity, so the loop's next-state logic is cut out as a combinational function of the plain weight, sample and state, and all 2^29 combinations are evaluated.
A 1-induction from reset then compares every output and register of the two modules, with the closing form's next state tied to the plain one's by that result.
The script also shows three altered copies of the closing form failing the proof.
