======================================================================
Run signoff_06: tile clock pins, the strips' skew and crossing hold
======================================================================

``make signoff`` (``scripts/signoff.sh``, 8 threads on 8 cores) in a clean
clone at commit ``86c132d``. The tile's build and the top's stages up to
its clock tree were copied from a build of the same inputs (run
``signoff_05``'s, whose tree stage was rerun at commit ``d253165``), since
stages are keyed by the content of their inputs; the top's global routing
and every later stage ran here. Before the top's sign-off step, the clone
was pulled to commit ``e59468a``, which changes ``signoff/pending`` only
(the row ``ddc_top:slack`` removed, as the routed trial below passed
setup and hold).

The changes against run ``signoff_05`` (commit ``d253165``):

- The tiles go to the two tile clock drivers by their centre, four each,
  not by their origin (six and two), and every net from a driver to the
  tile clock pins, traced through any buffer, is routed with the long nets
  on M5 to M7. In ``signoff_05`` repair's BUFx24 fed six tile clock pins
  over 161 um of M2 (427 ps of transition at ``u_tile_2/clk`` at SS).
- The clock balance counts the east branch's feed at M6's minimum-width
  resistance, as sign-off's extraction reads it whatever the wire's width
  (3,452 ohm for 248 um in ``signoff_05``, 11.9 ohm/um; the extraction
  rules list one width a layer). At a fifth of it, as before, the feed was
  put at 77 ps at SS against 120 ps read, and the east strip was clocked
  66 ps after the west strip at FF.
- Capture registers of untouchable nets within 45 ps of hold at global
  routing take a BUFx2 ahead of their pin, and more while they stay within
  45 ps, for the 21 to 29 ps that these paths lost from global routing to
  sign-off in runs ``signoff_04`` and ``signoff_05``.
- An input port in a strip gets a strong buffer beside it; the loads of a
  port over the tiles, per strip, and the far strip's loads of a long net
  with loads in both strips sit behind a BUFx12f of their own at that
  strip's facing edge.

1. Flow
=======

The tree stage (the same inputs as in this run) balanced the groups at SS
with the feed at 128.3 ps at the M6 rate (77.4 ps before): west strip
520.9 ps with six delay stages, east 517.4 ps with two, the tile halves
501.6 and 506.0 ps; setup +48.2 ps and hold +10.0 ps after its repair on
placement parasitics. Global routing: no overflow, 469,159 um; after its
repair setup +82.2 ps and hold +15.0 ps on global-route parasitics; 22 weak
drivers of long nets given a BUFx12f, 5 groups of far loads given a buffer
of their own (the reset net, ``test_mode`` in each strip, ``scan_enable``
and one tile bus), 25 capture pins given a BUFx2 and 41 more BUFx2 in two
rounds until all 25 stood at 45 ps or more; 536 long nets routed on M5 to
M7 in their own session (146,541 um, no overflow), three of them the
trunk's clock nets (the east feed and the two tile clock nets). Detailed
routing: markers 10,016, 1,007, 717, 13, 3, 3, 0 (2,441 s). The flow took
3,486 s in all.

The flow's bump check failed because the top's floorplan log was not
among the files copied (as in ``signoff_05``); with that log copied from
the run that made the floorplan stage of the same key, ``make check-bumps``
passed (``signoff/ddc_top.bumps.toml matches the die of 333.576 x 218.7
um``).

2. Sign-off
===========

``SIGNOFF PASS ddc_tile`` (242 s) and ``SIGNOFF FAIL ddc_top (not signed
off): 28 passed; failed: record; open: electrical`` (1,206 s). Excerpt::

    OPEN  electrical   7 of 13 items passed
          fail slew/func/SS: 15 pins over; worst u_cross_east_queue_data/out[34]$_DFF_P_/D
               0.4446 ns (at most 0.32), u_cross_east_queue_data/out[32]$_DFF_P_/D 0.4166 ns
          fail slew/func/TT, FF: 10 pins over (0.4347 and 0.4297 ns at the same pin)
    PASS  slack        36 of 36 items passed
    PASS  clocks, crossings, routing, lvs, drc, ir, power, equiv, bench, gatesim,
          coverage, mutants, rtl, levels, goals, ...
    FAIL  record       15 of 17 items passed
          fail hold_slack_ns: 0.006134, recorded as -0.013998 (within 0.02)
          fail setup_slack_ns: 0.049827, recorded as -0.071201 (within 0.02)

Slack by corner (ps), both modes alike in hold:

=======  ==========  ==========  ===========  ==========
Corner   setup func  hold func   setup shift  hold shift
=======  ==========  ==========  ===========  ==========
SS       +49.8       +18.1       +830.9       +18.1
TT       +207.8      +11.8       +881.0       +11.8
FF       +270.2      +6.1        +912.0       +6.1
=======  ==========  ==========  ===========  ==========

Setup and hold pass at every corner in both modes, for the first time at
the top: the hold misses of ``signoff_05`` (-14.0 ps at FF on crossings)
and its setup miss at ``u_tile_2``'s scan inputs (-71.2 ps) are gone.
Other figures: static drop 10.4 mV (1.48%), clock slew 56.0 ps at TT,
port skew 34.3 ps, power 128.76 mW, 39,528 placed cells, 419,020 um of
wire, no router violation.

The 15 pins over the slew limit at SS:

==================================================  ========  =====================================
Pin                                                 ps        Net
==================================================  ========  =====================================
``u_cross_east_queue_data/out[34]/D``               444.6     crossing, 252 um of M6
``u_cross_east_queue_data/out[32]/D``               416.6     crossing
``u_feeder/_0576_/Y``, ``_0577_/Y``                 398.3,    tile inputs ``col_data[233]``,
                                                    388.4     ``[232]``: INVx1 driving 107 to
                                                              111 um
``far_loads_4/A``                                   366.6     tile bus net ``net9399``, 255 um
``u_output_reset_sync/far_loads_0/A``               358.4     reset net, 256 um of M6
``u_feeder/_0730_/Y``                               350.7     tile input ``col_data[79]``, INVx1,
                                                              97 um
``load_slew5043/A``, four ``u_lane_reset`` and      338.7 to  the east reset tree's net
``u_east_reset`` registers' D                       342.4     ``net9398``: six loads in the east
                                                              strip, 253 um from a buffer in the
                                                              west strip
``u_lane_5/stage00_captured[3]/D``                  325.8     ``captured[53]``: INVx1 of
                                                              ``u_captured_queue`` driving 92 um
                                                              in the east strip
``u_cross_east_active_threshold/out[2]/D``          320.1     crossing
==================================================  ========  =====================================

The crossings and the far buffers stand at the end of about 250 um of M6
over the tiles, read at 11.9 ohm/um whatever the width, with most of their
capacitance to the two neighbouring nets (``signoff_05``'s worst had 59.6
of 67 fF to them). The reset tree's six far loads are given a far buffer
in the flow from commit ``d8a9bb9``, after this run (judged at global
routing only: setup +82.2 ps and hold +15.0 ps, as in this run); the INVx1
drivers are not yet fixed (a strong buffer on every untouchable net from
80 um took the hold after global routing's closed repair from +15.0 to
+7.1 ps in a trial, and was not kept).

2.1 Routed trial at commit ``d253165``
--------------------------------------

The global-route database of commit ``d253165``, with the spacing rule
below taken off its nets by a script (commit ``86c132d`` leaves the rule
off), was detailed-routed at 7 threads in a second build:
markers 10,016, 1,007, 717, 13, 3, 3, 0, the same as here. Its
sign-off with ``--only slack,electrical`` read the same slack (+49.8 ps
setup, +6.1 ps hold) and the same 15 pins, which is why the pending row
``ddc_top:slack`` was dropped before this run's sign-off step. On that
database, and on this run's alike (the same sign-off parasitics read in
a timing session of its own), the tiles' clock pins read 70 to 212 ps of
transition at SS
(``u_tile_1/clk`` and ``u_tile_5/clk`` at the far end of the west tile
net 208 and 212 ps), against 427 to 470 ps in runs ``signoff_04`` and
``signoff_05``, with arrivals from 236 to 280 ps.

