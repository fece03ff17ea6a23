===========================
Ulladulla-DDC Specification
===========================

1 Design
========

Ulladulla-DDC is the die-to-database comparator of one sensor channel of the
mask inspection image processor. It predicts the aerial image of the mask from
the rendered database, compares the prediction with the captured image, and
flags every pixel whose residual is large for its neighbourhood. The block is
hardened on ASAP7 at a 1.0 GHz compute clock in two levels. ``ddc_tile`` is
hardened once and placed eight times. ``ddc_top`` holds the eight tiles, the
input stages, the feeders, the eight lanes, the APB registers and all ten SRAMs.

The rasterizer sends the database as eight strip-interleaved 8-bit coverage
pixels per cycle. The sensor front end sends the captured swath in the same way
at 10 bits, about two rows behind the database. Both inputs are valid/ready
streams. Each tile predicts the intensity of its strip with a 5x5 convolution,
a square, a gain and a flare offset. Each lane forms the slope and edge context
of the predicted image, compares the captured pixel with the prediction, and
emits a flag, the context and the residual. The 136-bit result leaves on an
output with no backpressure.

The ports and registers, and the outcome wherever requests meet on one
resource, are given in the Ulladulla-DDC Interface. The findings of the plan
reviews and their fixes are listed in the Ulladulla-DDC Design Review.
Figures in this document marked as estimates are plan figures. No run has been
made yet, so no figure here is a measured one.

2 Stream Geometry
=================

Strip ``s`` (0 to 7) is byte or field ``s`` of every bus, tile ``s`` and lane
``s``. A swath is sent as rows of 70 beats, and each beat carries one pixel of
every strip. The two streams have the same geometry, which is given in the
table below.

=================  ========================  ===========================================================
Item               Range or bits             Use
=================  ========================  ===========================================================
Row ``n``          0 to H+5                  0 to 2 apron, 3 to H+2 inspected, H+3 to H+5 apron
Column ``c``       0 to 69                   0 to 2 apron, 3 to 66 inspected, 67 to 69 apron
Height ``H``       0 to 4095                 per-swath setting, H = 0 gives six apron rows and no result
Database pixel     ``db_data[8s+7:8s]``      pixel (n, c) of strip s
Captured pixel     ``cap_data[10s+9:10s]``   pixel (n, c) of strip s
=================  ========================  ===========================================================

The swath start flags are asserted with beat (0, 0) of a swath and only then.
``db_zone`` is sampled with beat (n, 0) of every database row and names the
field zone of image row n. It is ignored on every other beat.

Database beat (n, c) with n >= 6 and c >= 6 needs captured pixel (n-3, c-3),
and the block never needs a captured pixel earlier than that. The last
captured pixel that a swath needs is (H+2, 66), which the last database beat
(H+5, 69) brings to its lane, so a swath never waits for the next swath's data.

Results leave as one output beat per inspected column, in order. Swaths follow
one another, rows run from 3 to H+2 and columns from 3 to 66.
``defect_row_start`` marks column 3 and ``defect_swath_start`` marks pixel
(3, 3). Every result of a swath is computed with that swath's settings and
with the kernel sets read for it.

3 Arithmetic
============

3.1 Tile
--------

The tile's arithmetic is exact, and the reference model is bit-exact with it.
All rounding is half-up, ``floor(x + 1/2)``, computed as
``(x + 2^(k-1)) >>> k`` on two's complement values.

The window of database row n and column c covers rows n-4 to n and columns c-4
to c, and is centred on pixel (n-2, c-2). Window position (di, dj), with di and
dj from -2 to 2, is pixel (n-2+di, c-2+dj). Taps are taken in row-major order
(di outer, dj inner), skipping positions outside the tap set. Tap t uses
coefficient ``k_t``, bits ``[12t+11:12t]`` of the 256-bit set, and word w of a
set (0 to 3) holds bits ``[64w+63:64w]``. Unused bits of a set are ignored.

The tap set is the parameter ``TAPS``, which is 21 as planned. The values 13
and 17 are allowed after trial synthesis, and ``TAPS`` is then set to the
allowed value whose tile comes nearest 23,000 cells. Throughput is the same for
every value. The three tap sets are defined below.

==========  ==============================================
``TAPS``    Positions
==========  ==============================================
21          all but the four corners ``|di| = |dj| = 2``
17          the 21-tap set without (±2, ±1)
13          ``|di| + |dj| <= 2``
==========  ==============================================

The quantities of the tile are listed below with their formats. Ranges are
given for 21 taps.

==================  ===============  ==================================================  =================================
Quantity            Format           Definition                                          Range
==================  ===============  ==================================================  =================================
Pixel ``p``         unsigned 8       database coverage                                   0 to 255
Coefficient ``k``   signed 12        from the kernel table                               -2048 to 2047
Sum ``a``           signed 25        sum over the taps of ``p * k``                      -10,967,040 to 10,961,685
Amplitude ``m``     signed 14        ``(a + 1024) >>> 11``                               -5355 to 5352, no saturation needed
Square ``q``        unsigned 25      ``m * m``                                           at most 28,676,025
Gain ``g``          unsigned 12      1024 is unity                                       0 to 4095
Flare ``f``         unsigned 12      intensity units                                     0 to 4095
Intensity ``i``     unsigned 12      ``min(4095, ((q * g + 8192) >> 14) + f)``           0 to 4095
==================  ===============  ==================================================  =================================

The intensity before saturation is at most 7,171,351 and needs 23 bits. A
kernel whose taps sum to 2048 has unit DC gain. A clear field (``p`` = 255)
then gives ``m`` = 255, ``q`` = 65,025 and ``i`` = 4064 at unity gain and zero
flare. A dark field gives ``i = f``. The clear field saturates at gains of 1032
and above with zero flare.

3.2 Lane
--------

The prediction P(p, q) is the tile result centred on (p, q). It is defined for
p from 2 to H+3 and q from 2 to 67. For inspected pixel (r, k) of strip s, the
lane uses the 3x3 neighbourhood N(di, dj) = P(r+di, k+dj) with di and dj from
-1 to 1, and the captured pixel c at (r, k). The lane quantities are listed
below.

