=======================================================================
Run signoff_11: output flags, dropped swaths, keep-out LEF, tile inputs
=======================================================================

``make signoff`` (``scripts/signoff.sh``, 8 threads on cores 0 to 7) in a
clean clone, from synthesis, on a new machine with an empty build. It is
not a release run. The tile was built first at commit ``5b8b2d4`` (``make
tile-gds tile-abstract tile-limits``), and the clone was moved to commit
``0cc526a`` before ``make signoff`` started, so that the tile's stages were
kept by their content keys and the top was built from the repaired RTL.
The clone was moved to commit ``bf1b60d`` during the top's placement; the
commits between change only the bench, ``design.json``'s bench runs and
the documents, which no flow stage reads, so sign-off judged the bench of
``bf1b60d`` on the layout of ``0cc526a``. The own checks ran beside
sign-off on cores 8 to 14 (logs under ``build/own_parallel``).

The run repairs the four faults of the report "Output flags in reset,
framing of a dropped captured swath, the top LEF's keep-out and the tile's
input hold budget":

- ``defect_row_start`` and ``defect_swath_start`` are gated with the output
  reset synchroniser as ``defect_valid`` is (``0cc526a``).
- A dropped captured swath counts its beats, and a swath start flag in its
  first six rows is a framing error and is ignored (``0cc526a``).
- The top's LEF leaves the monitor keep-out free on M1 to M4
  (``9211b71``).
- The tile's ``scan_in``, ``scan_enable`` and ``rst_n`` have a least input
  delay of 0 in its SDC and its sign-off port budget, in place of 30 ps
  (``5b8b2d4``).

The flow is otherwise that of commit ``f826ef4``, which no run had used:
a clock driver for each tile column, the east clock feed with its wide
rule on M6 and M7 through detailed routing, weak drivers of long nets and
hold repair in turns, crossing captures judged for hold on the lifted
estimate, the tile repaired to 12 ps of hold, and no thinned M6 tracks.

1. Bench
========

The two RTL faults each have a test in the top bench, added ahead of the
repair (``adfc9f8``) and run by sign-off's bench check as the run
``+test=reset_flags,dropped_swath`` (the bench allows twelve runs, so two
pairs of tests share a run, ``99ea3d3``). On the RTL before the repair the
run fails and the other eleven pass::

    ERROR cycle 18402 time 18403000: defect_row_start 1 and defect_swath_start 1 with defect_valid low
    ERROR cycle 19259 time 19260000: defect_row_start 1 and defect_swath_start 1 with defect_valid low
    ERROR cycle 40085 time 40085000: register 0x004 reads 0x00000012, expected 0x0000000a under mask 0xffffffff
    ERROR cycle 40942 time 40943000: result row 3 column 3 of swath 1 left before its captured pixel was sent
    RESULT test=dropped_swath ... mismatches=256 ... errors=2
    BENCH FAIL

Of the three resets of ``reset_flags``, those three and two edges before
the result fail; with the reset one edge before, the result leaves
normally and the next beat has no flag, so that case shows nothing on
either RTL. After the repair every run passes. A third case of
``dropped_swath``, a dropped swath of exactly six rows with a flag on its
last beat (``f281ef9``), was added because two hand-made one-bit changes of
the new counting (the six-row limit read as seven, a row of 69 beats)
passed every run before it; with it, all eight such changes fail. No
mutant of sign-off's draw fell in the changed lines.

2. Flow
=======

Flow 11,028 s (the tile before it about 45 minutes). Tile: detailed routing
4,353, 366, 231, 11, 3, 3, 0 markers; its global routing inserted 49 hold
buffers. Top: global routing 3,038 s, 484,372 um without overflow, 1,550
and then 51 and 14 hold buffers, 37 weak drivers of long nets given a
strong buffer, 184 and then 336 more BUFx2 ahead of crossing capture pins
on the lifted estimate; 456 long nets routed on M5 to M7 in their own
session. Detailed routing 6,047 s, 11,009, 1,209, 775, 16, 1, 1, 0
markers, 413,569 um. The flow's own report of the final top read setup
+35.3 ps at SS and hold +2.3 ps at FF, 39,644 cells.

3. Sign-off
===========

``SIGNOFF PASS ddc_tile`` (521 s): setup +250.5 ps, hold +4.2 ps at FF
(``scan_in[1]`` to a scan flip-flop, held with the new budget of 0),
2,930.4 um2 of cells, 6.31 mW, 81,044 um of wire.

``SIGNOFF OPEN ddc_top (not signed off): 25 passed; open: slack, clocks,
electrical`` (2,360 s): every check that fails is held open by a row of
``signoff/pending``, and routing, drc and LVS pass.

Excerpt::

    OPEN  electrical   7 of 13 items passed
          fail slew/func/SS: 25 pins over; worst u_tile_7/col_data[23] 0.4247 ns (at most 0.32),
               u_tile_3/col_data[18] 0.4015 ns (at most 0.32)
    OPEN  slack        30 of 36 items passed
          fail hold/func/SS: -0.010814 ns (at least 0), cap_data[1] to
               u_cap_input/input_data[1]$_DFF_P_/D; 12 of 14518 endpoints miss, by 0.05163 ns in all
          fail hold/func/FF: -0.003774 ns (at least 0), cap_data[28] to
               u_cap_input/input_data[28]$_DFF_P_/D; 6 of 14518 endpoints miss, by 0.007326 ns in all
    OPEN  clocks       14 of 16 items passed
          fail slew/func/TT: 62.134 ps (at most 60), u_captured_queue/read_data[70]$_DFF_P_/CLK;
               4 of 6321 pins over
    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    figures: bench_pixels_per_cycle=7.31 synth_cells=31320 die_area_um2=72953 cell_area_um2=5765.4
             wire_length_um=4.1357e+05 power_mw=131.38 setup_slack_ns=0.03531 hold_slack_ns=-0.010814

