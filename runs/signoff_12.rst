===================================================================
Run signoff_12: the top's ECO stage on the routed top of signoff_11
===================================================================

A clean clone at commit ``fbcf70b`` took a copy of run ``signoff_11``'s
build (the tile at commit ``5b8b2d4``, the top at ``0cc526a``), whose
stages all matched by their content keys. ``make route views`` then ran
the top's ECO stage of commits ``4fff470`` and ``29092a0`` on the routed
top, and the stages after it (final database, GDS, report, abstract,
views); with ``eaadd1c`` the tile's GDS was streamed again, with the
same records as before but for the library's and cells' date records.
Sign-off ran on the tile at commit ``eaadd1c`` and on the top at commit
``29092a0``, the top with the pending rows' texts as commit ``bdaca50``
has them (the items of ``c7de7df``), both with ``--record``, 7 threads on
cores 0 to 6, and the own checks beside it on cores 7 to 14 (logs under
``build/own_parallel``). It is not a release run.

The run mends the two checks of run ``signoff_11`` that the layout before
it had met: hold at the input registers of ``cap_data`` (-10.8 ps at SS)
and clock slew at TT at the captured queue's read registers (62.1 ps).
No RTL, bench or other flow stage changed.

1. Causes
=========

Hold. The port budgets count from the mean clock arrival, which the SDC
measures when it is read (``at_mean_arrival``), and the flow's stages read
the SDC before any parasitics. On the routed top of ``signoff_11``, read
so, the reference register stood at 443.7 ps at SS, where sign-off, which
reads the SPEF first, took one at 430.3 ps; the same session with the SDC
read again after the SPEF gave exactly sign-off's -10.8 ps at
``u_cap_input/input_data[1]``. The flow's hold repair had therefore
counted every port path 13.4 ps too kindly, and 16 input registers of
``cap_data``, ``db_data`` and the swath starts were below 0 at some
corner.

Clock slew. The BUFx12f ``clkbuf_3_5__f`` of the queue's gated read clock
stood at (321.9, 93.4) um, 40 to 67 um south of its nine registers (in
two groups at y 133 and 160 um): 18.7 ps at its output, 54.0 to 62.1 ps at
the registers. No other register clock net of the top was over 48.1 ps at
TT. The SRAMs' and tiles' clock pins, which the timer also counts as
registers but sign-off's clock slew check does not, are reported by
``make clock-report`` (section 5).

2. ECO stage
============

``make route`` now runs the ECO stage on the routed top (``TOP_ECO=1`` by
default, ``flow/common/eco.tcl``). It extracts the routed database in a
session of its own, reads the SPEF at SS, TT and FF and the SDC again
after it, repairs hold at every corner to 5 ps, and moves the driver of
any clock net whose registers see over 54 ps at TT to the middle of its
registers. It repairs no signal slew and fails if its edits make slew or
capacitance worse. It routes the edited nets in a session of its own with
every other net held as special wiring, then checks them as sign-off's
routing check does (``drt::check_drc`` over boxes around the routed nets,
in a session of its own) and routes both nets of each marker again.

From the stage's report (``build/ddc_top/reports/eco.rpt``)::

    ECO: before: worst setup 35.3 ps, worst hold -13.6 ps
    ECO:   hold         16, worst -13.6 ps
    ECO:   clock_slew   4, worst 62.1 ps
    ECO:   slew         8, worst -47.1 ps
    ECO: clock net clknet_3_5__leaf_u_captured_queue\/read_clock: driver
         clkbuf_3_5__f_u_captured_queue\/read_clock moved from (321.9, 93.4)
         to about (317.1, 146.3) um, 9 registers
    ECO: edits: 56 cells new, resized or moved, 112 nets to route
    ECO: route 1: 112 nets in 251 s
    ECO: check 1: 6 boxes, 45 markers, 8 of them on routed nets
    ECO: round 1 left 1 router violations and 8 check markers on 13 nets, ...
    ECO: route 2: 120 nets in 286 s
    ECO: check 2: 4 boxes, 51 markers, 1 of them on routed nets
    ECO: route 3: 121 nets in 269 s
    ECO: check 3: 4 boxes, 50 markers, 0 of them on routed nets
    ECO: untouched wiring: 40818 nets compared, 0 changed
    ECO: after: worst setup 35.3 ps, worst hold 4.6 ps
    ECO:   hold         none
    ECO:   clock_slew   none
    ECO:   slew         8, worst -47.1 ps

The 55 hold buffers stand at 29 ``cap_data``, 21 ``db_data``, 2
``db_zone``, ``cap_swath_start`` and ``db_swath_start`` input registers
and at one capture of the crossing ``u_cross_east_queue_data``
(``queue_data[72]``). The stage took 1,314 s at 8 threads; the 8 check
markers of round 1 are the corner spacings on M2 and M3 that sign-off's
routing check had found on a first ECO database, made before the check
was added (commit ``29092a0``), and the check's other markers touch no
routed net. With three corners loaded, the stage reads hold at SS 2.8 ps
worse and at FF 0.9 ps better than sign-off does one corner a session
(``signoff/pending``, item ``port_reference``).

3. Sign-off
===========

``SIGNOFF PASS ddc_tile`` (26 passed; the same figures as run
``signoff_11``: setup +250.5 ps, hold +4.2 ps at FF, 2,930.4 um2, 6.31
mW).

