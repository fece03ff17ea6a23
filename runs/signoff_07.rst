======================================================================
Run signoff_07: the release run; slew judged at the tile inputs
======================================================================

``make signoff`` (``scripts/signoff.sh``, 8 threads on 8 cores) in a clean
clone at commit ``2aad027``. The tile's build and the top's stages up to
its clock tree were copied from run ``signoff_06``'s build, whose inputs
are the same, since stages are keyed by the content of their inputs; the
top's global routing and every later stage ran here. Before the top's
sign-off step the clone was pulled to commit ``4698709`` and, before the
own checks, to ``5e5a7c7``; neither changes an input of a flow stage (the
first adds the tile views with input limits that sign-off reads, the
second ``make lib-vs-flat``). This is the run that release 1.0 rests on.

The changes against run ``signoff_06`` (commit ``86c132d``):

- The far buffer of commit ``d8a9bb9``: a long net whose loads all lie in
  the far strip, two or more, has them behind a BUFx12f at that strip's
  facing edge (the east reset tree's six loads, 253 um from a buffer in
  the west strip, read 339 to 342 ps in ``signoff_06``).
- Both sign-off runs write ``runs/signoff.csv`` (``--record``).
- The top's sign-off reads the tile's views with a transition limit of
  320 ps on every input but the clock (``scripts/tile_limits.py``,
  ``make tile-limits``). The tile's timing model has no limit on its
  inputs, so no run before this one judged slew at the tile pins.

1. Flow
=======

Global routing: no overflow, 469,159 um; after its repair setup +82.2 ps
and hold +15.0 ps on global-route parasitics; 22 weak drivers of long nets
given a BUFx12f, 6 groups of far loads given a buffer of their own (the
east reset tree's net among them), 25 capture pins given a BUFx2 and 41
more BUFx2 in three rounds until all stood at 45 ps or more; 536 long nets
routed on M5 to M7 in their own session, three of them the trunk's clock
nets (975 s). Detailed routing: markers 10,054, 1,048, 631, 20, 10, 10, 0
(2,441 s). The flow took 3,628 s in all; the bump check passed.

2. Sign-off
===========

``SIGNOFF PASS ddc_tile`` (251 s), with the figures of record
``tile_route_05``, and ``SIGNOFF OPEN ddc_top (not signed off): 28
passed; open: electrical`` (1,247 s). Excerpt::

    OPEN  electrical   7 of 13 items passed
          fail slew/func/SS: 328 pins over; worst u_tile_7/cfg_gain[9] 0.5517 ns (at most 0.32),
               u_tile_3/cfg_gain[9] 0.5512 ns (at most 0.32)
          fail slew/func/TT: 294 pins over; fail slew/func/FF: 281 pins over (shift alike)
    PASS  slack        36 of 36 items passed
    PASS  clocks, crossings, routing, lvs, drc (150 of 748 windows drawn), ir, power, equiv,
          bench, gatesim, coverage, mutants, rtl, levels, goals, ...
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: synth_cells=31309 die_area_um2=72953 core_area_um2=71508 cell_area_um2=5738.3
             wire_length_um=4.1958e+05 power_mw=128.76 setup_slack_ns=0.043461
             hold_slack_ns=0.000717 timed_endpoints=35939

Slack by corner (ps), both modes alike in hold:

=======  ==========  ==========  ===========  ==========
Corner   setup func  hold func   setup shift  hold shift
=======  ==========  ==========  ===========  ==========
SS       +43.5       +18.0       +830.4       +18.0
TT       +207.7      +11.7       +882.1       +11.7
FF       +270.6      +0.7        +912.9       +0.7
=======  ==========  ==========  ===========  ==========

Setup and hold pass in both modes at every corner. Hold at FF is thin:
+0.7 ps from ``scan_in[21]`` to ``u_tile_5/scan_in[1]`` (+6.1 ps in
``signoff_06``, at a crossing). Other figures: static drop 10.4 mV
(1.48%) on VDD and 10.3 mV (1.47%) on VSS, clock slew 56.4 ps at TT, port
skew 29.2 ps at SS, power 128.76 mW, 39,531 placed cells, 419,576 um of
wire, no router violation.

2.1 Slew at SS
--------------

Of the 328 pins over 320 ps at SS, 314 are tile inputs, which this run is
the first to judge. The tile inputs that miss:

=====================  ======  ==============  =========================
Tile inputs            Pins    Worst at SS ps  Worst pin
=====================  ======  ==============  =========================
``coef_data``          168     518.6           ``u_tile_7/coef_data[20]``
``cfg_gain``           62      551.7           ``u_tile_7/cfg_gain[9]``
``cfg_flare``          56      502.2           ``u_tile_3/cfg_flare[3]``
``col_data``           22      512.0           ``u_tile_6/col_data[3]``
``coef_bank``          4       361.7           ``u_tile_3/coef_bank``
``col_swath_start``    2       323.5           ``u_tile_7/col_swath_start``
=====================  ======  ==============  =========================

By tile: 19 in ``u_tile_1``, 57 in ``u_tile_2``, 73 in ``u_tile_3``, 20 in
``u_tile_5``, 64 in ``u_tile_6`` and 81 in ``u_tile_7``; none in tiles 0
and 4, the column beside the west strip.

A broadcast bit runs from one BUFx16f at the west strip's facing edge to
the pins of all eight tiles in the channel, and a column's data from the
west strip to the far columns, over 220 to 320 um beside other buses.
Nothing may stand over the tiles or in the channels, so no repair reaches
them; the fix is in the plan (``doc/design_review.rst``, C11). Read with
the same views, the database of ``signoff_06`` has 297 tile inputs over
(worst 593.4 ps at ``u_tile_6/col_data[1]``).

The other 14:

==================================================  ========  =====================================
Pin                                                 ps        Net
==================================================  ========  =====================================
``u_cross_east_queue_data/out[40]/D``, ``[34]``,    444.3,    crossings, 256 to 276 um of M6 over
``[36]``, ``[17]``; ``active_threshold/out[25]``,   411.0,    the tiles, 0.18 to 0.24 fF/um of
``active_height/out[0]``                            342.7,    span against 0.13 for the 154
                                                    321.4,    crossings on average
                                                    412.2,
                                                    335.4
``u_feeder/_0576_/Y``, ``_0577_``, ``_0730_``       394.5,    tile inputs ``col_data[233]``,
                                                    374.1,    ``[232]``, ``[79]``: INVx1 driving
                                                    353.1     97 to 111 um
``far_loads_511486/A``,                              346.1,    the far buffers of a tile bus net
``u_output_reset_sync/far_loads_011481/A``          342.1     and a reset net, 250 um of M6
``u_prediction_rows/first_data[58]/D``              338.2     a tile output's capture register
``u_lane_5/stage00_captured[3]/D``                  326.4     ``captured[53]``: INVx1 in the east
                                                              strip, 92 um
``output5826/A``                                    325.1     port buffer of ``scan_out[5]``,
                                                              228 um from ``u_tile_1``'s output
==================================================  ========  =====================================

The east reset tree's six pins of ``signoff_06`` are gone (the far buffer
of ``d8a9bb9``). Against ``signoff_06``'s 15 pins the same classes stand,
with three crossings more (six against three) and a tile output and a scan output new.

