=======================================================================
Trials top_trials_06: spacing and inverter size against the slew misses
=======================================================================

Trials on the databases of runs ``signoff_06`` and ``signoff_07``, beside
and after the release run, in builds of their own. None of them is a
release run.

1. Estimates on sign-off's parasitics
=====================================

Timing sessions built as sign-off's (its libraries, the run's final
database, its SS or FF SPEF and the top's SDC, in func mode), on the
database of ``signoff_06``:

- Tile inputs. With the tile's views carrying 320 ps on every input but
  the clock (``scripts/tile_limits.py``), 312 pins are over the limit at
  SS, 297 of them tile inputs (1,152 in all), worst 593.4 ps at
  ``u_tile_6/col_data[1]``. This led to the views with limits of commit
  ``4698709``.
- Spacing. With the coupling capacitance in the SPEF sections of the long
  nets scaled to 40%, about what twice the spacing on M6 gives, 34 pins
  are over instead of 312, both for the 533 long nets of 150 um or more
  and for the 425 of 200 um or more; the worst are the INVx1 tile inputs
  of ``u_feeder`` (398 to 407 ps) and coefficient and gain inputs of tiles
  2, 3 and 7 (361 to 381 ps).
- Inverter size. With the three INVx1 of ``u_feeder`` that drive
  ``col_data[232]``, ``[233]`` and ``[79]`` replaced, their tile inputs
  read at SS, and hold at FF at those inputs:

  =======  ==================  =============
  Cell     Slew at SS ps       Hold at FF ps
  =======  ==================  =============
  INVx1    362.6 to 407.4      86.3 to 93.3
  INVx2    204.4 to 223.3      63.7 to 70.4
  INVx3    157.0 to 166.9      58.0 to 64.9
  INVx4    136.0 to 142.5      55.6 to 62.5
  =======  ==================  =============

  Of the 42 INVx1 that drive 70 um or more in that database, 12 read over
  250 ps.

2. Twice the spacing on M6 in detailed routing (stopped)
========================================================

The global-route database of ``signoff_07`` with the rule of
``FLOW_LONG_SPACING=1`` put on its 425 long nets of 200 um or more
(``space_long_nets``), then detailed-routed at 7 threads:

==================  ===================  ===================
Pass                ``signoff_07``       with the rule
==================  ===================  ===================
first, markers      10,054               22,248
first, time         13.4 min (8 thr.)    86.4 min (7 thr.)
first, CPU time     1 h 41 min           9 h 55 min
second, time        15.5 min             20% in 24 min
==================  ===================  ===================

At that rate the route would have taken several more hours, and it was
stopped in its second pass. The rule stays an option, off.

3. INVx3 for INVx1 on nets of 70 um or more, at global routing
==============================================================

The top's global routing stage of commit ``5e5a7c7`` with
``upsize_weak_inverters`` (``flow/ddc_top/long_nets.tcl``) added before
the last hold round, on the tree database of ``signoff_07``, 8 threads:

================================  ==============  ==============
Figure                            ``signoff_07``  with INVx3
================================  ==============  ==============
INVx1 made INVx3                  0               42
setup after repair, ps            +82.2           +82.2
hold after repair, ps             +15.0           +15.0
capture pins' extra BUFx2         41              42
estimate's slew misses            84              81
long nets routed on M5 to M7      536             537
stage time                        975 s           871 s
================================  ==============  ==============

That global-route database was then detailed-routed at 7 threads (markers
9,755, 1,106, 691, 10, 0) and judged by sign-off with ``--only
slack,electrical``:

=======================================  ==============  ==============
Figure                                   ``signoff_07``  with INVx3
=======================================  ==============  ==============
setup at SS, ps                          +43.5           +46.8
hold at FF, ps                           +0.7            +4.0
slew, pins over at SS                    328             311
of them tile inputs                      314             306
others                                   14              5
=======================================  ==============  ==============

The three INVx1 tile inputs of ``u_feeder``, ``captured[53]``, the tile
output's capture register and the port buffer of ``scan_out[5]`` are no
longer over; the five left are three crossings (320.8 to 352.6 ps) and
the two far buffers (322.8 and 373.8 ps). The change is kept in the flow
from the commit after the release; no run from a clean checkout has used
it yet.

4. Far tile loads behind a buffer at the far strip (not kept)
=============================================================

A trial of ``split_far_tile_loads``: each long net from a strip that has
tile loads in the far half of the tile array got a BUFx12f at the far
strip's facing edge, level with its driver, for those loads, and, where
the net had nearer loads too, a second BUFx12f beside its driver for the
far loads alone, so that the net crossed the die with two pins. On the
tree database of ``signoff_07``, with the INVx3 change of section 3, the
global routing stage gave 262 nets such buffers (485 in all); after its
closed hold round, setup read -51.9 ps and hold +1.0 ps on global-route
parasitics (the new two-pin nets still on their M2 routes there), with no
overflow and 562 long nets on M5 to M7. Detailed routing at 8 threads:
markers 11,661, 1,245, 872, 19, 2, 2, 0. Sign-off with ``--only
slack,electrical``:

=======================================  ===============  ==============
Figure                                   section 3 trial  this trial
=======================================  ===============  ==============
setup at SS, ps                          +46.8            +10.5
hold at FF, ps                           +4.0             -11.3
slew, pins over at SS                    311              145
of them tile inputs                      306              4
far buffers' inputs                      none             131
others                                   5                10
=======================================  ===============  ==============

The tile inputs are relieved, but half of the new two-pin nets read over
320 ps at their far buffer, up to 563.1 ps: the worst ran 254 um of M6 at
y = 1.6 um, in the band between the die's south edge and the lower tile
row, beside the other nets that the long nets' router put there, and
seven crossings of ``u_cross_east_active_height`` went over too. Hold at
FF failed at five tile scan inputs fed from ``scan_in`` ports (worst
``scan_in[10]`` to ``u_tile_2/scan_in[2]``). The change was not kept.
