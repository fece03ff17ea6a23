=========
Run Table
=========

Every run that decided something is listed below, with its record in this
folder. WNS and TNS are setup figures at the slow corner in func mode. Hold
is at the slow corner with ideal clocks for placed runs, and at the fast
corner from sign-off for routed runs. Area is the standard-cell area without
fill and taps.

==============  ========  ===========  ===========  ==========  ========  =======  ============
Run             Level     Stage        WNS ps       TNS ps      Hold ps   DRC      Area um2
==============  ========  ===========  ===========  ==========  ========  =======  ============
tile_place_01   ddc_tile  placement    +45.9        0           -7.4      n/a      3,255.7
tile_place_02   ddc_tile  placement    +112.3       0           -7.3      n/a      2,766.1
top_place_01    ddc_top   placement    -215.8       -5,680.6    -7.4      n/a      4,541.4
tile_place_03   ddc_tile  placement    +111.2       0           -8.8      n/a      2,764.3
top_place_02    ddc_top   placement    -130.8       -520.7      -6.8      n/a      4,726.4
function_01     both      bench        n/a          n/a         n/a       n/a      n/a
top_place_03    ddc_top   placement    +47.8        0           +12.1     n/a      n/a
tile_route_01   ddc_tile  sign-off     +169         0           +4.4      0        2,959.8
tile_route_02   ddc_tile  sign-off     +287         0           +6.0      0        2,982.5
top_route_01    ddc_top   global rt.   +14.5        0           +12.2     n/a      4,971.7
checks_01       both      own checks   n/a          n/a         n/a       n/a      n/a
top_trials_02   ddc_top   trials       n/a          n/a         n/a       n/a      n/a
top_route_02    ddc_top   global rt.   -478.1       -80,372.8   -79.0     n/a      n/a
top_route_03    ddc_top   clock tree   +28.5        0           +10.0     n/a      n/a
top_route_04    ddc_top   routed       -50.7        n/a         -29.3     0        5,221.4
top_route_05    ddc_top   routed       -54.3        n/a         -99.7     0        n/a
top_route_06    ddc_top   global rt.   +0.43        0           -64.0     188      n/a
top_route_07    ddc_top   routed       -293.3       n/a         -84.8     0        n/a
top_route_08    ddc_top   routed       -166.2       n/a         -59.2     0        n/a
tile_route_03   ddc_tile  sign-off     +263.4       0           +2.8      0        2,949.2
top_route_09    ddc_top   sign-off     -166.2       -3,056      -59.2     0        5,451.4
top_trials_03   ddc_top   trials       n/a          n/a         n/a       n/a      n/a
tile_trials_01  ddc_tile  sign-off *   +276.1       0           +5.8      n/a      n/a
signoff_01      ddc_tile  sign-off     +259.1       0           +6.0      0        2,953.4
top_trials_04   ddc_top   global rt.   +42.0        0           +8.1      n/a      n/a
signoff_02      ddc_tile  sign-off     +276.1       0           +5.8      0        2,964.9
signoff_02      ddc_top   sign-off     -31.0        -102        +1.9      4        5,316.1
top_trials_05   ddc_top   sign-off     -6.5         -12.5       +1.5      0        5,319.0
tile_route_04   ddc_tile  sign-off     +320.2       0           +4.2      0        2,976.7
top_route_10    ddc_top   clock tree   +26.0        0           +10.0     n/a      n/a
tile_route_05   ddc_tile  sign-off     +315.5       0           +3.8      0        2,966.7
top_route_11    ddc_top   global rt.   +53.7        0           +13.6     n/a      n/a
signoff_03      ddc_top   det. route   n/a          n/a         n/a       296      n/a
signoff_04      ddc_tile  sign-off     +315.5       0           +3.8      0        2,966.7
signoff_04      ddc_top   sign-off     +7.6         0           -13.1     0        5,853.5
signoff_05      ddc_top   sign-off     -71.2        -185.1      -14.0     0        5,848.2
signoff_06      ddc_tile  sign-off     +315.5       0           +3.8      0        2,966.7
signoff_06      ddc_top   sign-off     +49.8        0           +6.1      0        5,737.9
signoff_07      ddc_tile  sign-off     +315.5       0           +3.8      0        2,966.7
signoff_07      ddc_top   sign-off     +43.5        0           +0.7      0        5,738.3
top_trials_06   ddc_top   global rt.   +82.2        0           +15.0     n/a      n/a
top_trials_07   ddc_top   trials       n/a          n/a         n/a       n/a      n/a
signoff_08      ddc_tile  sign-off     +149.4       0           +2.4      0        3,031.7
signoff_08      ddc_top   sign-off     +38.3        0           -0.6      0        5,719.2
top_trials_08   both      trials       n/a          n/a         n/a       n/a      n/a
signoff_09      ddc_tile  sign-off     +244.9       0           +5.3      0        2,925.1
signoff_09      ddc_top   sign-off     +20.5        0           -7.9      3        5,735.3
top_trials_09   both      trials       n/a          n/a         n/a       n/a      n/a
signoff_10      ddc_tile  sign-off     +244.5       0           +9.2      0        2,928.6
signoff_10      ddc_top   sign-off     -40.1        -347.0      -168.6    0        5,720.7
signoff_11      ddc_tile  sign-off     +250.5       0           +4.2      0        2,930.4
signoff_11      ddc_top   sign-off     +35.3        0           -3.8      0        5,765.4
signoff_12      ddc_tile  sign-off     +250.5       0           +4.2      0        2,930.4
signoff_12      ddc_top   sign-off     +35.3        0           +4.2      0        5,769.4
==============  ========  ===========  ===========  ==========  ========  =======  ============

