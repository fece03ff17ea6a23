=============================================================================
Run signoff_01: make signoff from a clean clone, stopped in the top's routing
=============================================================================

``make signoff`` in a clean clone, with no build folder, started at commit
``c16a302`` (``CPUS=0-7 NUM_CORES=8``) and was stopped after the tile's global
routing. It was started again in the same clone at commit
``991b896`` (``CPUS=0-9 NUM_CORES=10``), whose scripts differ from
``c16a302`` only in the default of ``TOP_ECO`` (now 0); the tile's stages
up to global routing kept their keys and the rest ran. The run did not
complete: the top's detailed routing fell to 4 violations by its 23rd pass
and stayed there, and it was stopped during pass 43 (counted from 0) after 3 hours 15
minutes, so the top has no final database, GDS or views from this run.

Results (``build/signoff_run/results.txt``)::

    FAIL  flow (13736 s), see build/signoff_run/flow.log
    PASS  bumps (0 s)
    PASS  signoff_tile (214 s)
    FAIL  signoff_top (195 s), see build/signoff_run/signoff_top.log
    FAIL  floorplan (5 s), see build/signoff_run/floorplan.log
    FAIL  vt_share (1 s), see build/signoff_run/vt_share.log
    FAIL  stage_balance (13 s), see build/signoff_run/stage_balance.log
    FAIL  scan_flush (0 s), see build/signoff_run/scan_flush.log
    PASS  reset_x (57 s)
    FAIL  flat_timing (0 s), see build/signoff_run/flat_timing.log
    FAIL  clock_tree (38 s), see build/signoff_run/clock_tree.log

The floorplan, Vt share, scan flush, flat timing and clock tree checks
failed on the top's missing final database; stage balance failed on the
tile (below). None of them is a pass of the top. The floorplan check's
tile part passed (aspect 1.96, 55.1% of the free core area, pins, layers
and scan cells).

Tile
====

The tile (commit ``ffd6df9``'s tree) ran to GDS and its views, and its
full sign-off run passed::

    SIGNOFF PASS ddc_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
    figures: bench_cycles=1919 synth_cells=17755 die_area_um2=5767.5 core_area_um2=5425.3
      cell_area_um2=2953.4 wire_length_um=75713 power_mw=5.8904 period_ns=1
      setup_slack_ns=0.25909 hold_slack_ns=0.00602 timed_endpoints=13056 exceptions=1

Mutants survive as listed in ``signoff/pending`` (survivor 100, a stage 5
gate enable stuck at 1). The deck ran on 36 of the die's 66 windows. The
own check ``make stage-slack`` failed: the stages' worst setup slack spread
by 125.7 ps (stage 13 at 413.9 ps, stage 02 at 288.2 ps) against 120 ps;
the setup margin of commit ``756b995`` took it to 104.2 ps in trial
``tile_trials_01``.

Top
===

Global routing ended at +9.8 ps setup and +8.0 ps hold on global-route
parasitics in 765 s. Detailed routing (10 threads)::

    pass:        0      1     2    3    4    8   12  16  20  22  23 ... 42
    violations:  25779  3864  3002 900  565  226 70  9   8   5   4  ... 4

The last report (pass 40) lists metal spacing to VSS on M3 at
``u_prediction_rows/_0031_`` and a short on M2 between
``u_prediction_rows/_0955_`` and ``_0956_``, all near (308, 103) um.
Commit ``406be4d`` bounds the router at 32 passes.

The top's sign-off run (``signoff_top``) ran the items that need no
layout: size, design, bench (15 of 15, 7.31 pixels per cycle), coverage,
mutants and goals passed. Mutants: the full draw with the tile bench's
flush test (commit ``da7b02c``) leaves survivors 6, 99, 101 and 104, as in
``top_route_09``. The other items failed on the missing final database.

``make reset-x`` passed at both levels (four random start states each), and
its check on RTL without the ready reset failed as it must::

    reset_x ddc_tile: PASS (4 runs)
    reset_x ddc_top: PASS (4 runs)
    RTL without the ready reset rejected on db_ready, as it must be

.. image:: signoff_01.png
   :width: 200px

The picture is the tile of this run.