2.2 Stopped: twice the spacing on M6 for the long nets
------------------------------------------------------

The first clean run at commit ``d253165`` gave the 425 long nets of 200 um
or more twice the spacing on M6 for detailed routing. Its first pass ran
about four times slower than without the rule (6:26 to 20% against
1:33, and 8,667 markers at 30% against 2,391) and was stopped 24 minutes
in, at 40%. Given to the long nets' own global routing session instead,
the rule stopped it with GRT-0228 at its start (usage 810 against the
router's 800), with spacing on M6 and M7 and on M6 alone, in trials on the
global-route database of ``signoff_05``. The rule is now an option
(``FLOW_LONG_SPACING=1``), off.

3. Own checks
=============

``scripts/signoff.sh`` ended with 8 of its 11 steps passed: the flow, the
tile's sign-off, the floorplan check, the Vt share (top 0.4% SLVT of
39,528 cells), the stage balance, the scan flush of all 36 chains (888 s),
the four-state reset check (55 s) and the clock report (129 s). The bump
check failed as said in section 1 and passed once the floorplan log was
copied; the top's sign-off failed as above (record, with electrical
open); and flat timing failed at FF only::

    mode   corner   setup WNS ps setup TNS ps  hold WNS ps  hold TNS ps  result
    func   slow             49.8          0.0         15.1          0.0  PASS
    func   typical         206.0          0.0          4.3          0.0  PASS
    func   fast            262.0          0.0         -7.5        -50.0  FAIL
    shift  slow            830.9          0.0         15.1          0.0  PASS
    shift  typical         881.0          0.0          4.3          0.0  PASS
    shift  fast            912.0          0.0         -7.5        -50.0  FAIL

