# Ulladulla-DDC

Ulladulla-DDC is the die-to-database comparator of one sensor channel of a
mask inspection image processor. It predicts the aerial image of the mask from
the rendered database with a 21-tap kernel, a square, a gain and a flare
offset, compares the prediction with the captured image, and flags each pixel
whose residual is large for its neighbourhood. It is hardened on ASAP7 at a
1.0 GHz compute clock in two levels: `ddc_tile`, hardened once and placed
eight times, and `ddc_top`, which holds the tiles, the feeders, the eight
lanes, the APB3 registers and all ten SRAMs.

![ddc_top after routing](runs/signoff_07.png)

The picture shows the routed `ddc_top` of run `signoff_07` (release 1.0), at the frozen
outline: the eight tiles in two rows, the SRAMs at the west and east edges,
and the strips of top logic beside them, with its LVT, RVT and SLVT cells in
three colours.

## Status

The design is **not signed off**. Release 1.0 (below) is made from the
best routed database, that of run `signoff_07`, with its open items. The
RTL is frozen at commit `783fb32`, and the outlines at 52.056 x 102.060 um
(tile) and 333.576 x 218.700 um (top), as constants of the floorplan
scripts. Three RTL changes followed the freeze, each with its reason in
its commit: register-to-register crossings between the strips (`a81a430`,
for the slew misses), the lane's threshold select in stage 3 (`a12a861`,
for the top's setup miss) and a reset for each half of the APB handshake
(`acc94ef`, for the four-state check).

- Tile: `SIGNOFF PASS ddc_tile` in the clean runs `signoff_04` to
  `signoff_07`, with the figures of record `tile_route_05`: 59.5%
  utilization, stage spread 103.3 ps, setup +315.5 ps, hold +3.8 ps,
  port skew 38.3 ps.
- Top: run `signoff_07` (`make signoff` in a clean clone at commit
  `2aad027`, pulled to `5e5a7c7` before the own checks, with the stages up
  to the top's clock tree taken from a build of the same inputs by content
  key) gives `SIGNOFF OPEN ddc_top` with 28 checks passed, among them setup
  and hold in both modes at every corner (+43.5 ps setup at SS, +0.7 ps
  hold at FF), DRC, LVS, routing, static IR drop (1.48%), clocks,
  crossings, power and the benches. Slew is open (listed in
  `signoff/pending`): 328 pins over 320 ps at SS, worst 551.7 ps.
- 314 of those pins are tile inputs, which this run is the first to judge:
  the tile's timing model has no limit on its inputs, so the top's
  sign-off now reads copies of the tile's views with the cells' 320 ps on
  every input but the clock (`scripts/tile_limits.py`). They are settings
  and coefficients that one buffer in the west strip drives to all eight
  tiles, and column data of the far tile columns, over 220 to 320 um; no
  cell may stand over the tiles or in the channels, so their fix is in the
  plan (a repeater inside each tile, or register copies nearer the far
  columns; `doc/design_review.rst`, C11). The other 14 are crossings and
  far buffers at the end of about 250 um over the tiles, and nets of about
  100 um driven by an INVx1.
- Flat timing of the top with its eight tiles (run `signoff_07`) passes
  setup at every corner and hold at SS and TT, and misses hold at FF by up
  to 7.5 ps at 24 scan inputs inside the tiles, 21 of them in tiles 1 and
  5, whose clock pins see the slowest edges (item `flat_timing`).

Every open item, with its figure, is in `signoff/pending`.

The table below gives each target of the specification against its
measured figure, with the run that gave it. Run `signoff_07` is at commit
`2aad027` (sign-off at `4698709`, own checks at `5e5a7c7`, which change no
input of a flow stage), and `tile_route_05` at commit `6184ac4`.

