=======================
Ulladulla-DDC Interface
=======================

1 Ports
=======

1.1 Top
-------

The ports of ``ddc_top`` are grouped by interface, and each group keeps one
prefix. Every input and output is registered at the port, except the clocks,
the resets, ``test_mode``, ``scan_enable`` and the scan ports. The external
delays are given in the Ulladulla-DDC Specification, section 8.3. The ports are
listed below.

======================  ===  =====  ========  ==================================================
Port                    Dir  Width  Clock     Meaning
======================  ===  =====  ========  ==================================================
``clk``                 in   1      none      compute clock
``rst_n``               in   1      async     compute reset, active low
``db_valid``            in   1      ``clk``   database beat offered
``db_ready``            out  1      ``clk``   database beat accepted when both are high
``db_data``             in   64     ``clk``   database pixels of the eight strips
``db_swath_start``      in   1      ``clk``   first beat of a swath
``db_zone``             in   3      ``clk``   field zone of the row
``cap_valid``           in   1      ``clk``   captured beat offered
``cap_ready``           out  1      ``clk``   captured beat accepted when both are high
``cap_data``            in   80     ``clk``   captured pixels of the eight strips
``cap_swath_start``     in   1      ``clk``   first beat of a swath
``defect_valid``        out  1      ``clk``   result beat, no backpressure
``defect_row_start``    out  1      ``clk``   first result of a row
``defect_swath_start``  out  1      ``clk``   first result of a swath
``defect_data``         out  136    ``clk``   lane results
``pclk``                in   1      none      APB clock
``presetn``             in   1      async     APB reset, active low
``apb_psel``            in   1      ``pclk``  APB3 select
``apb_penable``         in   1      ``pclk``  APB3 enable
``apb_pwrite``          in   1      ``pclk``  APB3 write
``apb_paddr``           in   12     ``pclk``  byte address
``apb_pwdata``          in   32     ``pclk``  write data
``apb_prdata``          out  32     ``pclk``  read data
``apb_pready``          out  1      ``pclk``  end of the access phase
``apb_pslverr``         out  1      ``pclk``  error
``test_mode``           in   1      static    mode select
``scan_enable``         in   1      both      scan shift
``scan_in``             in   36     chain     chain inputs
``scan_out``            out  36     chain     chain outputs
======================  ===  =====  ========  ==================================================

The assignment of chains to scan bits is given in the Ulladulla-DDC
Specification, section 6.4.

1.2 Tile
--------

Every port of ``ddc_tile`` is on ``clk``. ``col_*`` and ``coef_*`` are registered at the
tile boundary in stage 0, and ``pred_*`` come straight from stage-14
registers. The ports are listed below.

=====================  ====  =====  ===================================================================
Port                   Dir   Width  Meaning
=====================  ====  =====  ===================================================================
``clk``                in    1      compute clock
``rst_n``              in    1      the top's synchronised compute reset, active low, used synchronously
``col_valid``          in    1      a column beat
``col_row_start``      in    1      with column 0 of a row
``col_swath_start``    in    1      with beat (0, 0) of a swath, ``col_row_start`` also high
``col_data``           in    40     byte k holds pixel (n-k, c), k from 0 to 4
``coef_write``         in    1      write one coefficient word
``coef_bank``          in    1      target bank
``coef_word``          in    2      word w of the set
``coef_data``          in    64     coefficient word
``cfg_gain``           in    12     gain g of the swath
``cfg_flare``          in    12     flare f of the swath
``pred_valid``         out   1      prediction valid
``pred_swath_start``   out   1      with the prediction of the column that carried ``col_swath_start``
``pred_data``          out   12     intensity ``i``
``*_thru``             out   94     feedthroughs: ``col_valid_thru``, ``col_row_start_thru``,
                                    ``col_swath_start_thru``, ``coef_bank_thru``, ``coef_word_thru``,
                                    ``coef_data_thru``, ``cfg_gain_thru`` and ``cfg_flare_thru``
                                    equal the input of the same name in every cycle, unregistered
``scan_enable``        in    1      scan shift
``scan_in``            in    4      chain inputs
``scan_out``           out   4      chain outputs
=====================  ====  =====  ===================================================================

The feedthroughs carry the inputs that every tile of a row shares (all the
``col_*`` and ``coef_*`` inputs but ``col_data`` and ``coef_write``, and both
``cfg_*``) to the next tile of the row, so that no top net runs along the row
(Ulladulla-DDC Specification, section 8.2). Each is a buffered copy of its
input with no register and no logic, in reset, in scan shift and in every mode
alike, and the tile's own use of the input is unchanged by it.