against setup -96.0 ps at SS and hold -26.7 ps at FF in run
``signoff_05``. The 25 endpoints that miss are scan inputs (SI) inside
the tiles, 21 of them in tiles 1 and 5 (worst ``u_tile_5`` from
``stage02_sum[0][149]`` to ``stage03_valid``), the two tiles whose clock
pins see the slowest edges (208 and 212 ps at SS), at the far end of the
west tile clock net.

The clock report of the routed top (``build/ddc_top/reports/clock_tree.txt``,
on the flow's extraction):

=======  ==========  =========  =========  =========  =========
Corner   clock       sinks      min ps     mean ps    max ps
=======  ==========  =========  =========  =========  =========
SS       clk         registers  225.1      466.0      501.9
SS       clk         tiles      225.1      243.6      266.6
SS       clk         SRAMs      392.8      410.0      425.1
TT       clk         registers  186.6      356.9      373.2
FF       clk         registers  163.5      295.4      310.4
SS       pclk        registers  130.4      133.0      135.2
=======  ==========  =========  =========  =========  =========

3.1 Record run
--------------

A second sign-off run of the top with ``--record`` (``build/signoff_rec``,
4 cores), started after the tile's sign-off, wrote ``runs/signoff.csv``:
15 figures for the top, the tile's rows unchanged. That run reads
``SIGNOFF OPEN ddc_top (not signed off): 28 passed; open: electrical``:
with the record file in step, every check that fails is on the pending
list, and the only one is slew.

4. Routed trial after this run
==============================

A build copied from this run's took the top from its tree stage to the
end at commit ``5a2dc43`` (the far buffer of commit ``d8a9bb9``, and a
clock driver for each column of two tiles), with detailed routing at 14
threads: markers 10,086, 1,055, 654, 18, 3, 3, 0; global routing without
overflow, setup +72.0 ps and hold +14.5 ps after its repair. Sign-off with
``--only slack,electrical``:

- Slew: 11 pins over at SS (worst 468.4 ps, the crossing
  ``u_cross_east_queue_data/out[33]``), none on the east reset tree, whose
  six pins the far buffer of ``d8a9bb9`` removed; the rest are crossings,
  one far buffer and INVx1 drivers as in this run.
- Slack: setup +11.7 ps at SS (``rst_n`` to ``u_output_reset_sync``), and
  hold -11.8 ps at FF on two tile scan inputs fed from the top's
  ``scan_in`` ports (``scan_in[25]`` to ``u_tile_6/scan_in[1]``): the
  tiles' clocks came 20 to 30 ps later than in this run.
- Flat timing (``FLAT_CORNERS="fast slow"``, func): setup passes, hold at
  FF -5.2 ps (TNS -20.5 ps, 9 scan inputs inside tiles 1, 5 and 6) against
  -7.5 ps (25 endpoints) here.

The column drivers were reverted (the commit after ``5a2dc43``), as they
broke sign-off's hold at the top; the far buffer stays.

.. image:: signoff_06.png
   :width: 400px

The picture is the routed top of this run (``make pictures``' script on
its final database): the eight tiles, the SRAMs at the west and east edges
and the strips of top logic.
