=====================================================================
Top trials 05: long-net rules, a local reroute, and a wider setup margin
=====================================================================

Trials on the top of run ``signoff_02`` (its global-route and routed
databases), each with the scripts named. None of the first three was kept.

1. Slew of the long nets, measured
==================================

On the routed top of ``signoff_02`` (``final.odb`` with ``final.spef``,
slow corner), 145 of the 515 long nets have a load pin over 320 ps; the
nets start at 203.5 um of pin span, and every net of 200 um or more was
listed. Per-layer lengths from the DEF and R and C from the SPEF:

==========================  ==============  ==========  ========  ========
Net                         M6 + M7 (um)    R (ohm)     C (fF)    Slew ps
==========================  ==============  ==========  ========  ========
``u_db_input/net8609``      256 + 31        3,621       71.8      538
``net4457``                 259 + 132       5,150       73.1      597
``active_height[0]``        289 + 37        4,719       60.4      503
``net4344``                 225 + 18        3,057       61.7      410
``active_edge[8]``          262 + 47        4,250       33.8      235
==========================  ==============  ==========  ========  ========

The resistance is 12.6 ohm/um on every net; the capacitance runs from
0.11 fF/um (a net with free tracks beside it) to 0.25 fF/um (nets in a
bundle), which decides which nets fail. A placement estimate with
``set_wire_rc -signal -resistance 0.0126 -capacitance 0.25`` did not
predict them: 54 of the 145 read under 300 ps there.

2. Wider and spaced rules on the long nets
==========================================

The long nets' routing session (``long_nets.tcl`` run alone on the global-
route database of ``signoff_02``, 2 s a try) with rules given first:

=====================================================  ====================
Rules                                                  Result
=====================================================  ====================
0.16 um width from 300 um, 3x spacing from 200 um      GRT-0228, usage 806
3x spacing (0.096 um) from 200 um                      GRT-0228, usage 806
0.16 um from 330 um, 2x spacing (0.064 um) from 200    GRT-0228, usage 806
0.16 um from 300 um, 2x spacing from 220 um            GRT-0228, usage 807
=====================================================  ====================

The edge is the same each time, (69, 209) in global-route cells, at about
(39.6, 119.4) um: the west strip's mouth to the channel between the tile
rows, where the buses leave the strip.

With the session routing at the minimum width and the rules given after it
(64 nets of 300 um or more at 0.16 um width, 352 of 200 to 300 um at
0.096 um spacing), the whole flow from global routing (setup margin 80 ps)
ran in a copy (14 threads): global routing ended at +63.0 ps setup and
+5.1 ps hold. The detailed router's first pass reached 30% after 12 minutes
with 14,169 markers, where ``signoff_02`` had 2,600 after 2.5 minutes; it
was stopped there. Not kept.

3. A local reroute of the last two violations
=============================================

A stage after detailed routing (not kept) took the router's last report,
destroyed the wires of the nets named there and of every net on a cell
within 1.5 um (77 cells, 235 nets), and ran the router again (4 threads).
Padding those cells by a site and legalising them with every other cell
locked moved none of them. The router's first pass redid the whole die:
2,847 markers after it (25 minutes), 2,411 at 40% of the second pass;
stopped. With an incremental global route around the edit the first pass
gave the same counts at every step it reached. A probe on the clean routed
top of ``top_route_09`` showed the same: 18 nets' wires removed gave 302
markers after the first pass and 259 and 109 after the next two, and the
router then stopped with DRT-1231 (no access point) on an untouched pin,
``u_lane_1/stage04_context[1]``.

4. Setup margin of 80 ps at global routing
==========================================

The global-route stage's setup repair margin raised from 40 to 80 ps (commit
``89212da``), run with ``make route views`` in a copy of ``signoff_02``'s
clone and build, from its tree (14 threads). The copy's keys for the
stages up to the tree were written by a variant of ``stage.sh`` in the copy
alone, without running those stages, since their inputs were those of
``signoff_02``'s clone and only the keys' project folder differed (the
cause that commit ``6fa1fba`` removes). Global routing ended at
+63.0 ps setup and +5.1 ps hold on global-route parasitics, against
+37.8 ps and +8.0 ps with 40 ps. Detailed routing (1 h 35 min) reached no
violation::

    pass:        0      1     2     3    4    8    12   14  16  18  21
    violations:  12146  3376  2987  944  578  221  105  53  30  2   0

The flow's final report gives setup -6.5 ps (TNS -12.5 ps) at SS and hold
+1.5 ps at FF. The top's full sign-off run on this database (its tile's
run copied from ``signoff_02``, since the tile is the same)::

    SIGNOFF FAIL ddc_top (not signed off): 26 passed; failed: slack, electrical, record;
      not applicable: lock, frozen, antenna, rebuilt, faults
    figures: bench_pixels_per_cycle=7.31 bench_cycles=20644 synth_cells=30332 die_area_um2=77734
      core_area_um2=76257 cell_area_um2=5319 wire_length_um=4.3495e+05 power_mw=127.87 period_ns=1
      setup_slack_ns=-0.006455 hold_slack_ns=0.001466 timed_endpoints=34128 exceptions=11
      excepted_endpoints=6345 max_delays_ns=1

- slack: setup -6.5 ps at SS in func mode, 3 of 13,844 endpoints, -12.5 ps
  in all, ``u_lane_5/stage03_context[1]`` to ``stage04_product_high[17]``,
  ``[19]`` and ``[18]``;
- electrical: 105 pins over the slew limit at SS, worst 606.5 ps at
  ``place4456/A``, the same long nets as in ``signoff_02``;
- routing, LVS: pass (no short);
- DRC passes (the deck on 161 of the die's 805 windows), as do levels,
  clocks (port skew 35.1 ps at SS, clock slew 53.9 ps at TT), hold
  (+1.5 ps at FF, +2.9 ps at SS), IR drop (1.30% and 1.27%), bench,
  coverage, mutants, gatesim, equivalence and crossings;
- record: compared with ``runs/signoff.csv`` as the copy had it before
  ``signoff_02`` was recorded; ``signoff --record`` on this database (slack,
  placement, routing) then renewed the top's figures in the file.

Kept: the margin of 80 ps.

.. image:: top_trials_05.png
   :width: 400px

The picture is the routed top of this trial.
