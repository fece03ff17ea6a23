====================================================================
Run signoff_10: thinned M6 tracks, tile clock drivers, crossing hold
====================================================================

``make signoff`` (``scripts/signoff.sh``, 8 threads on cores 0 to 7) in a
clean clone, from synthesis. It is not a release run. The run was started
at commit ``02b7968`` and stopped in the top's placement, and the clone was
then moved to commit ``935186d`` and ``make signoff`` started again in it:
stages whose inputs had not changed (the whole tile, the top up to its
global placement) were kept by their content keys, the rest ran again.
The own checks ran beside sign-off on cores 8 to 14 (logs under
``build/own_parallel``). The figures are those of the top of commit
``935186d``; commit ``f826ef4``, made after this run, takes its M6 change
out again, so no later run has used this top.

The changes against run ``signoff_09`` (commit ``bbf6689``), each tried
first in record ``top_trials_09``:

- Every other M6 track over the tile rows is closed by a routing
  obstruction after the long nets' session, which sees half of M6 there
  by a region adjustment (``799ef59``, ``f3b5ac1``).
- Each tile column has its own clock driver at its strip's edge
  (``799ef59``).
- The east clock feed keeps its wide rule up to the long nets' session
  only, and is routed at the minimum width (``02b7968``, ``935186d``).
- Strong buffers and hold repair alternate until no weak driver of a long
  net is left, and a port buffer whose strong buffer stands level with far
  loads gets a strong buffer beside it (``799ef59``).
- Crossing capture registers are judged for hold with an estimate of the
  lifted route's wire delay, to 20 ps (``799ef59``).
- The tile's hold is repaired to 12 ps at global routing (``799ef59``).

1. Flow
=======

Flow 6,334 s from the restart (the tile had taken about 36 minutes
before it). Tile: detailed routing 4,331, 406, 232, 10, 1, 1, 0 markers.
Top: global routing 1,998 s, 484,996 um without overflow, 1,869 and then
19 hold buffers in its repairs, 11 weak drivers of long nets given a strong
buffer, 21 crossing capture registers given a BUFx2 on the lifted estimate
and none more; it ended at setup -86.4 ps on its own estimates, at the
crossing ``u_cross_east_queue_data`` bit 47, whose net it still read on its
route of that stage (2,081 ps of slew there), and hold +1.8 ps. The long
nets' session routed 437 nets without overflow, and 1,562 M6 tracks were
closed over the tile rows after it. Detailed routing 3,179 s, 11,555,
1,126, 618, 4, 1, 1, 0 markers. The flow's own report of the final top
read setup -79.2 ps at SS and hold -173.9 ps at FF.

2. Sign-off
===========

``SIGNOFF PASS ddc_tile`` (365 s): setup +244.5 ps, hold +9.2 ps at FF,
2,928.6 um2 of cells, 19,229 placed cells, 6.31 mW, 81,039 um of wire.

``SIGNOFF FAIL ddc_top (not signed off): 24 passed; failed: routing, drc,
clocks; open: slack, electrical`` (1,729 s). The routing and drc checks
fail only because their pending rows (``ddc_top:routing``, ``ddc_top:drc``)
found nothing left to hold open; both rows are removed.