``SIGNOFF OPEN ddc_top (not signed off): 27 passed; open: electrical``
(about 52 minutes, most of it in the deck). Every check but electrical
passes; the slew misses are held open by the row ``ddc_top:electrical``
of ``signoff/pending``.

Excerpt (the pending row's text shortened)::

    OPEN  electrical   7 of 13 items passed, 152 s
          fail slew/func/SS: 25 pins over; worst u_tile_7/col_data[23] 0.4247 ns
               (at most 0.32), u_tile_3/col_data[18] 0.4015 ns (at most 0.32) [open: ...]
    PASS  slack        36 of 36 items passed, 158 s
    PASS  routing      6 of 6 items passed, 626 s
    PASS  clocks       16 of 16 items passed, 647 s
    PASS  lvs          7 of 7 items passed, 764 s
    PASS  drc          3 of 3 items passed, 3136 s
    figures: ... cell_area_um2=5769.4 wire_length_um=4.1436e+05 power_mw=131.39
             setup_slack_ns=0.035314 hold_slack_ns=0.004179 ...
    SIGNOFF OPEN ddc_top (not signed off): 27 passed; open: electrical; ...

Hold passes at every corner in both modes: +6.7 ps at SS
(``u_cap_input/input_data[45]``, which the stage left at 5 ps on its own
reading), +4.4 ps at TT and +4.2 ps at FF (``u_db_input/input_data[37]``).
Setup stays +35.3 ps at SS. The worst register clock pin reads 48.1 ps at
TT (limit 60), the port skew 25.6 ps and the clock skew 47.8 ps. IR drop
1.48% (10.4 mV), power 131.39 mW. Sign-off's routing check passes with
the ECO's wires; on a first ECO database, routed before the stage's own
check was added, it had failed on 8 corner spacings between new and held
wires::

    FAIL  routing      5 of 7 items passed, 1053 s
          fail rules/Corner_Spacing/M2: 1 in build/signoff/ddc_top/routing/violations.txt:
               cap_data[0] and net9295 at 11.117 131.589 um
          fail rules/Corner_Spacing/M3: 7 in ...

The slew report at SS is that of run ``signoff_11`` to the tenth of a
picosecond (25 pins, worst 424.7 ps; one pin 0.001 ps apart), and those at
TT and FF are the same.

4. Own checks
=============

Beside sign-off (``build/own_parallel``)::

    PASS  bumps (0 s)            PASS  floorplan (29 s)     PASS  keepout_lef (0 s)
    PASS  keepout_lef_bad (0 s)  PASS  vt_share (4 s)       PASS  stage_balance (22 s)
    PASS  reset_x (100 s)        PASS  clock_tree (216 s)   PASS  flat_timing (1481 s)
    PASS  scan_flush (1457 s)

The scan flush passes the tile's 4 chains and the top's 36 (the longest
2,244 flip-flops). Flat timing of the top with its eight tiles (ps):

=======  ========  ===========  ==========
Mode     Corner    setup WNS    hold WNS
=======  ========  ===========  ==========
func     slow      +35.3        +13.1
func     typical   +279.3       +8.7
func     fast      +315.4       +5.8
shift    slow      +833.3       +13.1
shift    typical   +887.3       +8.7
shift    fast      +917.7       +5.8
=======  ========  ===========  ==========

Flat timing counts the port budgets from the mean over every register of
the flat design, the tiles' included (471.2 ps at SS), so its hold at the
port registers differs from sign-off's.

5. Clock pins of the macros
===========================

``make clock-report`` now gives the transition at the SRAMs' and the
tiles' clock pins, on the flow's extraction (ps):

=======  ======================  ======================
Corner   SRAMs (19 pins)         tiles (8 pins)
=======  ======================  ======================
SS       51.3 to 81.0            39.3 to 120.0
TT       41.3 to 61.6            34.0 to 116.2
FF       36.2 to 52.1            32.7 to 117.0
=======  ======================  ======================

The worst tile pin is ``u_tile_6/clk``: on each side the two far tiles
share one BUFx16f (``clk_tile_east_far_root``, ``clk_tile_west_far_root``)
whose net spans about 92 um. Sign-off's clock slew check reads the
registers' clock pins only; these pins are an open item
(``tile_clock_pins``).

6. Before and after
===================

=================================  ==============  ================
Figure                             ``signoff_11``  ``signoff_12``
=================================  ==============  ================
top setup at SS (ps)               +35.3           +35.3
top hold at SS (ps)                -10.8           +6.7
top hold at TT (ps)                -4.7            +4.4
top hold at FF (ps)                -3.8            +4.2
clock slew at TT (ps)              62.1            48.1
port skew (ps)                     25.7            25.6
pins over the slew limit at SS     25              25
worst slew at SS (ps)              424.7           424.7
routing check                      pass            pass
DRC deck, LVS                      pass            pass
IR drop (%)                        1.48            1.48
power (mW)                         131.39          131.39
cell area (um2)                    5,765.4         5,769.4
wire length (um)                   413,569         414,362
flat timing hold, worst (ps)       -6.4 (SS)       +5.8 (FF)
benches, gate-level, mutants       pass            pass
tile                               PASS            PASS, same
=================================  ==============  ================

Layout picture: ``signoff_12.png`` (routed top).
