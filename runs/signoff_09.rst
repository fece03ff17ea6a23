======================================================================
Run signoff_09: feedthrough buffers, scan order, bus repeaters
======================================================================

``make signoff`` (``scripts/signoff.sh``, 8 threads on cores 0 to 7) in a
clean clone at commit ``bbf6689``, from synthesis. It is not a release
run. The own checks ran beside sign-off, in the same clone, on cores 8
to 14 at 7 threads (``make check-floorplan check-vt stage-slack reset-x
clock-report scan-flush flat-timing``, logs under
``build/own_parallel``), so that they finished sooner; the
script began them again after sign-off; that second pass passed the
floorplan, Vt share and stage balance steps and was stopped in its scan
flush, so the figures below are those of the first. The script's summary
(``build/signoff_run/results.txt``) reads: flow, bumps and the tile's
sign-off PASS, the top's sign-off FAIL (1,381 s).

The changes against run ``signoff_08`` (commit ``f1ad8dd``), each tried
first in record ``top_trials_08``:

- A tile feedthrough is a BUFx2 at its input pin and a BUFx4f at its own
  pin, kept through repair, with 15 fF of load (``eaf59fc``, ``aed84a2``).
- The tile's scan chains are stitched again after its clock tree, leaf
  net by leaf net (``d89bbae``).
- Tile buses over 210 um get a second BUFx16f at the facing edge of the
  strip that they leave or enter; a port's strong buffer stands level
  with its loads; repair_design at the top's global routing works to 10%
  under the slew limit (``707e186``, ``bbf6689``).
- The strip settle no longer reads a scan input as a crossing's capture
  (``bbf6689``), which had moved a launch register across the die in the
  runs stopped at ``aed84a2`` and ``eba4335``.
- The top's scan inputs into the tile chains are repaired 15 ps further
  in the flow's mode (``baabc91``), and the clone stage keeps a scan
  output's port buffer (``e286e2d``).

1. Flow
=======

Flow 6,890 s in all. Tile: detailed routing 829 s, 4,363, 411, 170, 2, 0
markers. Top: placement added 139 bus repeaters (setup +234.1 ps after
placement); global routing 481,734 um without overflow, ending at setup
+75.6 ps and hold +13.0 ps on its own parasitics, 434 long nets on M5 to
M7; detailed routing 2,803 s, 10,759, 1,006, 585, 13, 7 markers, then 3
from the sixth pass to the 32nd: ``Rect Only`` on M4 at (36.6, 110.7) um,
on ``net5433``, the clock trunk's feed of the east branch, where it leaves
the repair buffer ``wire5437`` at the west strip's edge.

2. Sign-off
===========

``SIGNOFF PASS ddc_tile`` (308 s): setup +244.9 ps, hold +5.3 ps,
2,925.1 um2 of cells (3,031.7 in ``signoff_08``), 6.31 mW, 80,770 um of
wire.

``SIGNOFF FAIL ddc_top (not signed off): 25 passed; failed: routing, drc;
open: slack, electrical`` (1,375 s for its longest check).

Excerpt::

    OPEN  electrical   7 of 13 items passed
          fail slew/func/SS: 27 pins over; worst u_cross_east_active_height/out[9]$_DFF_P_/D
               0.4986 ns (at most 0.32), u_cross_east_active_height/out[0]$_DFF_P_/D 0.4564 ns
          fail slew/func/TT: 17 pins over; fail slew/func/FF: 12 pins over (shift alike)
    OPEN  slack        34 of 36 items passed
          fail hold/func/FF: -0.007898 ns (at least 0), u_cross_east_active_threshold/launch[9]$_DFF_P_/QN
               to u_cross_east_active_threshold/out[9]$_DFF_P_/D; 1 of 14518 endpoints miss (shift alike)
    FAIL  routing      5 of 6 items passed
          fail rules/Rect_Only/M4: 3 in build/signoff/ddc_top/routing/violations.txt: net5433 at
               36.636 110.688 um, net5433 at 36.636 110.700 um, net5433 at 36.636 110.712 um
    FAIL  drc          3 of 5 items passed
          fail rule/M4.AUX.3: 2 of 'M4 may not bend' at (36.65, 110.69) in ddc_top, (36.65, 110.71)
          fail rule/M4.W.3: 2 of 'M4 vertical width may not be an even integer multiple of its
               minimum width' at (36.65, 110.74) in ddc_top, (36.65, 110.66) in ddc_top
          note: the deck ran on 150 of the die's 748 windows; --seed draws others
    PASS  lvs, ir, clocks, crossings, power, equiv, bench, gatesim, coverage, mutants, rtl,
          macros, sdc, constrained, exceptions, placement, size, grid, structure, design, parasitics
    figures: synth_cells=31309 placed_cells=39298 cell_area_um2=5735.3 wire_length_um=408164
             power_mw=131.41 setup_slack_ns=0.020545 hold_slack_ns=-0.007898 ir_drop_pct=1.483

