====================================================================
Trials top_trials_08: feedthrough buffers, scan order, bus repeaters
====================================================================

Trials of commits ``eaf59fc`` to ``707e186`` in builds of their own, none of
them a release run. Figures come from the flow's logs, from the project's
floorplan check on the stage databases, and from ``signoff run
signoff/ddc_tile.toml`` on the routed trial tile, whose GDS was not made
again, so that its drc and lvs checks compared the old GDS and failed.

1. Feedthrough buffers of their own (tile, routed)
==================================================

The tile of commit ``eaf59fc`` (each feedthrough a BUFx2 at the input pin
and a BUFx4f at its pin, 15 fF of load), 8 threads, from its floorplan.
The placed tile filled 56.5% of its free core against 57.0% at run
``signoff_08``, and the tree stage 60.1% against 60.6%. On that stage's
clone database, before hold repair, the scan links read as follows at FF
(slack against 0, the repair works to 10 ps)::

    links inside one leaf net of the tree      855, of them within 10 ps     2
    links between two leaf nets              1,731, of them within 10 ps 1,100

and hold repair inserted 1,500 buffers (109.4 um2). Allowing the
platform's HB1xp67 to HB4xp67 (RVT) to hold repair in a copy of the stage
gave 1,227 buffers of 125.2 um2, more area, so it was not kept.

2. Scan chains in leaf order (tile, routed)
===========================================

Trial 1 with the chains stitched again after the tree (commit
``d89bbae``), 8 threads, from the tree stage: 2,590 scan registers in 220
leaves, four chains of 648, 648, 648 and 646.

==========================================  ==============  ==============
Tile                                        ``signoff_08``  this trial
==========================================  ==============  ==============
hold buffers after the tree stage           n/a             361
hold buffers routed (um2)                   1,567 (114.2)   362 (26.4)
utilization, tree stage                     60.6%           58.4%
utilization, routed (project's check)       60.8%           58.7%
detailed routing                            0 violations    0 (630 s)
feedthrough at SS (extracted, three read)   171 to 189 ps   97 to 111 ps
load at a shared input (three read)         1.2 to 1.3 fF   1.8 to 2.3 fF
==========================================  ==============  ==============

The feedthrough figures run from the input's external delay to the
feedthrough pin, with the SDC's driver on the input, for ``coef_data[0]``,
``col_valid`` and ``cfg_gain[3]``; the message of commit ``eaf59fc`` gave
92 to 106 ps for them, which left out the input's own wire and driver
delay.

Sign-off of this tile, every check but drc and lvs (stale GDS) and record
(figures changed from ``runs/signoff.csv``)::

    PASS  electrical   13 of 13 items passed
    PASS  slack        30 of 30 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      18 of 18 items passed
    FAIL  sdc          18 of 20 items passed
          fail load/func: cfg_flare_thru[0], ... and 91 more: 15 fF (above 0 and at least 60)
    figures: cell_area_um2=2925.1 power_mw=6.3056 setup_slack_ns=0.24489 hold_slack_ns=0.005303

The sdc check held every output to the 60 fF of the configuration; commit
``aed84a2`` gives the feedthroughs 15 fF there and keeps 60 fF for the
prediction and scan outputs, and ``--only sdc`` then passed 20 of 20.

3. Repeaters for the long tile buses (top, global routing)
==========================================================

The top of commit ``707e186``'s placement script (repeaters at the strips'
edges for tile buses over 210 um) on the tile views of run ``signoff_08``,
4 threads, from its placement, with the scan-input hold margin and clone
script of ``f1ad8dd`` so that the earlier stages kept their keys::

    Tile buses over 210 um given a repeater at the west strip's edge, south of the channel: 50
    Tile buses over 210 um given a repeater at the west strip's edge, north of the channel: 62
    Tile buses over 210 um given a repeater at the east strip's edge, south of the channel: 14
    Tile buses over 210 um given a repeater at the east strip's edge, north of the channel: 12

============================================  ==============  ==============
Top                                           ``signoff_08``  this trial
============================================  ==============  ==============
setup after placement                         +193.0 ps       +193.3 ps
setup, end of global routing                  +43.2 ps        +53.0 ps
hold, end of global routing                   -8.4 ps         -6.0 ps
slew misses on the stage's estimate           111             119
of them in u_prediction_rows                  19              4
============================================  ==============  ==============