===================  =============  ======================================================================
Quantity             Format         Definition
===================  =============  ======================================================================
Gradient ``gx``      signed 15      N(-1,+1) + 2N(0,+1) + N(+1,+1) - N(-1,-1) - 2N(0,-1) - N(+1,-1)
Gradient ``gy``      signed 15      N(+1,-1) + 2N(+1,0) + N(+1,+1) - N(-1,-1) - 2N(-1,0) - N(-1,+1)
Slope ``slope``      unsigned 16    ``|gx| + |gy|``, at most 32,760
Context ``x``        2 bits         0 flat, 1 when only ``|gx| >= E``, 2 when only ``|gy| >= E``, 3 when both
Residual ``r``       signed 14      ``4 * c - N(0,0)``, from -4095 to 4092
Flag                 1 bit          ``16 * |r| >= T[x] * (slope + F)``
===================  =============  ======================================================================

The edge threshold ``E`` (16 bits), the four thresholds ``T`` (8 bits each, in
sixteenths) and the floor ``F`` (12 bits) are per-swath settings. At the reset
thresholds of 16, a pixel is flagged when ``|r| >= slope + F``. The right-hand
side of the flag test is at most 9,398,025 and needs 24 bits.

3.3 Output
----------

The output field of lane s is ``defect_data[17s+16:17s] = {flag, x[1:0],
r[13:0]}``.

4 Pipeline
==========

4.1 Units
---------

The units of the block are listed below in data-flow order.

======================  =====================================  ==========================================================================
Unit                    Module (instances)                     Function
======================  =====================================  ==========================================================================
Database input          ``ddc_db_input``                       skid register, ready, beat and row counters, framing, run gate, settings copy
Captured input          ``ddc_cap_input``                      skid register, ready, counters, swath matching, apron drop
Row delays              ``ddc_row_delay``                      four row memories giving rows n-1 to n-4 of every strip
Feeders                 ``ddc_feeder``                         one 40-bit column a cycle per tile, with tags and tile settings
Kernel fetch            ``ddc_kernel_fetch``                   per-row fetch of every tile's next set into its inactive bank
Kernel table            ``ddc_kernel_table``                   single-port table, fetch ahead of register access
Tiles                   ``ddc_tile`` (``u_tile_0`` to ``_7``)  5x5 window, multiply-accumulate, round, square, gain, flare, saturate
Crossings               ``ddc_crossing`` (``u_cross_*``)       launch and capture registers of every net between the two strips
Prediction rows         ``ddc_prediction_rows``                two delayed rows of predicted intensity
Captured queue          ``ddc_captured_queue``                 FIFO of inspected captured beats
Lanes                   ``ddc_lane`` (``u_lane_0`` to ``_7``)  slope, context, residual, flag
Output stage            ``ddc_output_stage``                   136-bit output register with valid and framing bits
APB bridge              ``ddc_apb_bridge``                     APB3 slave in ``pclk``, handshake into ``clk``
Registers               ``ddc_regs``                           configuration, commit, status, kernel table access
======================  =====================================  ==========================================================================

The feeders form, for every strip, the column of rows n-4 to n at column c.
The lanes form the 3x3
neighbourhood of predicted row n-3 from the tile output and the two prediction
rows, and read captured row n-3 from the captured queue. Every tile's feed and
return paths have the same number of register stages, so the eight predictions
of a column reach the lanes in the same cycle. The units of the west strip and
those of the east strip exchange signals only through crossings, which take
two cycles each way (section 8.2). Every input and output of the top is
registered at the port, and no path runs combinationally from an input to an
output.

4.2 Tile Pipeline
-----------------

The tile is a fixed pipeline with no stall, and every stage register carries a
valid and the swath-start tag. Every valid column gives one prediction,
including windows that straddle a row edge, which the top drops. The latency is
exactly 14 cycles, counted as the clock edges from the capture of a column in
the input register (stage 0) to the capture of its intensity in the output
register (stage 14). The latency is the same in every tile and is fixed,
because the alignment of the captured queue is sized to it.

The stage plan below is the one built. Stages 2 to 13 are the arithmetic
stages, and they are balanced by hand toward the stage balance of section 8.1. Register names begin with their stage (``stage07_amplitude``), so the
per-stage slack report groups endpoints by the stage that captures them.

=======  =======================================================================
Stage    Work
=======  =======================================================================
0        column input register, coefficient port register
1        window shift register, coefficient banks, bank select aligned with the
         window
2        bank select, each pixel bit selects a coefficient row, carry-save to
         two rows a tap
3        tap product adder, low bits of each pair sum
4 to 6   pair, four-tap and eight-tap sums, the low bits of each level added a
         stage early
7        three sums, the rounding and bias constant, one carry chain: the
         14-bit amplitude
8        three 7 x 7 partial products of the square
9        square, gain loaded as the tag enters
10       twelve gain rows and the rounding row, carry-save to two rows
11, 12   the scaled sum in two parts, flare loaded as the tag enters stage 12
13       flare added, overflow, saturation
14       intensity output register
=======  =======================================================================

4.3 Coefficient Banks
---------------------

Coefficients are double-buffered in the tile. Each bank holds one set of four
64-bit words. The bank select is 0 at a swath start column and toggles at every
other row-start column, aligned with the window in stage 1, so the windows of
database row n use bank (n mod 2) of the swath. The bank select resets to 1,
so bank 0 can be written before the first swath after a reset. The window
shifts only on a valid column, and the bank select holds across gaps.

The windows of database row n are centred on image row n-2, so they use set
8s + zone(n-2). The kernel fetch reads that set during row n-1 and writes it
into bank (n mod 2). Each coefficient write names its target bank
(``coef_bank``). A write may target only the bank that the column in stage 1
does not use, and the tile asserts this rule in every simulation. The fetch
makes 32 reads in each 70-beat row (four words for each of eight tiles).