Slack by corner (ps), both modes alike in hold:

=======  ==========  ==========  ===========
Corner   setup func  hold func   setup shift
=======  ==========  ==========  ===========
SS       +20.5       +15.7       +831.2
TT       +209.6      +2.7        n/a
FF       +268.7      -7.9        n/a
=======  ==========  ==========  ===========

The worst setup path at SS ends at ``u_prediction_rows/early_position``,
as in ``signoff_08`` (+38.3 ps). The hold miss at FF is on one crossing
into the east strip, from its launch register to its capture register;
the scan-input class of ``signoff_08`` (-0.6 ps) passes. The routing and
deck markers are one spot: the wide M4 end of the clock trunk's east feed
where it leaves its repair buffer ``wire5437`` at the west strip's edge,
in the channel's mouth; detailed routing left them from its sixth pass
on. Other figures: static drop 10.4 mV (1.48%), clock slew 57.9 ps at TT
(43.9 in ``signoff_08``, limit 60), port skew 25.9 ps, power 131.41 mW,
throughput 7.31 pixels a cycle. The mutants check passes with the same
four survivors of the top's draw as before (``signoff/pending``).

2.1 Slew at SS
--------------

============================================  ==============  ==============
Pins over 320 ps at SS                        ``signoff_08``  ``signoff_09``
============================================  ==============  ==============
column data of the tiles                      33              12
tile settings, coefficients, scan, writes     0               4
inputs of the new bus repeaters               n/a             5
crossing capture registers                    1               2
others                                        10              4
all                                           44              27
============================================  ==============  ==============

The worst are two capture registers of the crossing
``u_cross_east_active_height`` (456.4 and 498.6 ps). The column data of
tiles 2, 3 and 7 still reach 326 to 383 ps, each at the end of about
210 um from its repeater at the west strip's edge, and five repeaters'
inputs read 324 to 335 ps at the end of the wire from their drivers.

3. Own checks
=============

Beside sign-off (``build/own_parallel``), 6 of 7 steps passed::

    PASS  floorplan (23 s)      tile 58.7% of the free core area (at most 60.0%); top 22.3%
    PASS  vt_share (3 s)        SLVT share tile 11.4%, top 0.5% (at most 28.0%)
    PASS  stage_balance (20 s)  spread of worst slack over stages 02 to 13: 49.6 ps (limit 120 ps)
    PASS  reset_x (93 s)        PASS  clock_tree (163 s)
    PASS  scan_flush (1037 s)   all 36 chains, the tile's in leaf order
    FAIL  flat_timing (752 s)

Flat timing of the top with its eight tiles (ps):

=======  ========  ===========  ==========
Mode     Corner    setup WNS    hold WNS
=======  ========  ===========  ==========
func     slow      +20.5        +8.2
func     typical   +205.4       +2.7
func     fast      +261.8       -7.9
shift    fast      +915.6       -7.9
=======  ========  ===========  ==========

It misses hold at FF by the same 7.9 ps on the same crossing as sign-off,
and inside tiles 5, 1, 2 and 6 by 1.2, 0.9, 0.3 and 0.0 ps at the scan
input of ``stage00_coef_word[1]`` (TNS -10.3 ps; +1.1 ps in
``signoff_08``). The tile alone holds +5.3 ps at FF, and inside the top a
tile reads some ps worse, as in ``signoff_07``. The item returns to
``signoff/pending`` as ``flat_timing``.

The tiles' clock pins, read by a probe of the flow's view (the routed top
with its own extraction at SS, not a sign-off item), see 72 to 158 ps of
transition, 149 to 158 ps at tiles 1 and 5 (72 to 144 ps on the top of
run ``signoff_08``).

Layout picture: ``signoff_09.png`` (routed top).