Global routing overflow was 0 in ``tile_route_01``, ``tile_route_02`` and
``top_route_01``. The WNS, TNS and hold of ``top_route_01`` are its placed
figures with the routed tile's views; its routed timing is in its record.
``tile_route_02`` is the run of ``SIGNOFF PASS ddc_tile``. The figures of
``top_route_02`` are those on global-route parasitics at the end of its
global routing stage; it was stopped after two passes of detailed routing.
Those of ``top_route_03`` are placement estimates at the end of its tree
stage; its global routing stage crashed in hold repair.
Those of ``top_route_04`` come from ``signoff`` on a copy of its
detailed-routed database without the ECO (setup at SS, hold at FF, func;
DRC is the sign-off check, which passed); the run is not a sign-off of the
project. Those of ``top_route_05`` are extracted parasitics of its
detailed-routed database in the flow, before its ECO, whose routing was
stopped when it did not converge. ``top_route_06`` gives global-route
figures; its detailed routing was stopped at 188 violations.
Those of ``top_route_07`` come from ``signoff --only`` on its
detailed-routed database without the ECO, in the clean clone of
``make signoff``, whose ECO was stopped, and so do those of
``top_route_08``.

``tile_route_03`` and ``top_route_09`` are full ``signoff`` runs, which
failed (clocks at the tile; ir, slack, clocks, electrical and levels at the
top). The top of ``top_route_09`` has no ECO. Its DRC figure is the sign-off
deck's, on the windows that it samples.

``make ci`` was run from a fresh clone with an empty ``HOME`` through
``.ci/run``, at commit ``8a9bbec``: 11 passed, 0 failed, in about 12 minutes
beside other jobs.
An earlier run, on the commit that added ``top_place_02``, took about 17
minutes.

``make ci`` ran again from a fresh clone with an empty ``HOME`` through
``.ci/run`` at commit ``68ae2da``: 11 passed, 0 failed.

``tile_trials_01`` is a trial of the tile from its clone stage with the
setup margin of commit ``756b995``; its figures come from ``signoff --only
clocks,slack,electrical,power,ir`` (marked with an asterisk), and DRC and
the other items were not run.

``top_trials_04`` gives the trial's figures on global-route parasitics at
the end of its global routing stage (flow mode); its detailed routing had
not finished when the record was written.

``signoff_01`` is ``make signoff`` from a clean clone (commit ``991b896``):
the tile's figures are its full sign-off run, which passed; the top was
stopped in detailed routing at 4 violations and has no row.

``signoff_02`` is ``make signoff`` from a clean clone that completed at
both levels; the top's DRC figure counts the two shorts in its routing and
LVS checks and the two M4.AUX.3 markers of its DRC check.

``top_trials_05`` gives its last trial, the 80 ps setup margin at global
routing on a copy of ``signoff_02``'s tree, with the top's full sign-off
run on its routed database.

``make ci`` ran from a fresh clone with an empty ``HOME`` through
``.ci/run`` at commit ``c507c6e``: 11 passed, 0 failed, beside other jobs.

``tile_route_04`` is the tile at its frozen outline (build D of its
record), with the figures of its sign-off run; the run failed on port skew
and on open supply pins of its port buffers, since fixed.
``top_route_10`` is the top at its frozen outline with the crossings; its
figures are those of its attempt 8 at the end of the tree, and its global
routing did not converge (overflow 2,686 in a probe), so it has no routed
figures.