A column with ``col_valid`` high before edge E0 gives ``pred_valid`` high after
edge E0+14. The top changes ``cfg_gain`` and ``cfg_flare`` in the cycle that it
presents the swath-start column and holds them until the next swath start. The
rule for coefficient writes is given in the Ulladulla-DDC Specification,
section 4.3.

2 Streams
=========

The database and captured inputs carry the geometry of the Ulladulla-DDC
Specification, section 2. A beat transfers at a ``clk`` edge at which valid
and ready are both high. Neither ready depends on the other stream's valid.

``db_ready`` is low while the database input waits for the captured pixel that
the next beat needs, and at a swath boundary while ``run`` is 0 or while two
accepted database swaths have no captured swath yet.
``cap_ready`` is low while the captured input's count of pixels in the queue
or on their way to or from it reaches the queue's 128 entries. Both are low while the
compute domain is in reset (section 8).

A captured swath start must be accepted at least one cycle after the database
swath start of the same swath. One accepted in the same edge or earlier has no
database swath to match (section 7).

The defect output gives one beat for every inspected column, with
``defect_valid`` high, and the receiver must take every beat. Beats may have
gaps when an input stalls. ``defect_row_start`` and ``defect_swath_start`` are
high only with ``defect_valid``. The latency from the inputs to the output is
not a specified figure, and the testbench checks the order and content of the
output beats only.

3 APB
=====

The register port is an APB3 slave with 32-bit data on ``pclk``. An access has
a setup phase (``apb_psel`` high, ``apb_penable`` low) and then an access phase
that lasts until ``apb_pready`` is high, which takes several cycles because
every access is carried into ``clk``. ``apb_pslverr`` and, for a read,
``apb_prdata`` are valid with ``apb_pready``. An access that completes with
``apb_pslverr`` has no effect and reads 0. An access to an offset that is not in
the register map completes with ``apb_pslverr``.

4 Registers
===========

4.1 Map
-------

The registers are listed below. Offsets are byte offsets, ``apb_paddr[1:0]``
is ignored, and unused bits read 0 and ignore writes.

=======  =====================  ==========================================================
Offset   Name                   Content
=======  =====================  ==========================================================
0x000    ``CONTROL``            run and commit
0x004    ``STATUS``             commit pending, idle, sticky error bits
0x008    ``HEIGHT``             inspected rows H of a swath
0x00C    ``GAIN``               gain g
0x010    ``FLARE``              flare f
0x014    ``EDGE``               edge threshold E
0x018    ``FLOOR``              slope floor F
0x01C    ``THRESHOLD``          thresholds T of the four contexts
0x020    ``KERNEL_ADDRESS``     kernel table word address
0x024    ``KERNEL_DATA_LOW``    bits 31 to 0 of a kernel word
0x028    ``KERNEL_DATA_HIGH``   bits 63 to 32 of a kernel word
=======  =====================  ==========================================================

The access types used in the field tables are defined below.

========  ======================================================================
Access    Meaning
========  ======================================================================
RW        read and write
RO        read only, writes ignored
W1C       sticky, set by the hardware, cleared by writing 1, writing 0 has no effect
W1S       writing 1 sets the bit, the hardware clears it, writing 0 has no effect
========  ======================================================================

The reset values are those after a compute reset.

4.2 CONTROL (0x000)
-------------------

The fields of ``CONTROL`` are given below.

======  ==========  ======  =====  ==========================================================================
Bits    Field       Access  Reset  Description
======  ==========  ======  =====  ==========================================================================
0       ``run``     RW      0      1 lets the database input accept swath starts (section 5.1)
1       ``commit``  W1S     0      1 requests a commit (section 5.2), reads 1 while it is pending
31:2    none        RO      0
======  ==========  ======  =====  ==========================================================================

4.3 STATUS (0x004)
------------------

The fields of ``STATUS`` are given below.

======  =====================  ======  =====  ===================================================================
Bits    Field                  Access  Reset  Description
======  =====================  ======  =====  ===================================================================
0       ``commit_pending``     RO      0      same as ``CONTROL.commit``
1       ``idle``               RO      1      no swath open at either input and no result in flight
2       ``db_framing_error``   W1C     0      a database framing error (section 7)
3       ``cap_framing_error``  W1C     0      a captured framing error (section 7)
4       ``cap_swath_dropped``  W1C     0      a captured swath was accepted and dropped (section 7)
31:5    none                   RO      0
======  =====================  ======  =====  ===================================================================