The bank select drives the coefficient multiplexers of every tap, about 550
loads. Each stage valid drives only its stage's clock gate and the next valid,
because the stage registers are gated. Registers with more than 32 loads, or
with less than 50 ps of placed slack at a load, are cloned after placement by
a scripted step that splits the loads by location into groups of at most 32.
The clones and the drivers they split are listed in the hand-off.

4.4 Per-Swath Settings
----------------------

Settings apply per swath, through a copy that the database input takes at a
swath start after software commits them (Ulladulla-DDC Interface, section 5.2).
A swath-start tag then travels with the columns, the predictions and the
captured pixels, and each unit loads its settings from the copy as the tag
passes it, as listed below. The last pixels of one swath and the first pixels
of the next never share a setting.

====================  =====================  =============================================================
Setting               Used by                Loaded
====================  =====================  =============================================================
H                     database input         at the accepted database swath start
H                     captured input         with the match of the captured swath, from the database copy
gain, flare           tiles                  from the feeders, when the tag enters stage 9 and stage 12
H                     prediction rows        when the tag reaches the prediction register, from the east copy
E, F, T               lanes                  when the tag reaches the lane, from the east copy
====================  =====================  =============================================================

The database input's copy lies in the west strip. The prediction rows and the
lanes load from an east copy, the capture registers of the settings'
crossings (section 8.2), which follows the west copy two cycles later. The tag
reaches the prediction rows at least 19 cycles after the west copy is taken,
and the lanes at least 449 cycles after, so both load the new values. The next
swath's copy reaches the east strip at least 40 cycles after the lanes last
load, the least being at H = 1, so no unit loads a later swath's values.

A captured swath is matched to the oldest database swath that was accepted
since the last compute reset and has no captured swath yet. A captured swath
that finds none is handled as given in the Ulladulla-DDC Interface, section 7.

4.5 Stream Coupling
-------------------

The captured input writes every inspected captured pixel into the captured
queue. A database beat that brings captured pixel (n-3, c-3) to a lane passes
the skid register of the database input only against a credit for that pixel.
The credit count, in the west strip, gains one for each pixel sent to the queue
and loses one for each such beat that passes. Apron rows and columns of the
captured stream are accepted and dropped.

The queue lies in the east strip, so its writes cross the die in one direction
and its reads return in the other. The latencies of the coupling are given
below.

===========================================================  ========
Path                                                         Cycles
===========================================================  ========
pixel sent to the queue, to its write in the queue           2
database beat passing the credit gate, to its queue read     19
queue read, to the count of the captured input               2
queue read, to the write of a new pixel in its place         7
===========================================================  ========

A pixel is therefore written at least 18 cycles before a lane reads it, and
the database input never waits for the write itself.

``cap_ready`` comes from a count in the captured input, never from the queue's
state across the die. The count gains one for each inspected pixel taken and
loses one for each read returned from the east. It holds a pixel from the cycle
after its beat is taken until its read returns, so it exceeds the queue's
content by at most five (three pixels on their way in and two reads on their
way back). The ready register also counts the beat that it admits, so the count
stops at the queue's 128 entries and the queue never overflows.

The queue holds inspected pixels only, 64 a row. With the captured stream
exactly two rows behind (captured beat (n-2, c) offered with database beat
(n, c)), the 67 pixels from (n-3, c-3) to (n-2, c-1) are in the count when
database beat (n, c) passes, and so are the pixels read in the 21 cycles
before, whose reads have not returned yet. The count therefore stays at or
below 88 (87 in the workload run), which leaves 40 entries for a captured
stream that runs ahead.
A captured stream that lags by more than about three rows stalls the database,
and one that runs far enough ahead to fill the queue is held off by
``cap_ready``.

The crossings of the queue reset their launch registers only, so a compute
reset of two cycles clears the pixels and reads in flight in both directions.
The minimum compute reset of section 6.2 is longer, so it covers the return
path, and after it the count, the credit count and the queue are empty
together.

4.6 Throughput
--------------

With both streams valid in every cycle and no stall, the block accepts one
database beat and one captured beat a cycle and gives 64 output beats in every
70 cycles. That is 64 x 8 / 70 = 7.31 pixels per cycle, against the goal of
7.3. The figure holds within the inspected rows of a swath. The six apron rows
of each swath lower the average over many swaths by the factor H / (H+6).

The workload run measures the figure as 8 x output beats / cycles over a window
that starts at a ``defect_row_start`` beat and spans whole rows of one swath,
so that the count is exactly 64 beats a row. It prints the figure as
``FIGURE pixels_per_cycle``.

5 Memories
==========

5.1 Macros
----------

The ten SRAMs are all at the top, each behind a wrapper (``ddc_regfile_128x64``
or ``ddc_ram_256x64``). The 128x64 memory is the platform's
``fakeregfile_128x64``, with separate read and write ports whose clocks are
both ``clk`` and whose write mask is tied high in the wrapper. The kernel table
is ``fakeram_256x64``. The shipped simulation models are unusable (the 128x64
model has the wrong ports and the 256x64 model ORs each write into the old
word), so the project's own models are written from the LEF and Liberty views.
The use of every macro is given below.

===========  =====================  =========================================  ============  ==========  =============
Instances    Macro                  Use                                        Bits used     Depth used  Size (um)
===========  =====================  =========================================  ============  ==========  =============
4            fakeregfile_128x64     database rows n-1 to n-4, 8 strips x 8     64 each       70          8.36 x 33.60
3            fakeregfile_128x64     two prediction rows, 8 strips x 12 x 2     192 together  70          8.36 x 33.60
2            fakeregfile_128x64     captured queue, 8 strips x 10              80 of 128     128         8.36 x 33.60
1            fakeram_256x64         kernel table, 64 sets of four words        64            256         16.72 x 42.00
===========  =====================  =========================================  ============  ==========  =============