Two estimates on ``signoff_06``'s sign-off parasitics at SS, in a timing
session as sign-off's (own probes, not routes): with the coupling
capacitance of the long nets of 200 um or more taken at 40%, about what
twice the spacing on M6 would give, 34 pins are over instead of 312 (the
tile inputs counted); with INVx3 in place of the three INVx1 of
``u_feeder``, their tile inputs read 157 to 167 ps and keep 58 to 65 ps
of hold at FF (86 to 93 ps with INVx1).

3. Own checks
=============

``scripts/signoff.sh`` ended with 10 of its 11 steps passed: the flow,
the bump check, both sign-off steps (the top's ``SIGNOFF OPEN``, exit 0),
the floorplan check, the Vt share (top 0.4% SLVT of 39,531 cells), the
stage balance (103.3 ps), the scan flush of all 36 chains (longest 2,244,
4,552 pattern bits, 824 s for the top), the four-state reset check (64 s)
and the clock report (119 s). Flat timing failed at FF only::

    mode   corner   setup WNS ps setup TNS ps  hold WNS ps  hold TNS ps  result
    func   slow             43.5          0.0         15.1          0.0  PASS
    func   typical         205.9          0.0          4.2          0.0  PASS
    func   fast            261.2          0.0         -7.5        -50.3  FAIL
    shift  slow            830.4          0.0         15.1          0.0  PASS
    shift  typical         882.1          0.0          4.2          0.0  PASS
    shift  fast            912.9          0.0         -7.5        -50.3  FAIL

The 24 endpoints that miss are scan inputs (SI) inside the tiles, 11 in
``u_tile_1``, 10 in ``u_tile_5`` and one each in tiles 0, 2 and 6 (worst
``u_tile_1/stage03_valid``), as in ``signoff_06``; tiles 1 and 5 have
the slowest clock pins (219.7 and 217.4 ps at SS, on sign-off's
parasitics in a timing session as sign-off's; the eight read 69.5 to
219.7 ps, arrivals 239.1 to 282.1 ps).

The clock report of the routed top (``build/ddc_top/reports/clock_tree.txt``,
on the flow's extraction):

=======  ==========  =========  =========  =========  =========
Corner   clock       sinks      min ps     mean ps    max ps
=======  ==========  =========  =========  =========  =========
SS       clk         registers  227.7      466.9      500.3
SS       clk         tiles      227.7      244.8      268.7
SS       clk         SRAMs      390.3      410.2      427.2
TT       clk         registers  184.4      358.1      376.0
FF       clk         registers  158.6      296.6      313.6
SS       pclk        registers  130.4      132.8      135.2
=======  ==========  =========  =========  =========  =========

After the run, ``make views`` was run again in the clone at ``5e5a7c7``
(every stage up to date), since the flow step had written the hand-off
Liberty views with the ``make`` of ``2aad027``, before they carried the
input limits: the views now have 320 ps on 149 tile and 246 top inputs.

3.1 Hand-off reports
--------------------

``runs/signoff_07_stage_slack.txt`` (``make stage-slack``, the stage
balance step of this run: spread 103.3 ps over stages 02 to 13, limit
120 ps) and ``runs/signoff_07_cloned_registers.txt`` (``make
cloned-registers`` on this run's routed tile: ``stage01_bank`` and 17
clones, 548 loads) are copies of the reports, each with a header naming
its generator and this run.

3.2 Liberty against flat timing
-------------------------------

``make lib-vs-flat`` on this run's routed top and views: the views read
7 to 35 ps easier than flat timing at every corner, about the
specification's 5% derate, which the views do not hold. The table is in
the integration notes, section 11.3.

.. image:: signoff_07.png
   :width: 400px

The picture is the routed top of this run (``scripts/layout_picture.py``
on its final database).