A captured swath that is being dropped is not open, and ``idle`` is free while
dropped captured beats arrive.

4.4 Settings (0x008 to 0x01C)
-----------------------------

The setting registers are given below. The stream uses them only through the
copy described in section 5.2.

=============  =======  ========  ======  ============  ============================
Register       Bits     Field     Access  Reset         Description
=============  =======  ========  ======  ============  ============================
``HEIGHT``     11:0     H         RW      0             inspected rows of a swath
``GAIN``       11:0     g         RW      1024          gain
``FLARE``      11:0     f         RW      0             flare
``EDGE``       15:0     E         RW      0             edge threshold
``FLOOR``      11:0     F         RW      0             slope floor
``THRESHOLD``  7:0      T0        RW      16            flat context
``THRESHOLD``  15:8     T1        RW      16            x edge
``THRESHOLD``  23:16    T2        RW      16            y edge
``THRESHOLD``  31:24    T3        RW      16            corner
=============  =======  ========  ======  ============  ============================

``THRESHOLD`` therefore resets to 0x10101010.

4.5 Kernel Registers (0x020 to 0x028)
-------------------------------------

The kernel registers are given below. A write carries a 64-bit word as two
APB writes, low half first, and a read returns it as two APB reads, low half
first.

======================  ======  ======  =====  ==========================================================================
Register                Bits    Access  Reset  Description
======================  ======  ======  =====  ==========================================================================
``KERNEL_ADDRESS``      7:0     RW      0      table word address, 255 wraps to 0 when incremented
``KERNEL_DATA_LOW``     31:0    RW      0      write: holds bits 31:0 of the next word. Read: reads the table word at
                                               ``KERNEL_ADDRESS``, returns bits 31:0 and keeps bits 63:32
``KERNEL_DATA_HIGH``    31:0    RW      0      write: writes ``{this, held low half}`` to ``KERNEL_ADDRESS`` and
                                               increments it. Read: returns the kept bits 63:32 and increments the
                                               address
======================  ======  ======  =====  ==========================================================================

The held low half of a write and the kept high half of a read are separate
registers. A ``KERNEL_DATA_HIGH`` write is refused as given in section 6. The
table itself is not cleared by any reset.

5 Operation
===========

5.1 Run and Idle
----------------

With ``run`` at 1, the database input accepts swath starts as ``db_ready``
allows (section 2). With ``run`` at 0 it accepts no new database swath start,
and a swath in progress runs to its end. The captured input does not depend on
``run``.

5.2 Settings and Commit
-----------------------

Software writes the setting registers, then writes ``CONTROL`` with ``commit``
at 1. The database input copies every setting at the first database swath
start that it accepts after the commit, which clears ``commit_pending``. A
commit written while one is pending is merged with it into one copy, of the
values at that swath start. Software that sets up several swaths in turn waits
for ``commit_pending`` to read 0 before it writes the next swath's settings.
Until the first commit after a compute reset, swaths run with the reset values,
and H = 0 gives no results.

5.3 Kernel Table
----------------

Software writes ``run`` to 0, waits for ``idle``, and then writes
``KERNEL_ADDRESS`` and then ``KERNEL_DATA_LOW`` and ``KERNEL_DATA_HIGH`` for every
word in turn. The address increments with each word, so a whole table takes
one address write and 512 data writes. Reads are allowed at any time and
follow the same order.

6 Requests That Meet
====================

The cases in which two requests meet on one register, memory or event are
listed below with their outcome. Accesses over APB never overlap one another,
because the bridge carries one access at a time. An access overlaps an edge
when its setup phase starts before that edge and ``apb_pready`` is sampled high
after it.

========================================  ================================================================================
Requests                                  Outcome
========================================  ================================================================================
Kernel read and the per-row fetch on      The fetch always wins. The read waits for a free cycle and completes with the
the table port                            correct word. Results are unchanged.
``KERNEL_DATA_HIGH`` write while ``run``  ``apb_pslverr``. Neither the table nor ``KERNEL_ADDRESS`` changes, and the held
is 1 or ``idle`` is 0                     low half is kept.
Kernel write and the per-row fetch        Cannot meet, because the fetch runs only while a database swath is open.
Kernel write and a captured swath start   The write is checked against ``idle`` in the cycle it reaches ``clk``. The order
with ``run`` at 0                         is free.
Commit and an accepted database swath     A commit that completes before the edge that accepts the swath-start beat is
start                                     taken at that swath start. One that starts after that edge waits for the next
                                          swath start. For a commit that overlaps the edge, the order is free, and
                                          ``commit_pending`` read before the next swath start shows which swath took it.
