================================================================
Trial tile_trials_01: tile setup repair to 300 ps, stage balance
================================================================

A trial of the tile flow from its tree stage, on the clone database that
``make signoff`` built from a clean clone at commit ``991b896`` (the tile of
commit ``ffd6df9``, with a buffer beside each far register of a long leaf
net). The only change was the setup margin of the tile's tree and
global-route repair, from 280 to 300 ps (``flow/common/views.tcl``, then
commit ``756b995``). Tree, global and detailed routing and the final stage
ran at 4 threads beside other jobs. This is a trial, not a sign-off of the
project.

Stage balance
=============

``scripts/stage_slack.tcl`` on the routed database with its SPEF (worst
setup slack at SS in func mode, ps). The first column is the tile of the
clean clone at 280 ps, which fails the rule; the second is the trial::

    stage   endpoints   280 ps (991b896)   300 ps (trial)
    02      716         288.2              311.6
    03      392         290.7              311.6
    04      217         302.4              320.0
    11      40          310.3              398.8
    12      38          300.0              331.7
    13      14          413.9              415.7
    spread 02 to 13     125.7 (FAILS)      104.2 (passes, limit 120)

Stage 13 (flare and saturation, 14 endpoints) has the most slack in both;
the margin lifts the stages that set the least.

Sign-off items
==============

``signoff run signoff/ddc_tile.toml -j 4 --only
clocks,slack,electrical,power,ir`` on the trial's final database and GDS::

    PASS  slack        30 of 30 items passed, 81 s
    PASS  electrical   13 of 13 items passed, 81 s
    PASS  power        3 of 3 items passed, 95 s
    PASS  clocks       10 of 10 items passed, 133 s
    PASS  ir           2 of 2 items passed, 155 s
    figures: power_mw=5.9379 period_ns=1 setup_slack_ns=0.27609 hold_slack_ns=0.005784

The clock slew item, which failed in ``tile_route_03`` at two clock pins
(65.5 ps against 60 ps at TT), passes with the buffers of commit
``ffd6df9``. The other items (DRC, LVS, bench, mutants and the rest) were
not run on this trial.

.. image:: tile_trials_01.png
   :width: 200px
