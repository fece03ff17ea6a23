=====================================================
Run tile_route_04: the tile at its frozen outline
=====================================================

``ddc_tile`` routed at the frozen outline of 52.056 x 102.060 um (core
49.896 x 99.900 um), with BUFx12f port buffers kept through repair and a
60 fF output load (commit ``510b062``), four builds of 8 and 3 threads.
The figures are the flow's final report on extracted parasitics and the
project's own checks; the sign-off runs of the last builds are given at the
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

3. Sign-off
===========

``signoff run signoff/ddc_tile.toml -j 7`` on build D read::

    FAIL  grid         6 of 7 items passed
            fail pins: 36 supply pins are on no net of their kind (global_connect ties cells that were added late): output707/VDD, output707/VSS, ...
    FAIL  clocks       9 of 10 items passed
            fail port_skew/func/SS/clk: 0.057263 ns (at most 0.05), stage01_bank$_SDFFE_PN1P__clone10/CLK at 0.2729, mean 0.2157; 7 of 197 port registers over
    SIGNOFF FAIL ddc_tile (not signed off): 24 passed; failed: grid, ir, clocks, record

The port buffers were marked untouchable before ``global_connect``, which
passes over such cells, so the 18 BUFx12f had open supply pins and the IR
check failed with them. Marked after it (build E, the same placement and
routing from the stitch stage on, 7 threads, the same final timing)::

    PASS  ir           2 of 2 items passed
    FAIL  clocks       9 of 10 items passed
            fail port_skew/func/SS/clk: 0.057263 ns (at most 0.05), ...; 7 of 197 port registers over
    FAIL  record       10 of 15 items passed
    SIGNOFF FAIL ddc_tile (not signed off): 26 passed; failed: clocks, record

The port-skew miss is open (``signoff/pending``, item ``tile_clocks``): the
clones of ``stage01_bank`` capture the ``coef_bank`` input and stand over
the tile's height near their loads, and the latest of them is clocked
57.1 ps after the port registers' mean. The record check compares with
``runs/signoff.csv``, which still holds the tile of run ``signoff_02``.

.. image:: tile_route_04.png
   :width: 200px

The picture is the routed tile of build D.
