====================================================================
Trials top_trials_07: feedthroughs for the shared tile inputs
====================================================================

Trials of the tile feedthroughs (commit ``0728102``) in builds of their
own. Trial 1's databases are those that run ``signoff_08`` signs off
(commit ``f1ad8dd`` restores its flow). None of them is a release run. Each
trial ran the top from its floorplan at the thread count given, and the
figures below come from the flow's logs and from ``signoff run
signoff/ddc_top.toml --only parasitics,slack,electrical,clocks`` on the
routed database, which reads the tile's views with their input limits.

1. Feedthroughs, first tile (routed)
====================================

The tile of commit ``803fd2b`` (feedthrough pins opposite their inputs,
routed with 0 violations) under the top of commit ``0728102``, 8 threads.
Global routing had no overflow and 477,422 um of wire, with setup +41.3 ps
and hold -5.1 ps after repair on its own parasitics, and 429 long nets on
M5 to M7 against 536 in run ``signoff_07``. Detailed routing went from
10,201 markers through 1,215, 809 and 14 to 0 (2,336 s).

The slew check at SS counts 44 pins against 328 in run ``signoff_07``. No
shared input is among them. The rest are column data of the far tiles and
nets that missed the limit before::

    OPEN  electrical   7 of 13 items passed
          fail slew/func/SS: 44 pins over; worst u_tile_7/col_data[15] 0.5969 ns (at most 0.32),
               u_tile_3/col_data[9] 0.5863 ns (at most 0.32)
          fail slew/func/TT: 33 pins over; fail slew/func/FF: 29 pins over (shift alike)
    FAIL  slack        34 of 36 items passed
          fail hold/func/FF: -0.000582 ns (at least 0), scan_in[25] to u_tile_6/scan_in[1]
    PASS  clocks       16 of 16 items passed
    figures: setup_slack_ns=0.038275 hold_slack_ns=-0.000582

============================================  ==============  ==============
Pins over 320 ps at SS                        ``signoff_07``  this trial
============================================  ==============  ==============
shared tile inputs (settings, coefficients)   292             0
column data of the tiles                      22              33
others                                        14              11
all                                           328             44
============================================  ==============  ==============

The 33 column data pins are all in tiles 3, 6 and 7, whose nets come
from bus drivers that stand beside their feeder registers near the
row-delay SRAMs, up to 90 um south of the channel: ``col_data[295]`` to
``u_tile_7/col_data[15]`` starts at (24.5, 28.4) um. The others are the
reset tree's far buffer (433.5 ps), three capture registers of tile
outputs and a queue crossing (324.9 to 351.2 ps) and six cells in the east
strip at 321 to 330 ps.

Setup at the top's sign-off was +38.3 ps. Its worst path at global
routing ran through the feedthroughs of tiles 0 to 2 into tile 3
(+45.0 ps): each feedthrough took 184 ps at SS in the view, because its
path in the tile held five buffers, the port buffer and the hold buffer
of the tile's stage-0 register among them. Commit ``b62c153`` feeds the
feedthrough from the input port ahead of those buffers (66 to 75 ps at
5.8 to 11.5 fF in the next tile's view). Hold at FF missed by 0.6 ps at a
tile chain's scan input from the top's port, the class that was +0.7 ps
in ``signoff_07``; commit ``1deb2b3`` repairs those ports 15 ps further.

2. Bus drivers moved to the channel's mouth (stopped)
=====================================================

Trial 1's flow with every strong driver of a tile net moved to its
strip's facing edge within 40 um of the channel after placement (270
drivers), 4 threads. Setup at global routing was -310.9 ps before repair
and -259.4 ps after it, at the crossing ``u_cross_east_active_threshold``,
whose launch registers stand at the same edge; the run was stopped there
and the change was not kept.

3. Feedthroughs fed from the input port (routed, not kept)
==========================================================

``make signoff`` in a clean clone at commit ``1deb2b3``: the tile of commit
``b62c153``, whose feedthroughs start at the input port ahead of the port
buffer and hold buffer, with 250 ps of flow output budget, and the top's
scan inputs repaired 15 ps further. The tile's clone stage first stopped
on a scan output's port buffer (fixed, commit ``e286e2d``). The tile then
routed with 0 violations (detailed routing 2,021 s at 4 threads) and
``SIGNOFF PASS ddc_tile`` (setup +244.4 ps, hold +5.8 ps), and each
feedthrough took 66 to 75 ps at SS in the view against 164 to 174 ps.

But setup repair had upsized the feedthrough's first buffer, and the wire
to it hung on the input pin: the shared inputs' pin capacitance rose from
1.7 to 13.7 fF in the slow view. In the routed top (detailed routing
10,440 to 0 markers in seven passes) the INVx1 drivers of the shared
inputs of tiles 0 and 4 read up to 634.2 ps, and sign-off counted 252 pins
over at SS (in its report 142 shared inputs of tiles 0 and 4, 30 column
data, one tile scan input and 80 others, the reset tree's far buffer
worst at 694.1 ps), with hold at FF
-5.1 ps at 15 crossing endpoints (``u_cross_east_active_threshold``). The
tile filled 61.4% of its core against the 60% limit. The run was stopped
before the own checks, and commit ``f1ad8dd`` went back to trial 1's
flow. A feedthrough needs a small buffer at its input pin, which this
trial did not give it.

A fourth trial, bus drivers of the far tile columns' nets placed within
30 um of the channel (168 drivers) on this tile, ended global routing at
-174.4 ps on the same crossing and was stopped in detailed routing, since
its tile had the same input capacitance.

Layout picture of trial 1, the database of run ``signoff_08``: ``signoff_08.png``.
