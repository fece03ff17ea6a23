=====================================================================
Run signoff_03: make signoff at the frozen outlines, stopped in routing
=====================================================================

``make signoff`` (``scripts/signoff.sh``, 8 threads on 8 cores) in a clean
clone with no build folder, started at commit ``f0bcbf1``. It was stopped
in the top's global-routing stage, which would have failed in the long
nets' own routing session as attempt 13 of record ``top_route_11`` had;
the clone was pulled to ``8ee7595``, which fixed that session, and
``make signoff`` was run again. Stages are keyed by the content of their
inputs, so every stage before the top's global routing kept its database
and the run resumed there. It was stopped again in the top's detailed
routing after 21 iterations, with 296 markers left, all in one spot; no
sign-off run or own check of this run has been made.

1. Tile
=======

The tile was built from synthesis to GDS and its abstract. Its netlist is
the same file as that of record ``tile_route_05`` (built at 4 threads),
and its detailed routing ended with no violation. That record's sign-off
run is ``SIGNOFF PASS ddc_tile`` (27 passed), on a database that this run
reproduced. The two hand-off reports of the routed tile were made from
this run's database (``make stage-slack``, ``make cloned-registers``) and
are kept beside this record as ``signoff_03_stage_slack.txt`` and
``signoff_03_cloned_registers.txt``::

    Spread of worst slack over stages 02 to 13: 103.3 ps (limit 120 ps)
    Balance rule passes.

2. Top, to global routing
=========================

The top's stages ran from its floorplan on the tile's views:

=====================  =========================================================
Stage                  Result
=====================  =========================================================
floorplan              west strip 38.016 um, east strip 57.420 um, tiles and
                       SRAMs on their grids
global placement       density 0.62; 763 crossing and tile nets, 519 BUFx16f
                       drivers
clock tree             setup +46.7 ps, hold +10.0 ps (placement parasitics)
global routing         no overflow after 12 extra iterations; 471,350 um of
                       wire; setup -62.1 ps and hold -127.3 ps before repair,
                       +53.7 ps and +13.6 ps after it; 516 long nets routed
                       on M5 to M7 in their own session; 1,377 s
=====================  =========================================================

3. Top, detailed routing
========================

Markers by iteration (0 to 20), about five minutes an iteration from the
tenth on::

    12439 2581 2191 916 470 314 278 264 247 229 201 159 132 120 117 105 105 1192 480 318 296

The router's report after its tenth iteration held 201 markers, 200 of
them in one spot of the east strip beside the tiles, where the channel
between the tile rows meets the strip (x 280 to 290 um, y 100 to 120 um)::

    Lef58EolKeepOut M2  42     Short M2  17     Short M3  13     Short M4  13
    Lef58EolKeepOut M4  30     Lef58SpacingEndOfLine M2  12
    Metal Spacing M2    11     Lef58CutSpacingTable V3 9, V4 8

The nets there are ``u_prediction_rows`` (251 mentions) and lane nets
(137). The cells in that part of the strip stand at 61 to 63% of the area
in 10 x 4 um windows against about 52% above and below it (global-route
database), after the settle has brought there the cells that placement
had left in the channel. The report after the twentieth iteration held 296 markers, all of them
in the same spot (x 280 to 300 um, y 90 to 120 um). In run ``signoff_02``
the two shorts that were left stood in the same strip beside the supply
via stacks. No fix has
been made for it yet (``signoff/pending``, item ``top_route_drc``).

.. image:: signoff_03.png
   :width: 400px

The picture is the top after global routing and its repair, LVT cells
green and RVT cells blue; the dense column at the east strip's edge, level
with the channel between the tile rows, is where the router's markers lie.
