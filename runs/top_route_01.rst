==============================================
Run top_route_01: the top with the routed tile
==============================================

``ddc_top`` from synthesis through detailed routing, with the views of the
routed tile from ``tile_route_02``: LEF and one Liberty per corner, each
written in a session of its own from its SPEF. The tile's views give an
insertion delay of 236 ps at SS and 168 ps at FF at its clock pin.

Placement
=========

With the routed tile's views the top placed at +14.5 ps WNS and no TNS at
SS in func mode (ideal clocks), with 31,204 cells. Register cloning found no
register at the top worth splitting: every candidate had more than 460 ps of
slack, and two drive the unrepeated tile buses.

Clock tree
==========

The first tree, built by the tool over all registers, reached 1.47 ns of
insertion. It was centred over the tiles, where no buffer can stand, so its
buffers were legalised far from their wires::

     146.3  548.3 ^ delaybuf_135_clk/Y (BUFx12f_ASAP7_75t_L)
     166.5 1089.9 ^ wire6905/Y (BUFx16f_ASAP7_75t_SL)
     376.5 1466.4 ^ clkbuf_leaf_3_clk_regs/Y (BUFx8_ASAP7_75t_L)

That run also hung three SRAMs on gated leaves, because its leaf search did
not check for a clock gate; the search now follows each leaf back through
buffers to its own clock port. The top now has its own trunk (root at the
clk pin, a tree per strip behind six delay buffers, and the tile clocks
from a driver at each end of the channel). One driver for the whole channel
spread the tile clocks from 139 to 475 ps; two gave 176 and 306 ps. At the
end of the tree stage the registers lay between 137 and 719 ps at SS, the
west strip about 400 ps and the east strip about 640 ps.

Hold repair after the tree added 4,850 buffers, and 308 more after global
routing, against a budget of about 3,000. Its own nets being unrepeated, the
tile buses were opened to hold repair, whose buffers stand at the loads.

Global and detailed routing
===========================

Global routing ended without overflow (12.5% of the resources used, M7 at
1.6%). Timing on placement estimates of the global-routed database, by mode:

=====  ===========  ==========  ============================================
Mode   Setup WNS    Hold WNS    Worst endpoint
=====  ===========  ==========  ============================================
func   -135.7 ps    -16.5 ps    ``scan_in[32]`` to the first flop of chain 32
shift  +821.1 ps    -62.9 ps    ``scan_enable`` to the east strip's SE pins
=====  ===========  ==========  ============================================

The func miss is the path from the ``scan_in[32]`` pin, on the north edge
over the tiles, through a ``BUFx2`` port buffer to a flop in the west strip;
the shift miss is the skew between the strips against ``scan_enable``'s
budget. Both are what the ECO stage (``make top-eco``) is written for; it has
not run. The next floorplan should put the top's own scan pins over the
strips where their chains start and end.

Detailed routing had not converged when this record was written: 13,827
violations after the first pass, then 2,062, 2,003, 1,860 and 1,727 in later
passes, most of them short and end-of-line rules on M2 to M4. No routed top,
GDS or top sign-off run exists yet.
