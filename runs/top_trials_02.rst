===================================================================
Run top_trials_02: density at the channel mouth and the top's clocks
===================================================================

Trial placements and clock trees of ``ddc_top`` on the floorplan of commit
``3d2b6ae`` (tile columns 9.972 um apart), with the views of the routed tile
from ``tile_route_02``. Each trial ran the project's stage scripts from a
scratch copy, in a build folder of its own, and changed one thing. None of
them was routed. What they decided went into the flow afterwards.

Where the first top's detailed routing failed
=============================================

The last violation report of ``top_route_01`` (iteration 10, 1,169
violations) puts 1,006 of them in one 20 x 20 um square of the east strip at
x = 300 to 320 um, y = 120 to 140 um, where the channel between the tile
rows meets the strip, and 156 more just south of it. Cell area per 10 um
square there was 83% of the square after detailed placement, 95% after the
clock tree's hold buffers, against about 50% in the rest of the strip. The
cells that the global placer leaves in the channel are settled at its mouth,
and the lanes pull towards their tiles through it.

==================================  ====================  =====================
Trial (global placement, settled)   densest 10 um square  east strip, mean
==================================  ====================  =====================
``top_route_01`` as run             83%                   about 33%
two sites of padding a side         65%                   about 33%
padding, spread settling, routab.   66%                   about 33%
==================================  ====================  =====================

Padding alone did as much as padding with a spread of the settled cells and
a routability-driven placer, so only the padding went into the flow.

Clock trunk and hold
====================

The tree stage of ``top_route_01`` clocked the west strip's registers at
about 400 ps and the east strip's at about 640 ps at SS, against tile
registers at 410 and 540 ps, and added 4,850 hold buffers. The trunk's east
branch crosses about 300 um of tiles with no row for a repeater (180 ps at
SS), and the east strip's delay chain drove that wire from a ``BUFx4``.

The trunk now has a branch buffer at each end of the channel, and each group
of sinks a chain of delay buffers, whose lengths are set from measured mean
arrivals at SS after the trees are built. From the trial's log (stages of
28.3 ps)::

    Clock: round 1, 28.3 ps a stage, target 570.3 ps: tiles_west 605.9 (6 stages-1)
           tiles_east 570.3 (0 stages+0) west 538.4 (6 stages+1) east 558.9 (2 stages+0)
    Clock: round 2, 28.4 ps a stage, target 570.3 ps: tiles_west 580.4 (5 stages+0)
           tiles_east 570.3 (0 stages+0) west 565.5 (7 stages+0) east 558.9 (2 stages+0)

With the groups balanced the tree stage still added 5,775 hold buffers. Its
worst hold paths showed why: every SRAM clock pin had been joined to the
input net of a leaf buffer, and a register file's two 25 fF clock pins on
an upper net slowed every leaf below it (one leaf took 128 ps at FF, against
about 20). Each SRAM now gets a ``BUFx8`` of its own, fed from the net one
level above its nearest leaf.

==========================================  ==========  ===================
Tree stage trial                            hold bufs   endpoints repaired
==========================================  ==========  ===================
``top_route_01``                            4,850       n/a
balanced groups, SRAMs on leaf inputs       5,775       2,209
balanced groups, SRAM clock buffers         3,155       1,857
and sink groups balanced in each strip      2,562       1,952
==========================================  ==========  ===================

A further trial balanced every sink group inside each strip (each leaf
buffer that drives registers, and each clock gate) against its strip's mean,
by delay stages ahead of early groups and by moving late groups one tree
level up. Over four rounds the groups' offsets from their strip's mean
narrowed from -73 to +60 ps to -17 to +27 ps, with 253 delay stages, and
the tree stage then added 2,562 hold buffers (1,952 endpoints)::

    Clock: sink round 1, 177 groups, strip means west 534.9 east 507.8 ps,
           west offsets -73.2 to 48.4, east offsets -56.0 to 59.6; 202 stages added, 5 groups moved earlier
    Clock: sink round 4, 177 groups, strip means west 534.6 east 571.7 ps,
           west offsets -16.6 to 27.3, east offsets -16.7 to 16.6; 13 stages added, 0 groups moved earlier

In the SRAM-buffer trial most repaired endpoints are the scan inputs of flip-flops
next to each other in a chain but on different leaves (349 in the prediction
rows, 150 in the database input, 82 in the feeders). Reordering the chains by
leaf after the tree was not tried. The gated branches measured up to 105 ps
off their strip's free-running mean, but none was early by half a stage or
more, so the flow's gate balancing, which only delays early gates, added no
stage; gated branches that are late are left as they are.
