====================================================
Run top_route_02: the balanced trunk, stopped in routing
====================================================

``ddc_top`` at commit ``270b9c7``: the floorplan with tile columns 9.972 um
apart and the top's scan pins over their strips, two sites of padding at
every legalisation, the trunk balanced from measured arrivals, a clock
buffer of its own for each SRAM, and the tile of run ``tile_route_02``
(rebuilt from its scripts, same cell counts). It ran through global routing
and two passes of detailed routing, and was stopped there: what it showed
went into the next run, and its database was not worth routing further.

Placement and clock tree
========================

Placed, the top had 30,914 cells, 0 SLVT, and missed by 71.1 ps at SS in
func mode with ideal clocks, on ``defect_valid`` through the output reset
synchroniser and on the east reset tree, where the wire into one repeater
took 245 ps. The tree stage repaired that: it ended at +11.0 ps setup
(against its 10 ps margin) and +10.0 ps hold, with 3,157 hold buffers. The
trunk's chains settled in two rounds::

    Clock: round 2, 28.2 ps a stage, target 570.3 ps: tiles_west 580.1 (5 stages+0)
           tiles_east 570.3 (0 stages+0) west 576.5 (8 stages+0) east 556.3 (2 stages+0)

Global routing
==============

Global routing ended without overflow, at 14.3% of the resources. Timing on
global-route parasitics, before and after the stage's own repair:

=====================  =============  ============
Point                  Setup WNS ps   Hold WNS ps
=====================  =============  ============
before repair          -303.1         -207.2
after repair           -124.9         -66.4
end of stage           -478.1         -79.0
=====================  =============  ============

Setup repair there removed 232 buffers, most of them hold buffers, and hold
repair then put 206 back. The worst hold endpoint before repair was the
``cap_ready`` output, whose register a leaf clocked at 381 ps at SS against a
strip mean of about 575 ps, and which ended with 16 hold buffers in series.
At the end of the stage the configuration nets from the west strip to the
lanes, driven by logic gates across 300 um, had slews of 450 to 740 ps.
The stage took 56 minutes, most of it in repair.

Detailed routing
================

=========  =====================  ========================
Pass       ``top_route_01``       this run
=========  =====================  ========================
0          13,827                 12,508
1          4,695                  2,523
=========  =====================  ========================

The padding halved the violations left after the first repair pass. The run
was stopped after pass 1, so convergence is not shown here.

What changed after it
=====================

Sink groups balanced inside each strip, a strong buffer after every logic
gate that drives an unrepeated net, no buffer removal in setup repair, 40 ps
of setup margin at the tree (commit ``9eeac85``).