The estimate at this stage reads the long nets on their M2 routes, before
they are lifted to M5 to M7, so its slew misses (crossings at 0.7 to 1.2 ns)
do not judge the routed nets; no column-data pin is among them in either
run. Setup at the crossing ``u_cross_east_active_threshold``, which broke
when the drivers themselves moved to the channel (record
``top_trials_07``), was not the worst path. The trial was not routed; the
run that follows uses all four commits.

4. ``make signoff`` at ``aed84a2`` (stopped at detailed routing)
================================================================

``make signoff`` in a clean clone at commit ``aed84a2``, 8 threads (its
synthesis made first by ``make synth`` in the same clone, at 3 threads).
The tile came out as in trial 2 (58.7%, 0 violations). The top added 139
repeaters (50, 63, 14 and 12) and read +234.1 ps of setup after placement,
but its global routing stage ended at -489.9 ps of setup (TNS -2,986 ps)::

    after global routing                   setup -154.9 ps   hold  -49.9 ps
    after repair_design                    setup -427.2 ps   hold -262.1 ps
    after three setup and hold rounds      setup -172.7 ps   hold  +15.0 ps
    after the long nets' strong buffers    setup -489.9 ps   hold  +9.0 ps

Trial 3 had read -247.0 and -287.6 ps at the first two points. The
worst path at the end was the queue crossing ``u_cross_east_queue_data``
bit 41, its data strung with six ``wire`` and ``rebuffer`` cells in the
west strip before a 646 ps edge into the east strip's far-load buffer.
The run was stopped at the start of detailed routing. Its repair_design
had put 26 buffers on 13 nets, against 2 on 2 in trial 3, and commit
``eba4335`` took out the 10% slew margin of ``707e186`` as the suspected
cause. That was wrong (section 5).

5. ``make signoff`` at ``eba4335`` (stopped at global routing)
==============================================================

The same run without the slew margin, in a clean clone, 8 threads: its
repair_design put 10 buffers on 6 nets, and setup after it read
-439.5 ps (hold -220.1 ps), then -461.0 and -588.4 ps after the first
two setup rounds, when the run was stopped. On that run's tree database
the worst hold and setup paths were both at
``u_cross_east_queue_data/launch[41]``, the launch register of a
west-to-east crossing, which stood in the east strip (278.5, 93.2 um),
clocked from an east leaf 300 ps after its data's launch at FF.

It had stood in the west strip at global placement (30.5, 93.2 um). The
stitch stage put it after ``u_cross_west_queue_read/out`` in the west
strip's chain, and the strip settle, which homes a cell driven by a
crossing's capture register to that register's destination strip, read
its scan input as well and moved it to the east strip's edge. Commit
``bbf6689`` makes the settle read functional inputs only; the stitch stage
on the global placement of this run then left all 153 launch registers of
the east crossings in the west strip and their 153 capture registers in
the east. With the cause found, the slew margin is back in the same
commit.

6. ECO stage on the routed top of run ``signoff_08``
====================================================

The ECO stage (``flow/common/eco.tcl``, flow mode, slow and fast corners)
on a copy of run ``signoff_08``'s routed top, 4 and 6 threads, with the
top SDC of that run. On its own extraction it found no setup or hold miss
and 12 slew misses (worst -113.5 ps), and its repair changed 6 cells and
10 nets::

    ECO: before: worst setup 38.3 ps, worst hold 8.0 ps
    ECO:   slew         12, worst -113.5 ps
    ECO: edits: 6 cells new, resized or moved, 10 nets to route

- With every other routed net held as special wiring (the stage as
  committed), the router routed the 10 nets to 0 violations in 2 min 43 s
  and then stopped inside ``detailed_route`` with ``double free or
  corruption`` (signal 6), before the held wiring was given back; the
  process then hung and was ended. The same result twice.
- With no net held (the router given the whole routed database, the
  edited nets' wires destroyed), the router kept the old wires and routed
  every net again from its guides (track assignment of 178,276 vertical
  wires): 1,306,067 violations at the end of its first pass, after which
  it stopped on unvisited pins (``checkConnectivity break``, signal 11).

Neither gives an ECO database; the stage stays off in ``make signoff``
(pending ``top_route``). What was not tried: destroying every wire and
routing the whole die from the kept guides, which is a full detailed
route (39 min at 4 threads in run ``signoff_08``).