Setting write and an accepted database    The same rule as for a commit. A setting write that completes before the edge
swath start with a commit pending         is in the copy, one that starts after it is not.
Commit between the database and the       The captured input takes H of the swath from the database input's copy for that
captured swath start                      swath, so the captured swath keeps its H.
Second commit while one is pending        Merged into one copy, of the values at the swath start.
``run`` written 0 and a swath start       A write that completes before the swath-start beat is offered keeps that swath
                                          from starting. One that starts after the edge that accepts the beat lets the
                                          swath run to its end. For a write between the two, the order is free.
W1C write and a new error in the same     The bit stays set.
cycle
Read and write of one address in one      Never happens (Ulladulla-DDC Specification, section 5.2).
cycle on a 128x64 memory
Coefficient write and the bank in use     Never happens (Ulladulla-DDC Specification, section 4.3).
========================================  ================================================================================

7 Framing
=========

Each input counts beats against the geometry of its swath. The outcome of
every framing fault is given below. Every sticky bit is in ``STATUS``.

===========================================  ===============================================================================
Fault                                        Outcome
===========================================  ===============================================================================
Swath start flag on a beat inside a swath    The framing error bit of the stream is set. The flag is ignored and the beat is
                                             data.
Beat outside a swath (after a reset, or      Accepted and dropped, and the framing error bit of the stream is set. For the
between the last beat of a swath and the     database this happens only while ``run`` is 1.
next swath start)
Captured swath with no database swath        The whole captured swath is accepted and dropped, and ``cap_swath_dropped`` is
to match since the last compute reset        set instead of ``cap_framing_error``. The dropped swath lasts until the first
                                             swath start flag after its first six rows. A flag within those six rows is a
                                             flag inside a swath.
A stream that stops                          The block stalls with no time-out. A database swath waits for its captured
                                             pixels, and the output has gaps.
===========================================  ===============================================================================

8 Resets at the Ports
=====================

The minimum reset lengths and the effect of each reset on its own domain and
on the other are given in the Ulladulla-DDC Specification, section 6.2. No port
accepts a transfer while the logic behind it is in reset. The synchronised
release of a reset is the second edge of its clock that samples the reset input
high. The outcomes seen at the ports are given below.

===========================================  ===============================================================================
Event                                        Outcome
===========================================  ===============================================================================
``rst_n`` falls during stream traffic        ``db_ready`` and ``cap_ready`` fall when the synchronised reset falls, at most
                                             three ``clk`` edges after ``rst_n`` falls. Beats accepted before that and
                                             results in flight are lost, and ``defect_valid`` stays low until the first
                                             result after the reset.
``rst_n`` falls during an APB access         An access that ``clk`` answers before the synchronised reset takes hold, or
                                             in the first cycle of that reset, completes normally. Every other access in
                                             progress, and every access that starts while the compute reset lasts,
                                             completes with ``apb_pslverr`` and has no effect. An access whose request
                                             reaches ``clk`` only after the compute reset has ended, as with a reset of
                                             minimum length in its setup phase, runs normally on the reset values.
First APB access after ``rst_n``             An access whose setup phase lies in the first ``pclk`` cycle after ``rst_n``
                                             rises completes normally, because the compute side leaves reset within three
                                             ``clk`` edges, less than one ``pclk`` cycle.
First beats after ``rst_n``                  ``cap_ready`` rises one cycle after the synchronised release at the earliest.
                                             ``db_ready`` stays low until ``run`` is written 1. A beat offered in the first
                                             cycle is held by its source, accepted when ready rises, and handled by the rules
                                             of section 7. Each input drops beats until its next swath start.
``presetn`` falls during an APB access       ``apb_pready`` is low while the APB reset lasts. An access already handed to
                                             ``clk`` completes there with its effect, including the address increment of a
                                             ``KERNEL_DATA_HIGH`` read, and every later access runs after it. The reset acts
                                             two or three ``pclk`` edges after ``presetn`` falls, so whether an access in
                                             progress has been handed over is free, and a read after the reset shows the
                                             outcome.
First APB access after ``presetn``           An access whose setup phase starts in any ``pclk`` cycle after ``presetn``
                                             rises, including the cycles before the synchronised release, completes
                                             normally.
``presetn`` alone during stream traffic      No effect on the streams, the output or the registers.
Both resets together                         Both domains return to reset values and the kernel table is kept. The first
                                             accesses and beats follow the rows above.
===========================================  ===============================================================================
