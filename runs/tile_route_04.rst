=====================================================
Run tile_route_04: the tile at its frozen outline
=====================================================

``ddc_tile`` routed at the frozen outline of 52.056 x 102.060 um (core
49.896 x 99.900 um), with BUFx12f port buffers kept through repair and a
60 fF output load (commit ``510b062``), four builds of 8 and 3 threads.
The figures are the flow's final report on extracted parasitics and the
project's own checks; the sign-off run of the last build is given at the
end.

1. Builds
=========

========================================  =========  =========  ==========  ==========  ============
Build                                     Setup SS   Hold FF    Hold bufs   Util. [1]   Stage spread
========================================  =========  =========  ==========  ==========  ============
A: hold margin 12 ps, setup margin 300    +249.1     +7.2       2,135       60.2%       117.4 ps
B: hold margin 8 ps, setup margin 300     +250.7     +5.8       1,949       59.9%       124.6 ps
C: as B, setup margin 312 ps              +302.8     +3.4       1,945       60.2%       19.4 ps
D: as C, input hold budget 30 ps          +320.2     +4.2       1,596       59.7%       20.0 ps
========================================  =========  =========  ==========  ==========  ============

[1] Standard cells without fill and taps over the core, as the outline
was sized (``scripts/check_floorplan.py``); with taps, build A read 60.7%.

Build A missed the 60% outline: the 12 ps hold margin took 186 more hold
buffers (14 um2) than build B for 1.4 ps more hold. (The commit that went
back to 8 ps compared it with the 1,807 hold buffers of the tile of run
``signoff_02``, at the old outline.) Build B went back to the 8 ps margin
but missed the stage balance, set by stage 13 (423.3 ps) against stage 02
(298.7 ps, just under the 300 ps repair margin after extraction)::

    Spread of worst slack over stages 02 to 13: 124.6 ps (limit 120 ps)
    Balance rule FAILS.

A repair margin of 312 ps (build C) brought every arithmetic stage to
between 319.7 and 339.2 ps, but its hold buffers took the utilization
back over 60%. 668 of build C's 1,945 hold buffers stood on input paths,
because the tile's inputs had a least input delay of 0 ps. Every data
input now comes from a top register at the strip's edge through a
BUFx16f, over 35 ps at FF, so the least input delay is 30 ps (tile SDC,
and the tile's port budget in ``signoff/ddc_tile.toml``); the remaining
hold at the tile's inputs is repaired once at the top. Build D keeps the
balance and fits the outline.

2. Build D
==========

Stage slack of build D, the per-stage report (``make stage-slack``)::

    stage     endpoints     worst slack ps       TNS ps
    02              716              320.2          0.0
    03              392              321.4          0.0
    ...
    12               38              340.1          0.0
    13               14              329.6          0.0
    Spread of worst slack over stages 02 to 13: 20.0 ps (limit 120 ps)

The floorplan check passes (59.7%), and the abstract's earliest-path ratios
are 0.8955, 0.8720 and 0.8885 at FF, SS and TT. Build D was made in a
separate clone from the committed files of this record and the working
files that followed; its database serves the top's next global route.

.. image:: tile_route_04.png
   :width: 200px

The picture is the routed tile of build D.