Read data is registered in the macro and is registered again before any
logic. The kernel table's read data reaches the fetch exactly two cycles after
the read request. SRAM reads give data 218 ps after the clock at the typical
corner. Both Liberty views are typical only, so every timing figure that rests
on them is an estimate and carries the 10% derate of a typical-only view.

5.2 Access Rules
----------------

No 128x64 memory is read and written at the same address in the same cycle,
because the read data of that case is undefined. A unit that reads a row in
place while it writes the next one must therefore keep its read and write
addresses apart. Every wrapper asserts the rule in every simulation.

The kernel table is single-port and does one access a cycle. The set of strip
s for image row p is table set 8s + zone(p), and the word address is
``{s[2:0], zone[2:0], w[1:0]}``. The per-row fetch always wins the port, and a
register access waits for a free cycle. Writes are refused unless the
comparator is stopped and idle (Ulladulla-DDC Interface, section 6), so a set
in use is never torn. The table keeps its contents through every reset, and they
are undefined until written.

6 Clocks, Resets and Modes
==========================

6.1 Clocks
----------

The design has two clocks, which are asynchronous to each other. Their periods
in each mode are given below.

=========  ===================  ===========  ===========
Clock      Use                  ``func``     ``shift``
=========  ===================  ===========  ===========
``clk``    compute              1.0 ns       10 ns
``pclk``   APB                  5.0 ns       10 ns
=========  ===================  ===========  ===========

Timing is signed off at the slow corner (SS, 0.63 V, 100 C) and, for hold,
also at the fast corner, with 5% on-chip variation. Setup uncertainty is 30 ps
and hold uncertainty 8 ps on both clocks in both modes.

The only crossing is between ``pclk`` and ``clk``. Every APB access is carried
into ``clk`` by one request and acknowledge toggle handshake. The address,
write flag and write data are held stable while a request is pending, and the
read data and error are held stable in the other direction. The configuration
registers, the status and the kernel table port all live in ``clk``.

Either clock may stop outside a reset, and the block goes on from where it
stopped when the clock runs again.

6.2 Resets
----------

``rst_n`` (compute) and ``presetn`` (APB) are asynchronous inputs, active low.
Each is synchronised in its own clock by ``ddc_reset_sync``, two flip-flops
with synchronous assertion and release. Every flip-flop has a synchronous reset
or none, because no ASAP7 scan flip-flop has an asynchronous one. The clock
gate wrapper ORs the synchronised reset into its enable, so a reset reaches
every gated register. In test mode each synchroniser is bypassed, so the
reset pin drives its reset net directly during shift and capture. This is the
only use of ``test_mode``.

The synchronised compute reset reaches every unit of the top, and the tiles'
``rst_n``, one register later, so that its tree crosses the die in a cycle of
its own. The west strip, the east strip, each lane and each tile have their
own copy of that register (``ddc_reset_stage``), placed beside the logic that
it resets, and all copies release in the same cycle.

``db_ready`` and ``cap_ready`` are also ANDed with the synchroniser's output,
and ``defect_valid`` with that of a second synchroniser of ``rst_n`` beside the
east edge, so all three are low from the third ``clk`` edge after ``rst_n``
falls until after it rises. The two synchronisers can resolve a change of
``rst_n`` one cycle apart. ``defect_valid`` is still low in every cycle in
which the east units are in reset, because they take the first
synchroniser's output one register later.

Each reset alone must be held low for at least 4 cycles of its own clock,
and both clocks must run during a reset. When both resets are applied
together, as at power-up, both must stay low for at least 4 ``pclk`` cycles.
Otherwise a random start state of the APB side can send one request in the
first ``pclk`` edge, before its own synchronised reset takes hold, to a compute
domain already out of reset. One cycle covers an input that misses the setup
time of the first synchroniser stage, two cover the synchroniser, and in the
fourth the synchronised reset acts on every register. That one edge clears
every valid, counter and state register of the domain, because no clock gate
stays closed in reset. Registers without a reset hold data that their cleared valids
qualify.

The effect of each reset is given below. The outcomes at the ports, including
a reset in the middle of a transfer, are given in the Ulladulla-DDC Interface,
section 8.

=================  ==============================================================  ==========================================
Reset              Own domain                                                      Other domain
=================  ==============================================================  ==========================================
``rst_n`` alone    Every ``clk`` register, counter, valid and status bit returns   The APB side runs on, and its accesses are
                   to its reset value, and so do the settings copy and the swath   refused as given below.
                   matching. SRAM contents are kept.
``presetn`` alone  The APB side returns to idle, and an access in progress is      No register changes. A request that
                   abandoned.                                                      ``clk`` has taken runs to its end.
both               Both domains return to reset values. SRAM contents are kept.    None.
=================  ==============================================================  ==========================================

Each half of the APB handshake is reset by its own domain. The APB reset sets
the request toggle to 0 and empties the held request. The compute reset clears
the request in progress and sets the acknowledge toggle equal to the
synchronised request toggle in every cycle, which answers each request at once.
The two toggle synchronisers and the APB side's copy of the acknowledge have no
reset, because they must follow the other domain through a reset of their own.
With both resets applied together, the request toggle is 0 from the third
``pclk`` edge of the reset, and every handshake register is defined before
either reset ends.

The compute side takes a request only when the previous one is answered, and
it runs only a request that carries a held access. The effect of a reset of one
domain alone on the handshake is given below.

=====================================  =========================================================================
Case                                   Outcome
=====================================  =========================================================================
``presetn`` alone, no request in       The request toggle returns to 0. If it was 1, the compute side
flight                                 acknowledges the change without a register access within five ``clk``
                                       cycles, so the acknowledge reaches the APB side before the release.
``presetn`` alone, request taken by    The request runs to its end with its effect, and its answer is
``clk``                                discarded. If the reset changed the request toggle before the request
                                       ended, no acknowledge is sent for it. Otherwise the APB side waits
                                       for its acknowledge.
``presetn`` alone, request not yet     The request is withdrawn and never runs. This can happen only to a
taken                                  request that waits behind one cut by an earlier APB reset, because the
                                       compute side otherwise takes a request within three ``clk`` edges.
