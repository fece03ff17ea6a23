======================================================================
Run signoff_08: feedthroughs for the shared tile inputs
======================================================================

``make signoff`` (``scripts/signoff.sh``, 8 threads on 8 cores) in the
project's own build at commit ``f1ad8dd``. Every flow stage of both levels
up to the top's final database was already built for those inputs, as
trial 1 of record ``top_trials_07`` (tile at commit ``803fd2b``, top at
``0728102`` with the flow of ``f1ad8dd``; stages are keyed by the content
of their inputs), so the run rebuilt the top's GDS and views and then
signed off both levels and ran the own checks. It is not a release run.

The changes against run ``signoff_07`` (commit ``2aad027``):

- Each tile buffers the 94 inputs that a tile row shares (``col_valid``,
  ``col_row_start``, ``col_swath_start``, ``coef_bank``, ``coef_word``,
  ``coef_data``, ``cfg_gain``, ``cfg_flare``) to feedthrough outputs at
  the east end of its channel edge; tiles 0 and 4 take them from the west
  strip and every further tile from the one before it in its row
  (``0728102``, ``803fd2b``; review C11, specification 8.2).
- The tile bench compares every feedthrough with its input after each
  change and clock edge, in reset, idle and scan shift.
- INVx1 drivers of 70 um or more become INVx3 at the top's global routing
  (``5e17cd6``).

1. Flow
=======

Tile: detailed routing 725 s, 0 violations. Top: global routing without
overflow, 477,422 um, setup +41.3 ps and hold -5.1 ps after repair on its
own parasitics (the worst setup path then ran through the feedthroughs of
tiles 0 to 2, 184 ps each at SS), 429 long nets on M5 to M7; detailed
routing 10,201, 1,215, 809, 14, 0 markers (2,336 s).

2. Sign-off
===========

``SIGNOFF PASS ddc_tile`` (250 s): setup +149.4 ps, set by a feedthrough
between the port budgets of 300 ps at each end, hold +2.4 ps, 3,031.7 um2
of cells (2,966.7 in ``signoff_07``), 6.85 mW.

``SIGNOFF FAIL ddc_top (not signed off): 27 passed; failed: slack; open:
electrical`` (1,131 s). Excerpt::

    OPEN  electrical   7 of 13 items passed
          fail slew/func/SS: 44 pins over; worst u_tile_7/col_data[15] 0.5969 ns (at most 0.32),
               u_tile_3/col_data[9] 0.5863 ns (at most 0.32)
          fail slew/func/TT: 33 pins over; fail slew/func/FF: 29 pins over (shift alike)
    FAIL  slack        34 of 36 items passed
          fail hold/func/FF: -0.000582 ns (at least 0), scan_in[25] to u_tile_6/scan_in[1];
               1 of 14518 endpoints miss (shift alike)
    PASS  clocks, crossings, routing, lvs, drc, ir, power, equiv, bench, gatesim,
          coverage, mutants, rtl, macros, sdc, constrained, exceptions, ...
    figures: synth_cells=31309 placed_cells=39541 cell_area_um2=5719.2 wire_length_um=4.0202e+05
             power_mw=135.83 setup_slack_ns=0.038275 hold_slack_ns=-0.000582

Slack by corner (ps), both modes alike in hold:

=======  ==========  ==========  ===========  ==========
Corner   setup func  hold func   setup shift  hold shift
=======  ==========  ==========  ===========  ==========
SS       +38.3       +21.4       +836.8       +21.4
TT       +222.7      +14.5       +885.6       +14.5
FF       +281.4      -0.6        +915.6       -0.6
=======  ==========  ==========  ===========  ==========

The worst setup path at SS is inside the east strip
(``u_prediction_rows/row[8]`` to ``early_position``). Hold at FF misses
by 0.6 ps at one tile chain's scan input from the top's port, the class
that read +0.7 ps in ``signoff_07``; it is entered in ``signoff/pending``
(item ``ddc_top:slack``) after this run, so this run's verdict is FAIL.
Other figures: static drop 10.4 mV (1.48%) on VDD and 10.3 mV (1.47%) on
VSS, clock slew 43.9 ps at TT, port skew 27.0 ps at SS, power 135.83 mW
(128.76 in ``signoff_07``), 39,541 placed cells, 402,016 um of wire, no
router violation.

2.1 Slew at SS
--------------

============================================  ==============  ==============
Pins over 320 ps at SS                        ``signoff_07``  ``signoff_08``
============================================  ==============  ==============
shared tile inputs (settings, coefficients)   292             0
column data of the tiles                      22              33
others                                        14              11
all                                           328             44
============================================  ==============  ==============

The 33 column data pins are in tiles 3, 6 and 7. Each such bit runs alone
from the west strip to its tile, and the bus drivers stand beside their
feeder registers near the row-delay SRAMs, up to 90 um south of the
channel (``col_data[295]`` to ``u_tile_7/col_data[15]`` starts at
(24.5, 28.4) um, about 290 um from its pin). The others are listed in
``signoff/pending``. Moving the drivers to the channel was tried twice
and not kept (record ``top_trials_07``).

3. Own checks
=============

``make signoff``'s own checks on the same databases: 9 of 11 steps
passed (the other failed step is the top's sign-off above)::

    PASS  flow (172 s)        PASS  bumps (0 s)        PASS  signoff_tile (250 s)
    FAIL  signoff_top (1131 s)
    FAIL  floorplan (4 s)     FAIL  utilization  60.8% of the free core area (at most 60.0%)
    PASS  vt_share (2 s)      tile SLVT 10.5%, top 0.5%
    PASS  stage_balance (12 s)  spread of worst slack over stages 02 to 13: 39.9 ps
    PASS  scan_flush (801 s)  PASS  reset_x (55 s)    PASS  clock_tree (111 s)
    PASS  flat_timing (681 s)

The tile misses the project's utilization limit: its 94 feedthroughs add
a port buffer, an output BUFx12f and repair buffers each, 3,031.7 um2 of
cells against 2,966.7 in ``signoff_07`` (59.5%), inside the frozen
outline (item ``tile_utilization``). Flat timing of the top with its
eight tiles now passes at every corner in both modes (ps):

=======  ========  ===========  ==========
Mode     Corner    setup WNS    hold WNS
=======  ========  ===========  ==========
func     slow      +38.3        +13.2
func     typical   +218.2       +8.1
func     fast      +272.3       +1.1
shift    fast      +915.6       +1.1
=======  ========  ===========  ==========

Flat hold at FF was -7.5 ps in ``signoff_07``, at scan inputs inside
tiles 1 and 5. The tiles' clock arrivals at SS span 237.5 to 266.5 ps
(239 to 282 ps in ``signoff_07``); the clock report does not give the
tiles' clock pin transitions, which were not measured in this run. The
own checks' hold at FF (+1.1 ps) and sign-off's (-0.6 ps) differ at the
top's scan input into tile 6: flat timing reads the tile's cells, and
sign-off its view.

Layout picture: ``signoff_08.png`` (routed top).