| Target | Specification | Measured | Source |
|--------|---------------|----------|--------|
| Compute clock, setup at SS | 1.0 GHz | tile +315.5 ps; top +43.5 ps, both modes, every corner | `tile_route_05`; `signoff_07` (sign-off) |
| Hold at FF | 8 ps uncertainty | tile +3.8 ps; top +0.7 ps at FF (`scan_in[21]` to `u_tile_5/scan_in[1]`), every corner and mode passes | `tile_route_05`; `signoff_07` (sign-off) |
| Throughput | >= 7.3 pixels per cycle | 7.31 | `signoff_07` (sign-off bench) |
| Tile latency | 14 cycles, all tiles | 14, checked on every column | `ddc_tile_tb` |
| Testbenches, coverage, mutants | bit-exact; 90%; 26 of 30 and 14 of 20 | pass at both levels; tile without survivors, top with four, listed in `signoff/pending` | `signoff_07` (sign-off function checks) |
| Tile cells | 18,000 planned, 27,000 allowed | 17,755 synthesized, 19,932 routed | `tile_route_05` |
| Top cells | 30,000 planned, 45,000 allowed | 31,309 synthesized, 39,531 placed (sign-off's count of placed cells) | `signoff_07` |
| SLVT share | <= 28% | tile 12.4%; top 0.4% | `tile_route_05`; `signoff_07` |
| Tile utilization | 60% | 59.5% of the core without fill and taps (`make check-floorplan`) | `tile_route_05` |
| Die area | tile <= 5,313 um2, top <= 72,954 um2 | 5,312.8 um2; 72,953 um2 | `tile_route_05`; `signoff_07` |
| Channels | <= 10 um | 9.99 um, every tile pin on the top's tracks | floorplan check on the top of `top_route_11` |
| Stage balance | within 120 ps, routed tile | 103.3 ps | `signoff_07` (`make stage-slack`) |
| Static IR drop | 0.75% tile, 1.75% top | tile 0.17%; top 1.48% (10.4 mV) | `tile_route_05`; `signoff_07` |
| Clock slew | 60 ps at TT | tile 31.0 ps; top 56.4 ps | `tile_route_05`; `signoff_07` |
| Port skew | 50 ps | tile 38.3 ps at SS; top 29.2 ps at SS | `tile_route_05`; `signoff_07` |
| Slew | 320 ps | tile passes; top 328 pins over at SS, worst 551.7 ps, 314 of them tile inputs, judged from this run on (open; 15 pins without the tile inputs in `signoff_06`) | `tile_route_05`; `signoff_07` |
| DRC, LVS | no error | both levels pass | `tile_route_05`; `signoff_07` |
| Flat timing (own check) | every corner, both modes | setup passes; hold passes at SS and TT, -7.5 ps at FF (24 endpoints inside tiles) | `signoff_07` (`make flat-timing`) |

## Release 1.0

Release 1.0 is the commit tagged `v1.0`, which records it; its design,
flow and checks are those of commit `5e5a7c7`, and the release commit adds
the records and documents only. It rests on run `signoff_07` (record
`runs/signoff_07.rst`): `make signoff` in a clean clone, whose flow ran at
commit `2aad027`, sign-off at `4698709` and the own checks at `5e5a7c7`;
the commits after `2aad027` change no input of a flow stage, so `make
route` at the release commit builds the same databases. It is **not signed off**: `SIGNOFF PASS ddc_tile`, and
`SIGNOFF OPEN ddc_top` with slew open, and the own flat timing check
misses hold at FF. The open items, each with its figure and cause, are the
rows of `signoff/pending`:

- `ddc_top:electrical`: 328 pins over the slew limit at SS, 314 of them
  tile inputs (settings, coefficients and far column data from the west
  strip), the rest crossings and far buffers at the end of about 250 um,
  and INVx1 drivers of about 100 um.
- `flat_timing`: hold -7.5 ps at FF at 24 scan inputs inside the tiles.
- `tile_clock_pins`: 70 to 220 ps of transition at the tiles' clock pins
  at SS.
- `top_route`: the ECO stage on the routed top is off.
- `mutants`: four survivors of the top's draw, which change a tile's
  output only while it is not valid.

`make views` writes the hand-off files under `build/views`, for both
levels: `final.gds`, `LEVEL.lef`, `LEVEL_slow.lib`, `LEVEL_typical.lib`
and `LEVEL_fast.lib` (with the 320 ps input transition limit, from
`scripts/tile_limits.py`), `final.v`, `LEVEL_SS.spef`, `LEVEL_TT.spef` and
`LEVEL_FF.spef` (one extraction under three names), and `LEVEL_func.sdc`
and `LEVEL_shift.sdc`. The hand-off reports of the release run are
`runs/signoff_07_stage_slack.txt` and
`runs/signoff_07_cloned_registers.txt`. The integration notes
(`doc/integration.rst`) are written for this release. `make ci` passed
through `.ci/run` at the release commit from a fresh clone with an empty
`HOME`: 15 passed, 0 failed, in 396 s (`runs/runs.rst`).

After the release, commit `5e17cd6` makes every INVx1 that drives 70 um or
more an INVx3 at the top's global routing; in a routed trial (record
`top_trials_06`) the top read 311 slew pins over at SS against 328, none
of them the INVx1 nets, with setup +46.8 ps and hold +4.0 ps. No `make
signoff` run has used it yet.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` at both levels signs the design off. It also needs
OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, OpenROAD,
Yosys with its built-in `read_slang`, Verilator, Icarus Verilog, KLayout and
Python 3.11.

## Use

| Command | Does |
|---------|------|
| `make ci` | the test command (`.ci/run` calls it): function checks of both levels, the tile through global placement, early sign-off of both levels, floorplan and Vt checks |
| `make signoff` | both levels from the checkout to GDS, `signoff` on each, then the own checks; about two and a half hours at 8 threads (run `signoff_04`: 104 minutes of flow, 25 of sign-off) |
| `make route`, `make views` | both levels to GDS; `TOP_ECO=1` adds the ECO stage on the top's routed database, off by default since its route has not yet worked on a routed top (`signoff/pending`, item `top_route`); the hand-off views under `build/views`: GDS, LEF, Liberty at each corner, netlist, SPEF under each corner's name (the kit has one set of extraction rules) and the SDC of each mode |
| `make top-global-route` | the top to global routing alone, to judge a run before detailed routing |
| `make tile-limits` | the tile's views with the 320 ps input transition limit that its timing model leaves out, which the top's sign-off reads (`scripts/tile_limits.py`; `make route` and `make views` run it) |
| `make lib-vs-flat` | the top's Liberty views against flat timing of its routed database at each corner, for a few port paths (integration notes, section 11.3) |
| `make check-floorplan`, `make check-vt`, `make check-bumps`, `make stage-slack`, `make clock-report`, `make scan-flush`, `make reset-x`, `make flat-timing` | the own checks |
| `make stage-slack`, `make cloned-registers` | the hand-off's per-stage slack report and list of cloned registers, from the routed tile |
| `make vectors` | rewrites the generated vectors in `tests/cases` from the model |

The hand-off's per-stage slack report is `build/ddc_tile/reports/stage_slack.txt`
and its list of cloned registers `build/ddc_tile/reports/cloned_registers_routed.txt`;
the release run's copies are in `runs/`.
The specification is `doc/spec.rst` (the frozen outlines in section 7.1),
the ports and registers are in `doc/interface.rst`, the integration notes in
`doc/integration.rst`, and the review findings with their tests are in
`doc/design_review.rst`. Run
records are in `runs/`.