``make ci`` ran from a fresh clone with an empty ``HOME`` through
``.ci/run`` at commit ``b0b2d09``: 14 passed, 0 failed, in about 11
minutes, and again at commit ``6635386``: 14 passed, 0 failed, in about 6
minutes on an otherwise idle machine.

``tile_route_05`` is the tile with its far clock registers regrouped,
with the figures of its sign-off run (``SIGNOFF PASS ddc_tile``, with the
record file written from it). ``top_route_11`` traces why the top at its
frozen outline did not route; its figures are those of the global-routing
stage of the clean run that followed, on global-route parasitics, before
its detailed routing. ``signoff_03`` is that clean run, stopped in the
top's detailed routing with 296 markers at the east mouth of the channel
between the tile rows; it has no sign-off figures.

``make ci`` ran from a fresh clone with an empty ``HOME`` through
``.ci/run`` at commit ``f0bcbf1``: 14 passed, 0 failed, in 427 s, beside
other jobs. It passed again at commit ``676c9f1``: 14 passed, 0
failed, in 407 s on an otherwise idle machine.

``signoff_04`` is ``make signoff`` from a clean clone at commit
``0b6df8c``: the first top at the frozen outline routed to the end (no
violation after seven iterations). The tile signs off; the top fails on
hold, slew, static IR drop at the SRAMs and the record file, and passes
DRC, LVS and setup. The sign-off ECO attempts on its database are in its
record.

``signoff_05`` is ``make signoff`` in a clean clone at commit ``2119044``
(the SRAMs' M7 straps), pulled to ``5861ede`` before the top's global
routing, with the tile and the top's first stages taken from
``signoff_04`` by content key. Its top's figures are those of its sign-off
run with ``--record``: IR drop passes, hold and slew fail.

``signoff_06`` is ``make signoff`` in a clean clone at commit ``86c132d``
(the tiles' clock nets, the strips' clock balance, the crossings' hold
margin and buffers for far loads), pulled to ``e59468a`` (the pending list)
before the top's sign-off step, with the stages up to the top's clock tree
taken from a build of the same inputs by content key. Setup and hold pass
at the top in both modes at every corner; slew stays open. A first clean
run at commit ``d253165``, with twice the spacing on M6 for the long nets,
was stopped in detailed routing; both are in its record, with a routed
trial of the same global-route database. The top's figures in
``runs/signoff.csv`` are those of a second sign-off run of its database
with ``--record``.

``signoff_07`` is ``make signoff`` in a clean clone at commit ``2aad027``
(the far buffer of the east reset tree; both sign-off runs write the record
file), pulled to ``4698709`` before the top's sign-off (the top's sign-off
reads the tile's views with a transition limit on every input) and to
``5e5a7c7`` before the own checks, with the stages up to the top's clock
tree taken from ``signoff_06``'s build by content key. Release 1.0 rests
on it. Setup and hold pass at the top in both modes at every corner; slew
misses at 328 pins at SS, 314 of them tile inputs, judged for the first
time. ``runs/signoff.csv`` holds its figures.

``top_trials_06`` holds estimates on ``signoff_06``'s sign-off parasitics
(tile inputs with limits, spacing, inverter size), a detailed routing
trial with twice the spacing on M6 for the long nets, stopped in its
second pass, the top's global routing with the INVx1 drivers of 70 um
or more made INVx3, whose figures the table gives (global-route
parasitics after repair), its routed trial (311 slew pins at SS against
328), and a routed trial of buffers at the far strip for the far tiles'
loads (145 slew pins, but hold -11.3 ps at FF; not kept).

``make ci`` ran from a fresh clone with an empty ``HOME`` through
``.ci/run`` at commit ``ff493fc``: 14 passed, 0 failed, in 419 s, beside a
detailed routing trial on other cores.
It passed again at commit ``2a63bb8``: 14 passed, 0 failed, in 385 s.
At the release commit ``5f04527`` (tag ``v1.0``), with the step
``tile_limits_bad`` added: 15 passed, 0 failed, in 396 s.
It passed again at commit ``0e9f9e7``, after the INVx3 change: 15
passed, 0 failed, in 383 s.

``top_trials_07`` holds the trials of the tile feedthroughs: the routed
top whose databases ``signoff_08`` signs off (44 slew pins at SS against
328), bus drivers moved to the channel's mouth (setup -259.4 ps at global
routing, stopped), feedthroughs fed from the input port (252 slew pins,
tile at 61.4%, not kept) and drivers of the far columns' nets near the
channel (stopped). ``signoff_08`` is ``make signoff`` at commit
``f1ad8dd`` in the project's own build: ``SIGNOFF PASS ddc_tile``,
``SIGNOFF FAIL ddc_top`` on hold at FF (-0.6 ps) with slew open.