First access after ``presetn``         Its setup phase may start in any cycle after ``presetn`` rises. The
                                       access is held until the synchronised release and until every
                                       acknowledge still due has arrived. In ``clk`` it runs after a request
                                       taken before the reset has ended.
``rst_n`` alone, request in flight     Answered with ``apb_pslverr`` and read data 0 when the synchronised
                                       reset takes hold. A response in the first cycle of the reset still
                                       answers the request. The request never runs after the release.
``rst_n`` alone, new request           Every request that reaches ``clk`` during the reset is answered at
                                       once with ``apb_pslverr`` and does not run.
``rst_n`` alone, request not yet in    An access reaches ``clk`` two to three ``pclk`` cycles after its setup
``clk``                                phase. If the compute reset ends before that, the access runs normally
                                       on the registers as the reset left them.
First access after ``rst_n``           A request that reaches ``clk`` after the release runs normally.
=====================================  =========================================================================

6.3 Modes and Clock Gating
--------------------------

The two modes are given below. Their names are those used by the timing
constraints and the locked limits.

==========  ===============  ====================================================
Mode        ``test_mode``    ``scan_enable``
==========  ===============  ====================================================
``func``    0                0
``shift``   1                free, with an input delay, so the change from shift
                             to capture is timed
==========  ===============  ====================================================

Full scan and clock gating are used throughout. Every clock gate is
``ICGx1_ASAP7_75t_R`` behind ``ddc_clock_gate``, and its test enable is
``scan_enable``. Gates are open while the chains shift, and in a capture cycle
each gate follows its functional enable, so capture tests the enables too.
The tile gates its window on ``col_valid``, each coefficient word of each bank
on its write, its loaded settings on their load, and the registers of each
pipeline stage on the valid of the column that enters the stage.

A gated clock pulses in a cycle exactly when the gate's enable is 1, the reset
of its domain is asserted, or ``scan_enable`` is 1. A gate that opens in any
other cycle is a fault, even where no output shows it, because it breaks the
clock-gating requirement. The enables of the tile's gates are given below.

==========================  ====================================================
Gate                        Enable
==========================  ====================================================
window (stage 1)            valid column in stage 0
stage k, for k = 2 to 14    valid column in stage k-1
coefficient word            write of that word and bank in stage 0
gain                        valid swath-start column in stage 8
flare                       valid swath-start column in stage 11
==========================  ====================================================

6.4 Scan
--------

Each clock domain has its own chains, so no chain changes clock, and no chain
ends on the first stage of a synchroniser. The chains are assigned to the top's
scan ports as shown below. Chains are stitched after synthesis, and
``scan_out`` is tied to 0 in the RTL.

===================  ===========  =====================  =======
Scan ports           Domain       Chains                 Count
===================  ===========  =====================  =======
``[4t+3:4t]``        ``clk``      tile t (0 to 7)        32
``[32]``             ``clk``      top, west strip        1
``[34:33]``          ``clk``      top, east strip        2
``[35]``             ``pclk``     top, west strip        1
===================  ===========  =====================  =======

A top chain stays inside one strip, because a link between the strips would
be a long wire driven by a flip-flop alone.

A tile's chains are stitched by location at placement and again once its
clock tree is built, then leaf net by leaf net of the tree: the leaves in a
serpentine by their centres, each leaf's registers from the one nearest the
last, and the order cut into the four chains of equal length. A link inside
one leaf has almost no clock skew, and before hold repair 2 of 855 such
links were within the 10 ps hold margin at FF against 1,100 of 1,731
links between two leaves (record ``top_trials_08``).

The scan shift simulation shifts a pattern through every one of the 36 chains
at the ``shift`` period. Every link goes from a ``QN`` output to the next
``SI``, so a chain inverts once per flip-flop, and the simulation traces each
chain's length and polarity from the netlist. ``scan_enable`` may change only
while both clocks are stopped, between shift and capture.

7 Floorplan and Clocking
========================

7.1 Outlines
------------

The floorplan follows the data flow from west to east. The outlines are
frozen at the RTL freeze as constants of the floorplan scripts, and the locked
limits carry them as die-area goals.

The tile is sized from the routed tile's cell area (run ``tile_route_02``),
2,982.5 um2 without fill and taps, at 60% utilization: 4,971 um2 of core at
2:1 gives a core of 49.896 x 99.900 um on the site and row grid, and a die of
52.056 x 102.060 um with its 1.08 um margin. The top stacks two tile rows and
a channel of 37 rows (9.99 um), 214.11 um, rounded up to whole row pairs and
given its 2.16 um edge margins, which makes it 218.70 um high. Its width is
four tiles, three channels of 9.972 um (a whole number of the 0.036 um macro
placement grid) and strips of 45.36 um and 50.04 um, 333.54 um, or 333.576 um
on the M3 track grid, which is 1.53:1. The strips keep their minimum of 95 um
together, so the top cannot come closer to 1.5:1. Inside the frozen outline
the strips share those 95.436 um as their contents need it: the east strip's
synthesized cells filled 60% of its free rows at the first split of 45.36
and 50.076 um, against 20% in the west strip, and its placement spilled into
the west strip (record ``top_route_11``). The west strip is therefore
38.016 um wide (88 steps of 0.432 um, so that the tiles keep the site, M3
and M5 grids) and the east strip 57.420 um, which fill 29% and 48%. The frozen outlines are given below.

======  ==========================  ===========  ========  ===============================
Level   Die                         Die area     Aspect    Utilization
======  ==========================  ===========  ========  ===============================
tile    52.056 x 102.060 um         5,313 um2    2:1       60% of the routed cell area
top     333.576 x 218.700 um        72,954 um2   1.53:1    cells only in the two strips
======  ==========================  ===========  ========  ===============================

7.2 Regions
-----------

The regions of the top are listed below.

===========  =================================  =====================================================================
Region       Place                              Contents
===========  =================================  =====================================================================
West strip   about 38 um wide                   input stages, four row-delay SRAMs, kernel table, feeders, reset
                                                synchronisers, register file under the APB pins