Excerpt::

    OPEN  electrical   7 of 13 items passed
          fail slew/func/SS: 148 pins over; worst u_cross_east_queue_data/out[69]$_DFF_P_/D
               0.7746 ns (at most 0.32), u_cross_east_active_edge/out[0]$_DFF_P_/D 0.764 ns
    OPEN  slack        23 of 36 items passed
          fail setup/func/SS: -0.04012 ns, cap_data[27] to u_cap_input/input_data[27]$_DFF_P_/D
          fail hold/func/SS: -0.17385 ns, u_cross_east_active_threshold/launch[14]$_DFF_P_/QN to
               u_cross_east_active_threshold/out[14]$_DFF_P_/D; 175 of 14518 endpoints miss
          fail hold/func/FF: -0.16862 ns, same path; 574 of 14518 endpoints miss
    FAIL  routing      6 of 7 items passed
          fail pending/*: nothing fails under the pending row ddc_top:routing: remove the row
    FAIL  clocks       13 of 16 items passed
          fail port_skew/func/SS/clk: 0.14249 ns (at most 0.05), u_cap_input/input_data[72]$_DFF_P_/CLK
               at 0.4485, mean 0.591; 159 of 299 port registers over
    FAIL  drc          3 of 4 items passed
          fail pending/*: nothing fails under the pending row ddc_top:drc: remove the row
          note: the deck ran on 150 of the die's 748 windows; --seed draws others
    figures: cell_area_um2=5720.7 wire_length_um=4.2812e+05 power_mw=131.58
             setup_slack_ns=-0.04012 hold_slack_ns=-0.17385


Detailed routing ended at 0 markers, and the routing check passes, so the
markers of the east feed's wide M4 end in run ``signoff_09`` are gone.
The rest of the run is worse than run ``signoff_09``, from one cause:

- The long nets moved. With half of M6 over the tile rows, the long nets'
  session put more of them into the channel (the channel's M6 gcells with
  nine long nets or more rose from 20 to 650, the most from 10 to 14) and
  took others onto M5 in the strips to reach free rows: the worst crossing,
  ``u_cross_east_queue_data`` bit 69, ran 95 um of M5 and 260 um of M6
  (774.6 ps of slew at SS). A probe of the 432 long nets with sign-off's
  extraction counts 132 over 320 ps (21 of 430 in run ``signoff_09``), a
  mean of 274 ps against 179.
- The east clock feed, routed at minimum width in that session, ran 453 um
  (M5 100.6, M6 246.6, M7 105.8 um) in place of 260, down into the first
  tile row and back, and the east strip was clocked about 277 ps after the
  west strip at SS (launch 417.3 ps, capture 694.4 ps on the worst hold
  path). Every crossing from west to east then misses hold, the port
  registers spread by 142.5 ps, and the input registers of ``cap_data``
  miss setup against a port budget that counts from the late mean.

The tile clock drivers did what they were for: the tiles' clock pins see
42 to 126 ps at SS (72 to 158 in run ``signoff_09``), read by a probe with
sign-off's extraction. Their arrivals are not comparable, since the east
tiles are behind the late feed.

Commit ``f826ef4`` takes the thinned tracks and the session's adjustment
out again and gives the east feed its wide rule on M6 and M7 through
detailed routing (the form of commit ``799ef59``). It has not been run.

3. Own checks
=============

Beside sign-off (``build/own_parallel``)::

    PASS  floorplan (26 s)      PASS  vt_share (3 s)      PASS  stage_balance (20 s)
    PASS  reset_x (89 s)        PASS  clock_tree (174 s)  PASS  scan_flush (1367 s)
    FAIL  flat_timing (1031 s)

Flat timing of the top with its eight tiles (ps):

=======  ========  ===========  ==========
Mode     Corner    setup WNS    hold WNS
=======  ========  ===========  ==========
func     slow      -21.0        -173.9
func     typical   +95.9        -167.9
func     fast      +147.8       -168.6
shift    fast      +914.8       -168.6
=======  ========  ===========  ==========

It fails on the same crossings as sign-off. Whether the scan inputs
inside the tiles, which missed by up to 1.2 ps in run ``signoff_09``, pass
with the tile's 12 ps margin was not read from this run. The script's own
second pass of the own checks, after sign-off, passed the floorplan, Vt
share and stage balance steps and was stopped.

4. Before and after
===================

The table below compares the top with run ``signoff_09``.

=================================  ==============  ==============
Top                                ``signoff_09``  ``signoff_10``
=================================  ==============  ==============
setup at SS (ps)                   +20.5           -40.1
hold at FF (ps)                    -7.9            -168.6
pins over the slew limit at SS     27              148
router markers                     3               0
port skew at SS (ps)               14.7            142.5
tile clock pin transition (ps)     72 to 158       42 to 126
tile hold at FF (ps)               +5.3            +9.2
=================================  ==============  ==============

Layout picture: ``signoff_10.png`` (routed top).
