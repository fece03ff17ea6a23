===========================================================
Run top_route_03: sink groups and repeater trees, stopped in global routing
===========================================================

``ddc_top`` at commits ``1021f0c`` (through the clock tree, built from a clean
clone) and ``bdb8dac`` (global routing, rerun twice on that tree's database
at 8 threads, once as a trial and once in the flow), with the tile of run
``tile_route_02`` (rebuilt from its scripts; ``signoff`` again gave
``SIGNOFF PASS ddc_tile`` with the same figures).

Tree stage
==========

The sink groups narrowed each strip's spread, and the repeater trees stayed
in their strips. At the end of the tree stage: setup +28.5 ps, hold
+10.0 ps (placement estimates, SS and FF), 2,392 hold buffers, 30,915 cells
before the tree::

    Clock: round 2, 30.1 ps a stage, target 570.3 ps: tiles_west 579.4 (5 stages+0)
           tiles_east 570.3 (0 stages+0) west 557.5 (7 stages+0) east 582.7 (2 stages+0)

Global routing
==============

No overflow, 13.8% of the resources. On global-route parasitics, before
repair: setup -174.5 ps, hold -142.2 ps (worst hold at ``u_tile_6/rst_n``).
Setup repair left two endpoints, the worst -91.9 ps at ``u_tile_3/scan_in[0]``:
the path from a tile chain's scan port on the north edge over the tiles,
through its port buffer settled in a strip, to the tile pin, which the tile's
view times at the func period. Hold repair, now inside the incremental global
route, crashed in the router's pin access (signal 11 in
``FlexGCWorker::initDesign`` under ``FlexPA::genPatternsGC``) after about
40 minutes, identically in both attempts. No routed database exists.

What comes next
===============

Hold repair goes back ahead of ``global_route -start_incremental``, with the
settling and legalisation after each repair step kept; the tile chains' scan
ports move over the strips, so that the long wire to the tile is driven by a
strong buffer in the strip.