Tiles        middle                             four tiles in a south row (R0) and four in a north row (MX), pins
                                                facing the channel between the rows
Channels     between every pair of tiles        plain routing channels of at most 10 um, with no cells
East strip   about 57 um wide                   three prediction-row SRAMs, two captured-queue SRAMs, lanes, output
                                                registers
Keep-out     northeast corner, 24 x 24 um       monitor site, no cells, no routing on M1 to M4 and no rails
===========  =================================  =====================================================================

All top logic lies in the two strips. SRAMs stand flush with the die edge with
their pins facing the logic. The lanes converge next to the keep-out and are
fenced away from it.

7.3 Pins and Layers
-------------------

Pins are placed by edge as listed below.

===========  ===========  ==============================================================================
Level        Edge         Pins
===========  ===========  ==============================================================================
top          west         ``clk``, ``rst_n``, database and captured streams
top          east         defect output, south of the keep-out
top          north        ``pclk``, ``presetn``, APB, test and scan
tile         channel      every pin, on the edge that faces the channel between the tile rows
===========  ===========  ==============================================================================

The routing and supply layers of each level are given below.

=======  ===============  ========================================================================
Level    Signals          Power
=======  ===============  ========================================================================
tile     M1 to M5         own grid, supply pins on M5 straps
top      M1 to M7         M1 and M2 rails, M5 to M7 straps, M8 and M9 mesh
=======  ===============  ========================================================================

The nets between the strips and the tiles run on M6 and M7 over the tile rows
from registers at the strips' facing edges, each through a strong buffer, and
have no repeaters. The inputs that every tile of a row shares are the
exception: the west strip drives them into the first tile of each row (tiles
0 and 4), and every tile passes them on through its feedthroughs to the next
tile of its row (section 8.2). M4 in the channel carries only nets under
about 150 um.

Over the tiles the long nets run side by side at the minimum spacing, and
the nets on the neighbouring tracks give a median 53% of a long net's
capacitance, up to 55 of its 66 fF (run ``signoff_09``, record
``top_trials_09``). That coupling, not the wire's resistance, sets which
long nets miss the slew limit.

7.4 Power Grid and IR Drop
--------------------------

Static IR drop is at most 2.5% of the supply on each rail. Because the drops
of the two levels add, the limit is shared between them as shown below.

=======  =========  ====================================================================
Level    Share      Analysis
=======  =========  ====================================================================
tile     0.75%      own run's power, fed at the tile's M5 supply pins
top      1.75%      fed at points on the M9 mesh, 2 mW for each SRAM, and each tile's
                    own run's power applied at that tile's M5 supply pins
=======  =========  ====================================================================

The top is fed from 16 um supply bumps on a 21.6 um grid centred on the die,
150 in all on the frozen outline (15 columns, 10 rows). The rails alternate along every row and every column, so each
rail has a bump in every row and every column of the grid, and VDD takes the
south-east and north-west corners. A bump feeds the M9 straps of its rail that
lie under it. The M8 and M9 straps are 1.8 um wide, one pair every 10.8 um,
because M9 has a high sheet resistance and is no wider than 2 um. Over each
SRAM the M5 straps stand every 1.08 um on each rail, five times as close as in
the core, and the M7 straps every 2.7 um, four times as close, because the
SRAMs stand at the die edges and draw 2 mW each through their M4 supply pins. The feed points are generated by
``scripts/bump_sources.py``, and ``make check-bumps`` compares them with the
floorplan.

7.5 Clock Tree
--------------

Flip-flops and clock buffers are LVT, named first in the flow. Port budgets are
taken from the mean clock arrival at the port registers. Every SRAM input has a
50 ps hold requirement at every corner, 22 ps more than a flip-flop's
clock-to-output gives at the fast corner. The SRAM clock pins are therefore taken off the macro tree and
hung on the register tree with a designed early offset, which serves hold at
the SRAM inputs and setup on the read data. The hold buffers that remain are
counted in the top's cell budget (section 8.4).

The clock enters at the west edge. A root buffer beside the pin drives a
branch buffer at each end of the channel between the tile rows. Behind each
branch buffer stand the tree of its strip's registers and one driver for
each of the two tile columns on its side, at the strip's facing edge. The
east branch is fed over the tiles by one net of about 260 um on M6 and M7,
which keeps a wide rule there. Every group of sinks starts with a chain of delay cells,
and the chains bring all groups to one mean arrival at SS. Because the east
feed is wire and the matching delay of the west side is cells, the east
strip is clocked later than the west strip at FF, which the crossings from
west to east must hold against (section 8.2).

8 Budgets
=========

8.1 Stage Budget
----------------

A stage of 1000 ps loses 30 ps of setup uncertainty, about 30 ps of skew and
about 125 ps of scan flip-flop clock-to-output and setup at the slow corner,
which leaves 815 ps. The 5% late derate on the logic reduces that to about
780 ps of logic a stage, in the tile and across the strips alike. In every
routed tile, the worst setup slack of every arithmetic stage lies within 120 ps
of that of every other arithmetic stage.

8.2 Crossings
-------------

Every net between the two strips starts at a launch register at the edge of
its strip that faces the tiles and ends at a capture register at the facing
edge of the other strip, with no logic between (``ddc_crossing``). The flow
puts a strong buffer (BUFx12f or BUFx16f) after the launch register, which
gives about 200 ps of slew at the far end of 240 um, where a flip-flop alone
exceeds the library's 320 ps beyond about 110 um. The nets between a strip and
the tiles are built the same way: a feeder or kernel fetch register drives the
tile pins directly, and each tile output goes straight into a register of the
east strip. The tile drives its outputs through strong buffers sized against
the measured top load. No crossing is then longer than the span of the tiles,
about 240 um.

The crossings are listed below. Only the valid bits take a reset, on the launch
register, and the data bits need none.