``make ci`` ran from a fresh clone with an empty ``HOME`` through
``.ci/run`` at commit ``3d8d5af``, with the tile feedthroughs: 15 passed,
0 failed, in about 450 s, beside the own checks of ``signoff_08``.
It passed again at commit ``fdce2e4``, with the scan-input hold margin of
``baabc91``: 15 passed, 0 failed, in 374 s.

``top_trials_08`` holds the trials of the feedthroughs' own buffers and
the tile's scan chains in leaf order (routed tile at 58.7%, 0 violations),
the repeaters for the long tile buses (top at global routing), two
``make signoff`` runs stopped at global and detailed routing by a launch
register that the strip settle had moved across the die, and the ECO stage
on the routed top of ``signoff_08`` (no ECO database). ``signoff_09`` is
``make signoff`` in a clean clone at commit ``bbf6689``: ``SIGNOFF PASS
ddc_tile``, ``SIGNOFF FAIL ddc_top`` on 3 router and 4 deck markers at one
spot of the clock trunk, with slew (27 pins) and hold at FF (-7.9 ps)
open.

``top_trials_09`` holds probes of ``signoff_09`` (the long nets' coupling,
the tiles' clock pins, the crossings' hold), the trials of the tile's hold
margin (``SIGNOFF PASS ddc_tile``, +9.2 ps) and of the top's global
routing with thinned M6 tracks (three stopped attempts), and the ECO stage
that routes only the edited nets on the routed top of ``signoff_09``.
``signoff_10`` is ``make signoff`` in a clean clone, restarted at commit
``935186d`` with its unchanged stages kept: ``SIGNOFF PASS ddc_tile``,
``SIGNOFF FAIL ddc_top``; detailed routing and the deck pass, but the
thinned tracks made slew (148 pins) and, through a detoured east clock
feed, hold (-173.9 ps) and port skew (142.5 ps) worse.

``make ci`` ran from a fresh clone with an empty ``HOME`` through
``.ci/run`` at commit ``b5610b3``: 15 passed, 0 failed, in 565 s,
beside the own checks of ``signoff_09`` on the same cores.

``make ci`` ran from a fresh clone with an empty ``HOME`` through
``.ci/run`` at commit ``55b80cd``: 15 passed, 0 failed, in about 12
minutes.

``signoff_11`` is ``make signoff`` in a clean clone on a new machine, the
tile at commit ``5b8b2d4`` and the top at ``0cc526a``, with the repairs of
the output flags in reset, the framing of a dropped captured swath, the
top LEF's keep-out and the tile's least input delay at its scan and reset
inputs: ``SIGNOFF PASS ddc_tile`` (hold +4.2 ps with the new budget),
``SIGNOFF OPEN ddc_top``; setup, port skew, routing, the deck and LVS
pass, and hold (-10.8 ps at SS at the ``cap_data`` input registers),
clock slew (62.1 ps at TT at 4 pins) and slew (25 pins) are open. Hold
in the table is at FF; the worst corner is SS.

``make ci`` ran from a fresh clone with an empty ``HOME`` through
``.ci/run`` at commit ``bf1b60d``: 15 passed, 0 failed, in about 16
minutes, beside the top's detailed routing of ``signoff_11`` on the same
cores.

``signoff_12`` takes a copy of run ``signoff_11``'s build in a clean
clone and adds the top's ECO stage (commits ``4fff470`` and ``29092a0``):
the SDC read again with the routed SPEF, 55 hold buffers (54 at port input
registers, one at a crossing capture), and the captured queue's read clock
leaf moved to the middle of its registers, every other wire kept.
``SIGNOFF PASS ddc_tile`` (the same figures) and ``SIGNOFF OPEN ddc_top``,
whose one open check is slew (25 pins, as before). Hold and clock slew
pass, and every own check passes, flat timing included (hold +5.8 ps at
FF).

``make ci`` ran from a fresh clone with an empty ``HOME`` through
``.ci/run`` at commit ``29092a0``: 15 passed, 0 failed, in about 19
minutes, beside the deck of ``signoff_12`` on other cores.
