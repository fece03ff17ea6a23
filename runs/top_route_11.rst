=======================================================================
Run top_route_11: why the top at the frozen outline did not route
=======================================================================

``ddc_top`` at the frozen outline, attempts 10 to 13. Attempts 10 to 12
were built from the top's global placement (attempt 12 from its
floorplan) to the tree and a global-routing probe (two congestion
iterations, ``-allow_congestion``), 8 threads; attempt 12 went on through
the flow's global-routing stage. The causes found here, and a fourth that
the stage's timing showed, went into commit ``5def368``. Attempt 13 ran
that commit to the end of the global-routing stage (section 3), and its
one failure went into commit ``8ee7595``.

1. Attempts
===========

=====  ==========================================  ===========  ==========  ==========
No.    Change                                      Tree setup   Probe ovf.  Demand
=====  ==========================================  ===========  ==========  ==========
8      committed scripts of record top_route_10    +26.0 ps     2,686       1,024,732
10     the placer keeps none of its virtual        +40.4 ps     3,384       982,211
       repair's buffers
11     as 10; a crossing's BUFx16f stays at its    +40.5 ps     2,995       953,184
       driver; M6 and M7 derated 5% in global
       routing instead of 20%
12     as 11; west strip 38.016 um instead of      +43.0 ps     2,200 [1]   769,211
       45.360; placement density 0.62
13     as 12; capture inverters homed with their   +46.7 ps     0 [2]       691,380
       capture registers
=====  ==========================================  ===========  ==========  ==========

[1] 2,094 of it in six rows of gcells over the south tiles, one net each
at overflow 1 (``east_queue_data``); a probe with eight iterations read
778, and the stage's own global route ended with no overflow after 19
extra iterations (565,911 um).

[2] The stage's own global route, no probe: no overflow after 12 extra
iterations.

2. Causes
=========

*Virtual repair.* The placer's timing-driven rounds ran repair_design at
overflows of 0.63 and 0.19 and kept its buffers: 2,357 in attempt 9, 959
of them on the lanes' own adder and multiplier nets (354 in ``u_lane_0``,
against 162 in all lanes of run ``signoff_02``). Without them (attempt 10)
setup after placement went from +2.9 to +189.8 ps, but global routing did
not improve, and the lanes' nets stayed about as long (``u_lane_0``
18,233 um against 9,726 um in ``signoff_02``).

*Strip sizes.* After the first placement alone, the east strip was even at
40 to 45% of its area, but the global-placement stage then left its first
10 um beside the tiles at 65 to 81%. The settle moved 4,691 cells, nearly
all of them east cells (``u_lane_0``, ``u_lane_4``, ``u_lane_5``,
``u_prediction_rows``) that the placer had put into the west strip, about
248 um away, and every one of them went to the east strip's edge. The
east strip's synthesized cells need 60% of its free rows and the west
strip's 20%, or about 71% and 24% with the placer's padding, so at a
target of 0.55 the placer spread the east strip's cells across the tiles::

    east cells 3795 rows 7812 macros+taps 1461 free 6351 -> density 0.598
    west cells 1000 rows 6852 macros+taps 1881 free 4971 -> density 0.201

With the west strip at 38.016 um (88 steps of 0.432 um, so that the tiles
keep the site, M3 and M5 grids; the floorplan check's tile-pin rule
passes) the strips need 48% and 29%, and at 0.62 the settle moved 1,344
cells instead of 4,691. The densest 5 um column beside the tiles fell to
41 to 79%, and the east strip's overflow went from 1,569 to 1.

*Crossing drivers.* The repeater homing moved each crossing's BUFx16f to
the strip of its loads, so that the launch register drove the crossing
alone and the next stage added two long-wire BUFx16f ahead of it (225 such
chains in the east strip of attempt 10). A repeater whose output net is a
crossing now stays at its driver.

*Capture inverters.* ASAP7's scan flip-flop has only QN, so each capture
register drives its output through an inverter, which the settle homed by
name in the crossing's source strip. The 80 queue-data bits then crossed
the tiles three times, and after the stage's global routing setup read
-469.2 ps and hold -230.5 ps::

    0.7   60.5  825.9 1894.8 ^ u_captured_queue/_246_/Y (AO21x1_ASAP7_75t_R)
    ...
    -469.2   slack (VIOLATED)

(``u_cross_east_queue_write/out`` to its inverter in the west strip and
back, 358.4 ps and 825.9 ps of wire-bound delay.) A cell whose input comes
from a capture register, directly or through buffers, now stands with it:
156 cells, 80 of them in the west strip in attempt 12. The stage was
stopped in its hold repair.

*M6 over the tiles.* The top's M6 straps cover whole gcell rows over the
tiles, which the crossings overflowed by one track in 1,738 places at a
derating of 20% (attempt 10); at 5% the probe read 258 on M6 against 710.
Over the tiles M6 and M7 hold no pins, so the smaller derating takes no
access room from the router.

3. Attempt 13
=============

Attempt 13 ran the committed scripts of ``5def368`` from the top's
floorplan through the global-routing stage (7 threads). Global routing
ended with no overflow after 12 extra iterations, on 691,380 units of
demand and 471,221 um of wire (run ``signoff_02``: 733,856 and 493,114
um). Setup read -123.7 ps and hold -110.5 ps on global-route parasitics
before repair, and +81.9 ps and +12.0 ps after it (37 and 2 hold buffers).
The stage then stopped in the long nets' own routing session::

    M6             1347330        185695           13.78%             0 /  2 /  8
    M7             1363859         35886            2.63%             0 /  3 / 38
    [ERROR GRT-0116] Global routing finished with congestion.

The 46 overflow lay in two gcells in the west strip (x = 33.6 and 34.2
um) where the straps leave no room on M6 and M7 for a pin's via stack
(``cfg_gain[7]`` and a BUFx16f's net). On that session's database, M6 and
M7 at 5% still read 49; with M5 for the vertical steps inside the strips
(M5 is blocked over the tiles, so the crossings stay on M6 there) the 512
nets routed with none in 23 s. That change is commit ``8ee7595``.

4. Tile
=======

Attempts 10 and 11 ran on the tile of record ``tile_route_04``, attempts
12 and 13 on that of record ``tile_route_05`` (port skew fixed); the
tile's outline and pins are the same.

5. Clean run
============

``make signoff`` started in a clean clone of ``f0bcbf1`` and was stopped
in the top's global-routing stage, which would have failed as attempt 13
did. The clone was then pulled to ``8ee7595`` and ``make signoff`` run
again; every stage whose inputs were unchanged kept its database, since
stages are keyed by the content of their inputs, so the run resumed at the
top's global routing (record ``signoff_03``).