=====================================  ======  ==============  =======
Instance                               Bits    Direction       Reset
=====================================  ======  ==============  =======
``u_cross_east_active_height``         12      west to east    no
``u_cross_east_active_edge``           16      west to east    no
``u_cross_east_active_floor``          12      west to east    no
``u_cross_east_active_threshold``      32      west to east    no
``u_cross_east_queue_write``           1       west to east    yes
``u_cross_east_queue_data``            80      west to east    no
``u_cross_west_queue_read``            1       east to west    yes
=====================================  ======  ==============  =======

The compute reset of the east strip and of the lanes crosses register to
register in one cycle, from the second stage of ``ddc_reset_sync`` to their
reset registers (section 6.2), and it has no crossing instance. The two ranks
of one, with a matching register in the west strip, would move every unit's
reset past the fourth edge of a reset. The only cell between is the
synchroniser's test-mode bypass, which is fixed in ``func``. The synchroniser
stands at the west strip's facing edge and the reset registers at the east
strip's, as for a crossing.

A crossing is a stage of its own, with the budget below at the slow corner, in
place of the 780 ps of logic of section 8.1. Its clock paths part near the root
of the tree, so it carries clock OCV on top of the skew. The wire figure is an
estimate for 240 um on M6 or M7 (about 3.0 kohm and 26 to 60 fF).

==========================================  ==============
Item                                        Time (ps)
==========================================  ==============
cycle                                       1000
setup uncertainty                           30
skew                                        30
clock OCV between the strips                35
flip-flop clock-to-output and setup         125
strong buffer                               45
wire                                        90 to 145
5% derate on the buffer and wire            7 to 10
left                                        580 to 638
==========================================  ==============

The margin is kept free of logic. Logic ahead of the launch register stays in its own
strip's stage, because a stage full of logic (780 ps) followed by the buffer
and wire would miss by 180 to 230 ps.

Hold at FF binds the crossings from west to east, whose capture registers
are clocked after their launch registers at that corner (section 7.5). In
run ``signoff_09`` the capture register of ``u_cross_east_active_threshold``
bit 9 was clocked 78 ps after its launch register, and the crossing missed
by 7.9 ps. The flow judges each capture register with the wire delay that
the crossing will have on M6, and adds buffers ahead of it until it holds
20 ps. The buffers take part of the setup margin above.

Crossings run on M6 and M7. M4 (about 20 ohm/um) is used in the channel
between the tile rows only for nets under about 150 um, and the edge registers
stand within about 50 um of the channel. A net at minimum width on M6 or M7
longer than about 300 um exceeds the slew limit on its own RC whatever drives
it, which the edge registers avoid.

Measured on the routed top (run ``signoff_02``, record ``top_trials_05``),
before the crossings, nets from strip to strip span up to 391 um, and the
extracted wires on M6 and M7 have 12.6 ohm/um and 0.11 to 0.25 fF/um, the
upper figure where other buses run on the next tracks.

With the crossings (run ``signoff_07``), the 154 crossing nets read
0.13 fF/um of their span on average, and the six whose capture registers
miss the limit (321 to 444 ps at SS) 0.18 to 0.24 fF/um, most of it to the
nets on the two neighbouring tracks; sign-off's extraction reads every
width at the minimum width's resistance (about 3.3 kohm for 252 um). The
estimate above of about 200 ps at the far end therefore holds only for
crossings without close neighbours. The nets from one strip to the tile
pins were worse, as a settings or coefficient bit ran from one BUFx16f to
the pins of all eight tiles in the channel: 314 tile inputs read 320 to
552 ps at SS in run ``signoff_07``, and no cell may stand over the tiles or
in the channels to repeat them.

The 94 inputs that every tile of a row shares (``col_valid``,
``col_row_start``, ``col_swath_start``, ``coef_bank``, ``coef_word``,
``coef_data``, ``cfg_gain`` and ``cfg_flare``) therefore pass through the
tiles. Each tile buffers them to feedthrough outputs (Ulladulla-DDC
Interface, section 1.2), whose pins stand at the east end of the tile's
channel edge in the order and spacing of the inputs at its west end. The
west strip drives each such bit into tiles 0 and 4, which face each other
at the channel's west mouth, and each further tile of a row takes it from
the tile before it, over one hop of about 30 um in the channel. No top net
of these inputs then spans more than the channel's height and one hop, and
the tiles stay identical, with the last tile's feedthroughs left open. The
path from the launch register to the registers of tiles 3 and 7 is one
stage with three feedthroughs in it, against the 780 ps of a stage. In run
``signoff_08`` a feedthrough took 164 to 174 ps at SS, as its path in the
tile held the port buffer and hold buffer of the tile's own stage-0
register. A feedthrough is now two buffers of its own, a BUFx2 at the input
pin beside the port buffer of the tile's loads and a BUFx4f at the
feedthrough pin, kept through repair with the nets between them: 97 to
111 ps at SS in the routed tile of record ``top_trials_08``, with 1.8 to
2.3 fF at the input pin. ``coef_write``, which has one bit for each tile,
and ``col_data`` keep their own nets from the west strip.

A tile bus whose driver and farthest pin lie over 210 um apart has a
second BUFx16f at the facing edge of the strip that it leaves or enters,
within 20 um of the channel on its tile row's side. These are the column
data of the far tiles, whose drivers stand beside their feeder registers
up to 95 um from the channel (33 of their pins read 321 to 597 ps at SS in
run ``signoff_08``, all at the end of 220 to 335 um), and the outputs of
the near tiles into the east strip.

8.3 Port Budgets
----------------

The external delays at the top's ports are given below, with the part of the
cycle left to the block after setup uncertainty.

=================  ============  ===============  ==========================
Ports              Clock         External delay   Left to the block
=================  ============  ===============  ==========================
``db_*`` inputs    ``clk``       450 ps           520 ps
``cap_*`` inputs   ``clk``       500 ps           470 ps
every output       ``clk``       400 ps           570 ps
``apb_*``          ``pclk``      2.5 ns           2.47 ns
=================  ============  ===============  ==========================

