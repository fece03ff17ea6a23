====================================================================
Run top_route_10: the top at its frozen outline with the crossings
====================================================================

``ddc_top`` at the frozen outline of 333.576 x 218.700 um, with the crossing
registers of commit ``a81a430``, the lane change of ``a12a861``, the APB
change of ``acc94ef``, and the flow's edge placement of the crossing cells
(``flow/common/views.tcl``, ``flow/ddc_top/global_place.tcl``), built to
global routing (``make top-global-route``, 8 threads) on the tile of record
``tile_route_04``. Nine attempts were made; none reached detailed routing.

1. Attempts
===========

The attempts, each with its cause and the fix that followed, are given
below. Setup is the flow's figure after the tree on placement parasitics.

=====  ============================================  ==============  ==========================================
No.    Change                                        Tree setup      Result
=====  ============================================  ==============  ==========================================
1      frozen outline                                n/a             MPL-0034: east SRAMs outside the rows
2      east SRAMs flush with the rows' end           -232.0 ps       capture ranks placed in the west strip
3      crossing ranks homed to their strips          -185.6 ps       a launch rank's reset gate in the west;
                                                                     global route overflow 2,768
4      every crossing cell homed; edge cells spread  -8.8 ps         global route overflow 3,015
       over 150 um, within 15 um of the edge
5      edge cells within 25 um of the edge           -17.0 ps        global route overflow 3,343
6      edge cells in five columns over the 25 um;    -55.5 ps        still in overflow iterations, stopped
       placement runs again around them (FIRM)
7      placement density 0.55 instead of 0.60        -3.4 ps         overflow 2,496, stopped in the stage's
                                                                     26th extra iteration
8      edge cells at their placed height, within     +26.0 ps        overflow 2,686
       25 um of the edge; a BUFx16f only on nets
       of 100 um of pin span or more
9      as 8, one timing-driven placement at 0.60     -33.3 ps        overflow 3,620; not kept
       (14 threads)
=====  ============================================  ==============  ==========================================

The overflow figures are those of a probe of the same database (two
congestion iterations, ``global_route -allow_congestion``), since the
stage itself went on into its extra iterations.

2. Causes
=========

The rows end on the site grid, 18 nm short of the frozen die's east edge,
and the macro placer refused the east SRAMs at the die edge::

    [ERROR MPL-0034] Cannot place u_captured_queue/u_queue_high/u_macro at
    (325.216, 6.21) (333.576, 39.81), outside of the core (0, 2.16) (333.558, 216.54).

Synthesis names each crossing's capture rank after the module's output
(``u_cross_east_queue_data/out[0]$_DFF_P_``), so the strip assignment did
not find it, and 64 of the 80 queue-data capture registers and every
settings capture register stood in the west strip. The east strip's reset
then drove a buffer tree through the west strip (place4931 at x = 34 um,
252 ps of wire) into the clock-gate enables of the prediction rows::

    u_prediction_rows/u_lane_gate/u_icg/ENA (ICGx1_ASAP7_75t_R) 1268.04 1505.72 -237.68 (VIOLATED)

Every crossing cell now has a home: the capture rank in the destination
strip, the launch rank and its reset gate in the source strip.

With the edge cells left where placement pulled them, at the channel's
height, 1,174 crossing nets overflowed M6 over the first tile column and M2
and M4 at the strips' edges. Spread over 150 um of height they used the M6
tracks of both tile rows, but the east strip's first 5 um beside the tiles
filled to 75 to 84% and M2 and M4 overflowed there, on the lanes' own nets
(``u_lane_7``, ``u_lane_5``, ``u_lane_4``, ``u_prediction_rows``). The east
strip holds 4,058 to 4,430 um2 of cells, 43 to 47% of its free area,
against 44% in run ``signoff_02``; 1,050 BUFx16f, one at each crossing
driver, stand mostly in the west strip.

3. Demand against run signoff_02
================================

The same probe on the tree database of run ``signoff_02`` (old outline,
old RTL) reads 230 overflow on 733,856 units of demand and 493,114 um of
wire. Attempt 8 reads 2,686 on 1,024,732 units and 682,433 um::

    Layer   Demand    Overflow          Layer   Demand    Overflow
    M2      191039    657               M2      157949    10
    M4      192800    1143              M4      132140    5
    M6      229246    860               M6      139663    214
    (attempt 8)                         (signoff_02)

Pin-span wire (half perimeter) by driver on the placed databases shows
where the wire went: the crossing buffers (143,573 um on 912 nets) carry
the nets that the strips' own registers drove before, but the lanes' own
nets grew from about 89,000 um to about 132,000 um (``u_lane_0`` 21,159 um
against 9,782 um), and repair's long-wire buffers from 6,975 um to 47,381
um. Attempt 9 went back to one timing-driven placement at 0.60 with the edge
cells settled after it, which judged the second placement and the lower
density together: 714,859 um of wire and 3,620 overflow, the lanes' nets as
long (``u_lane_0`` 20,167 um). Neither is the cause, and both stay (attempt
8's scripts are the committed ones). Each lane covers about the same part
of the strip as in ``signoff_02`` (10% to 90% of its cells within 25 to 30
um in x and 25 to 45 um in y), but holds about 14% more cells after
placement (``u_lane_0``: 3,046 against 2,675), so the lanes' growth
between the two runs is the next thing to trace: their repair buffers and
the long-wire buffers of repair, against the RTL change of commit
``a12a861``.

.. image:: top_route_10.png
   :width: 400px

The picture is the placed top of attempt 7, LVT cells green and RVT cells
blue. The columns of cells along each strip's facing edge are the spread
edge cells; the east strip's lanes fill the rest of that strip.