Setup passes at every corner (+35.3 ps at SS), detailed routing ended at
0 markers and the deck passes on its 150 windows, and the slew misses fell
to 25 from 27 in run ``signoff_09`` (148 in ``signoff_10``), worst 424.7 ps
against 498.6. With the east feed's wide rule through detailed routing the
port skew passes again (19.0 ps at SS) and every crossing from west to
east holds.

Hold misses by 10.8 ps at SS (4.7 at TT, 3.8 at FF) at 12 input registers
of ``cap_data`` (``u_cap_input/input_data``). The port budget counts from
the mean clock arrival, which sign-off takes at a register of the west
strip's settings (430.3 ps at SS on the early path), and the input
registers are clocked at 484.6 ps through two delay buffers of their leaf,
so a port path of 54 ps (a BUFx2 and its wire) is too fast. The flow
repaired them to its margin on its own estimate. A hold buffer at each of
the 12 D pins would mend it; the ECO stage that would place them is still
off in ``make signoff`` (``signoff/pending``, item ``top_route``).

Clock slew misses at TT by 2.1 ps at 4 of 6,321 clock pins, the read
registers ``u_captured_queue/read_data[70]`` and its neighbours behind
one BUFx12f leaf of the queue's gated read clock that drives 9 sinks over
85 um of wire (57.9 ps was the worst in run ``signoff_09``).

The 25 slew pins at SS are 16 column data inputs of tiles 3 and 7 (12 and
4, 324.9 to 424.7 ps), tile 3's ``scan_in[0]`` (323.0 ps), two crossing
capture buffers (347.2 and 367.1 ps), two wire buffers (325.6 and 345.0
ps), the inputs of two bus repeaters (331.4 and 333.9 ps), one long-net
driver (324.6 ps) and a far-load buffer of the output reset synchroniser
(320.7 ps).

4. Keep-out LEF
===============

The abstract stage wrote the LEF with every used layer obstructed and
then rewrote it (``flow/ddc_top/keepout_lef.py``)::

    Keep-out 309.576 194.7 333.576 218.7 left free on M1, M2, M3, M4, V1, V2, V3;
    own shapes kept over it: ... M5 40 shapes, M6 56 shapes, M7 28 shapes,
    M8 22 shapes, M9 15 shapes

A probe of the routed top found only the supply grid in the keep-out (VDD
and VSS straps on M5 to M9 and 66 vias), no signal wire. ``make
check-keepout-lef`` passes the delivered LEF, and ``make
check-keepout-lef-bad`` sees the LEF as first written fail::

    FAIL  keepout_free    obstructions over the keep-out on M1, M2, M3, M4
    FAIL  keepout_upper   the whole keep-out obstructed on LVTN, LVTP, M5, M6, M7, M8, M9, ...

5. Own checks
=============

Beside sign-off (``build/own_parallel``)::

    PASS  floorplan (38 s)       PASS  keepout_lef (0 s)    PASS  keepout_lef_bad (0 s)
    PASS  vt_share (5 s)         PASS  stage_balance (28 s) PASS  reset_x (126 s)
    PASS  clock_tree (237 s)     FAIL  flat_timing (1281 s) PASS  scan_flush (1304 s)

The tile's utilization is 58.8% of its free core, its stage balance 43.6
ps, the Vt share 11.4% (tile) and 0.4% (top), and the scan flush passes
the tile's 4 chains and the top's 36 (the longest 2,244 flip-flops). The
script's own pass of these checks after sign-off was stopped in its stage
balance step, which was run again alone (43.6 ps, passes).

Flat timing of the top with its eight tiles (ps):

=======  ========  ===========  ==========
Mode     Corner    setup WNS    hold WNS
=======  ========  ===========  ==========
func     slow      +35.3        -6.4
func     typical   +283.7       -0.1
func     fast      +328.1       +3.6
shift    slow      +833.3       -6.4
shift    typical   +887.3       -0.1
shift    fast      +917.7       +3.6
=======  ========  ===========  ==========

It fails on the same ``cap_data`` input registers as sign-off; every path
inside the tiles passes, the tiles' scan inputs among them.

6. Before and after
===================

The table below compares the top with runs ``signoff_09`` (its best until
now) and ``signoff_10``, and the tile with ``signoff_10``.

=================================  ==============  ==============  ================
Figure                             ``signoff_09``  ``signoff_10``  ``signoff_11``
=================================  ==============  ==============  ================
top setup at SS (ps)               +20.5           -40.1           +35.3
top hold, worst corner (ps)        -7.9 (FF)       -173.9 (SS)     -10.8 (SS)
top hold at FF (ps)                -7.9            -168.6          -3.8
pins over the slew limit at SS     27              148             25
worst slew at SS (ps)              498.6           774.6           424.7
router markers                     3               0               0
port skew at SS (ps)               14.7            142.5           19.0
clock slew at TT (ps)              57.9            under 60        62.1
flat timing hold (ps)              -7.9            -173.9          -6.4
tile hold at FF (ps)               +5.3            +9.2            +4.2
tile least input delay (ps)        30              30              0 at scan, reset
top LEF obstructs keep-out         M1 to M9        M1 to M9        M5 to M9 grid
bench runs failing on old RTL      n/a             n/a             1 of 12
=================================  ==============  ==============  ================

Layout picture: ``signoff_11.png`` (routed top).
