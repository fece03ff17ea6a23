=====================================================================
Run signoff_02: make signoff from a clean clone, both levels to GDS
=====================================================================

``make signoff`` in a clean clone with no build folder, started at commit
``406be4d`` (``CPUS=0-9 NUM_CORES=10``), pulled to ``6c2da46`` after the
top's tree (the top's global routing ran again there, with the long-net
drivers of commit ``dcf0e16``), and pulled to ``b91a761`` (records only)
before the top's detailed routing. Each stage ran once on the scripts of
the commit it was started at, and the stages kept their keys across the
pulls. The run completed: both levels have a final database, GDS, views and
a full sign-off run in both modes.

Results (``build/signoff_run/results.txt``)::

    PASS  flow (5790 s)
    PASS  bumps (0 s)
    PASS  signoff_tile (270 s)
    FAIL  signoff_top (1289 s), see build/signoff_run/signoff_top.log
    PASS  floorplan (13 s)
    PASS  vt_share (2 s)
    PASS  stage_balance (17 s)
    PASS  scan_flush (984 s)
    PASS  reset_x (67 s)
    FAIL  flat_timing (807 s), see build/signoff_run/flat_timing.log
    PASS  clock_tree (164 s)
    9 passed, 2 failed

The flow's time counts only the part after the last pull (the top's
detailed routing, final database, GDS and views of both levels).

Tile
====

::

    SIGNOFF PASS ddc_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
    figures: bench_cycles=1919 synth_cells=17755 die_area_um2=5767.5 core_area_um2=5425.3
      cell_area_um2=2964.9 wire_length_um=75877 power_mw=5.9379 period_ns=1
      setup_slack_ns=0.27609 hold_slack_ns=0.005784 timed_endpoints=13056 exceptions=1

With the setup margin of commit ``756b995`` the tile's stages now balance
in a flow run: ``make stage-slack`` reads a spread of 104.2 ps (limit
120 ps), as trial ``tile_trials_01`` had. The tile floorplan check passes
(aspect 1.96, 55.3% of the free core area).

Top
===

Global routing ended at +37.8 ps setup and +8.0 ps hold on global-route
parasitics, with 518 long and trunk nets on M6 and M7. Detailed routing
(10 threads, bounded at 32 passes, 1 h 33 min)::

    pass:        0      1     2     3    4    6    8    12  14  16  18 ... 27  28  29
    violations:  12407  3136  2665  731  462  219  132  68  20  15  3  ... 3   2   2

(the 30 passes that the log counts; the router's report after the last
lists the two below)

The two that remained stand in one spot of the east strip, where the
lanes' and the prediction rows' cells are packed beside the M2-to-M5 via
stacks of the supply grid (an M5 strap pair at x = 308.0 to 308.4 um): a
short on M2 between ``u_prediction_rows/_0016_`` and ``_0794_`` at
(308.25, 107.42) um, and a short on M4 between ``u_lane_5/_1348_`` and VDD
at (308.29, 108.82) um. The final database was made from that routed one.

::

    SIGNOFF FAIL ddc_top (not signed off): 23 passed; failed: routing, drc, lvs, slack, electrical, record;
      not applicable: lock, frozen, antenna, rebuilt, faults
    figures: bench_pixels_per_cycle=7.31 bench_cycles=20644 synth_cells=30332 die_area_um2=77734
      core_area_um2=76257 cell_area_um2=5316.1 wire_length_um=4.3403e+05 power_mw=127.87 period_ns=1
      setup_slack_ns=-0.03101 hold_slack_ns=0.001942 timed_endpoints=34128 exceptions=11
      excepted_endpoints=6345 max_delays_ns=1

Sign-off's failures at the top:

- slack: setup -31.0 ps at SS in func mode, 6 of 13,844 endpoints, -102 ps
  in all: ``u_lane_5/active_threshold[29]`` to
  ``u_lane_5/stage04_product_high[19]``; the launching settings register
  sits behind the lane's threshold clock gate, whose branch arrives 74 ps
  after the capturing register's (0.498 ns against 0.424 ns). Hold passes
  in every mode and corner (+1.9 ps at FF, +2.4 ps at SS); setup at TT and
  FF passes.
- electrical: slew over 320 ps on 106 pins at SS (87 at TT, 83 at FF),
  worst ``place4456/A`` at 596.5 ps. Every net behind them is a long net of
  203 um of pin span or more, on M6 and M7 at the minimum width, with a
  strong driver (BUFx12f, BUFx16f, INVx8) or a tile output pin; the
  extracted wires have 12.6 ohm/um and 0.11 to 0.25 fF/um, the most where
  other long nets run on the next tracks (``u_db_input/net8609``: 287 um,
  3,621 ohm, 71.8 fF, 538 ps).
- routing and LVS: the two shorts above; DRC: M4.AUX.3 ('M4 may not
  bend') twice at the M4 short.
- record: the figures moved from ``runs/signoff.csv`` (setup -166.2 to
  -31.0 ps, hold -59.2 to +1.9 ps, cell area 5,451.4 to 5,316.1 um2, wire
  length 490,171 to 434,030 um).

What passed at the top that had failed in run ``top_route_09``: clocks
(port skew 34.3 ps at SS against 50 ps, 0 of 298 port registers over; clock
slew 55.6 ps at TT against 60 ps), IR drop (VDD 1.30%, VSS 1.27% against
1.75%, with the SRAM grid of commit ``f650f97``) and levels. Bench 15 of 15
at 7.31 pixels per cycle, coverage, mutants (survivors 6, 99, 101 and 104,
as before), gatesim 22 of 22, equivalence, crossings and power (127.9 mW at
TT) passed.

Own checks: the scan flush passed on all 36 chains of the routed netlists
(longest 1,956, 3,976 pattern bits, 934 s at the top); reset-x passed at
both levels, and rejected the RTL without the ready reset as it must; the
top floorplan check passed (aspect 1.50, keep-out clear); the SLVT share is
0.8% at the top.

Flat timing (``make flat-timing``: both netlists, each tile's SPEF by
path, every corner, both modes; every annotation complete) fails::

    mode   corner   setup WNS ps setup TNS ps  hold WNS ps  hold TNS ps
    func   slow            -31.0       -102.0        -10.8        -46.1
    func   typical         261.4          0.0         -3.3         -4.1
    func   fast            316.7          0.0         -5.0        -82.9
    shift  slow            830.5          0.0        -10.8        -46.1
    shift  typical         883.5          0.0         -3.3         -4.1
    shift  fast            915.0          0.0         -5.0        -82.9

Setup agrees with sign-off. The hold misses are the east tiles' outputs
(``u_tile_3`` and ``u_tile_7``, ``pred_data``) into
``u_prediction_rows/first_data``: -10.8 ps at SS flat on the path that
sign-off, on the tile's Liberty view, reads at +2.4 ps, 13.2 ps apart.

The clock report (``make clock-report``) gives the tile's registers 206.1
to 267.1 ps of insertion at SS (skew 61.0 ps), and the top's registers
183.2 to 490.8 ps of insertion at SS (mean 446.7 ps), the SRAMs 325.1 to
413.4 ps and the tiles' clock pins 183.2 to 254.5 ps.

.. image:: signoff_02.png
   :width: 400px

The picture is the routed top of this run.