8.4 Cell Budgets
----------------

Cells are counted at synthesis. The first plan gave 23,000 cells a tile and
18,000 at the top. The first synthesis at the largest tap set (21) gave 17,755
cells a tile, and the top synthesized to 30,332, most of it in the eight
lanes, so the planned sizes are 18,000 a tile and 30,000 at the top. The
locked cells figure is the planned size, and sign-off allows 1.5 times it. At
most 28% of the cells of each level are SLVT, and LVT is unrestricted. The
planned sizes and the synthesized counts at the RTL freeze (commit
``a12a861``, with the crossings) are given below.

=========  =============  =================  ============  ======================================
Level      Planned cells  Allowed (1.5 x)    Synthesized   Includes
=========  =============  =================  ============  ======================================
tile       18,000         27,000             17,755        21 multipliers, adder tree, two banks
top        30,000         45,000             31,327        eight lanes, strips, crossings
block      174,000        none               173,367       eight tiles and the top
=========  =============  =================  ============  ======================================

The top's synthesized cells are divided among its units as given below. Hold
buffers come on top at the clock tree, up to about 3,000 at the SRAM inputs
(run ``top_route_03`` took 2,392).

==============================  ===========
Unit                            Cells
==============================  ===========
eight lanes                     22,312
prediction rows                 1,945
database input                  1,824
feeders                         1,152
registers                       908
captured input                  764
APB bridge                      534
crossings (seven)               618
output stage                    482
kernel fetch                    255
captured queue                  240
kernel table                    222
resets and glue                 71
total                           31,327
==============================  ===========

8.5 Outline Check
-----------------

The tile outline of 49 x 99 um is 4,851 um2. At 60% utilization with 20% for
the clock tree and repair, it holds 2,425 um2 of synthesized scan cells. The
top's width is the west strip, four tiles, three channels and the east strip,
45 + 4 x 49 + 3 x 10 + 50 = 321 um, and its height is two tile rows and one
channel, 2 x 99 + 10 = 208 um within 214 um. The west edge holds four 128x64
macros and the kernel table in a column of 176.4 um. The east edge holds five
128x64 macros in 168 um of the 190 um below the keep-out.

9 Verification
==============

The reference model and this specification come before the RTL. The top's
testbench is self-checking and is written from this specification and the
Ulladulla-DDC Interface. A run names one test or a comma-separated list of
tests, which run in turn on their own vectors with a compute reset of minimum
length between two of them. The runs are listed below.

===============================  ===========================================================================
Run                              Content
===============================  ===========================================================================
``workload``                     sustained traffic, measures the throughput of section 4.6, gives activity
``stalls``                       random valid gaps on both streams, in two runs (seed 1, and seed 2 on
                                 the vectors of ``zones``)
``zones,fields``                 a new zone on every row, with the bank assertion of section 4.3, then
                                 clear, dark and saturating fields
``swaths``                       back-to-back swaths with new gain, flare, thresholds and H, a commit in
                                 every position, a commit between the database and captured swath starts
``reset_compute``                ``rst_n`` alone in mid-traffic at minimum length, ``rst_n`` alone in every
                                 ``pclk`` cycle of a read and of a kernel write, accesses in the first
                                 ``pclk`` cycle after, a reset between the database and captured swath
                                 starts
``reset_apb``                    ``presetn`` alone in each cycle of an APB handshake at minimum length,
                                 an access in the first ``pclk`` cycle after, before the synchronised
                                 release
``reset_both``                   both resets together from a random start state, then normal traffic
``kernel_write``                 kernel writes while running and while stopped but not idle, the run bit
``registers``                    every register, unmapped offsets, write-one-to-clear bits, framing errors
``pause``                        the database paused for 80 cycles with the captured stream at full rate,
                                 ``cap_ready`` holding it off at the queue's 128 entries, then the same
                                 pause ended by a compute reset
``reset_flags,dropped_swath``    ``rst_n`` three, two and one edges before a result with both frame
                                 flags, then a swath start flag inside a dropped captured swath, with
                                 no database swath waiting and with one accepted before the flag, and
                                 on the last beat of a six-row dropped swath
===============================  ===========================================================================

Every run checks that ``defect_row_start`` and ``defect_swath_start`` are low
whenever ``defect_valid`` is low, and that no result leaves before its captured
pixel was sent.

The tile has its own testbench, which checks every prediction against the
model and asserts the 14-cycle latency. It also predicts ``pred_data`` in
every cycle, valid or not and in reset, from a model of the stage registers
and their clock gates as section 6.3 states them, so that a gate that opens
when it should not, or stays closed in reset, changes an output that the
bench checks. Its ``gating`` run holds resets long enough to carry every
stage's register out to ``pred_data``. Every feedthrough is compared with
its input 1 ps after each change of either and after each clock edge, in
reset, out of reset with ``col_valid`` low and in scan shift, with the shared
inputs also changed inside the cycle, and every bit of them must have risen
and fallen by the end of a run. The project's own scripts cover flat
timing across both levels, the SLVT share, utilization, channel widths, stage
balance, the scan shift simulation, a four-state reset simulation from random
start states in which no control output is unknown after reset, and the
floorplan rules of section 7. Every other target is judged by the sign-off
command for each level.

The vectors that the model writes for the top's bench use the formats below,
one hexadecimal item a line.

===============  ========================================================================
File             Line
===============  ========================================================================
``db.hex``       ``{swath_start, zone[2:0], data[63:0]}``, 17 digits
``cap.hex``      ``{3'b0, swath_start, data[79:0]}``, 21 digits
``expect.hex``   ``{2'b0, swath_start, row_start, data[135:0]}``, 35 digits
``config.hex``   per swath, ``{H, gain, flare, E, F, T}`` in 12, 12, 12, 16, 12 and 32
                 bits, 24 digits
``kernel.hex``   256 words of 16 digits, in table word address order
``counts.hex``   database beats, captured beats, expected beats and swaths, 8 digits each
===============  ========================================================================
