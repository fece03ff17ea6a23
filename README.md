# Ulladulla-DDC

Ulladulla-DDC is the die-to-database comparator of one sensor channel of a
mask inspection image processor. It predicts the aerial image of the mask from
the rendered database with a 21-tap kernel, a square, a gain and a flare
offset, compares the prediction with the captured image, and flags each pixel
whose residual is large for its neighbourhood. It is hardened on ASAP7 at a
1.0 GHz compute clock in two levels: `ddc_tile`, hardened once and placed
eight times, and `ddc_top`, which holds the tiles, the feeders, the eight
lanes, the APB3 registers and all ten SRAMs.

![ddc_top after routing](runs/signoff_12.png)

The picture shows the routed `ddc_top` of run `signoff_12`, at the frozen
outline: the eight tiles in two rows, the SRAMs at the west and east edges,
and the strips of top logic beside them, with its LVT, RVT and SLVT cells in
three colours.

## Status

The design is **not signed off**. Release 1.0 (below) is made from the
best routed database of its time, that of run `signoff_07`, with its open
items. The RTL is frozen at commit `783fb32`, and the outlines at 52.056 x
102.060 um (tile) and 333.576 x 218.700 um (top), as constants of the
floorplan scripts. Five RTL changes followed the freeze, each with its
reason in its commit: register-to-register crossings between the strips
(`a81a430`, for the slew misses), the lane's threshold select in stage 3
(`a12a861`, for the top's setup miss), a reset for each half of the APB
handshake (`acc94ef`, for the four-state check), feedthroughs for the 94
inputs that a tile row shares (`0728102`, for the tile inputs' slew,
review C11), and the output flags gated in reset with a dropped captured
swath framed by its first six rows (`0cc526a`, for two faults against the
Ulladulla-DDC Interface, sections 2 and 7, each with a bench test that
fails without it).

- Run `signoff_12` (record `runs/signoff_12.rst`) is the latest and
  holds the best top: the routed databases of run `signoff_11` (tile at
  commit `5b8b2d4`, top at `0cc526a`) with the top's ECO stage of commits
  `4fff470` to `29092a0` added, then sign-off of both levels and the own
  checks.
  `SIGNOFF PASS ddc_tile` and `SIGNOFF OPEN ddc_top`, whose one open
  check is slew at 25 pins (worst 424.7 ps, 16 of them column data of
  tiles 3 and 7). The top passes setup (+35.3 ps) and hold at every
  corner in both modes, clock slew at TT, port skew, routing (0
  markers), the DRC deck, LVS, IR drop, power, crossings, the benches,
  gate-level simulation and mutants.
- The ECO stage (`make route`, on by default) reads the SDC again with the
  routed parasitics, so that the port budgets count from the same
  reference as sign-off's, repairs hold at SS, TT and FF, and moves the
  driver of a clock net whose registers see over 54 ps at TT to the
  middle of its registers; every other wire is kept.
- The top's LEF leaves the monitor keep-out free on M1 to M4, and shows
  only the supply grid over it on M5 to M9 (`make check-keepout-lef`).
- Every own check of the run passes: floorplan, keep-out LEF, Vt share,
  stage balance, four-state reset, the clock report, flat timing of the
  top with its eight tiles (hold +5.8 ps at FF) and the scan flush of
  every chain.
- Release 1.0 rests on run `signoff_07`: `SIGNOFF PASS ddc_tile`,
  `SIGNOFF OPEN ddc_top` with 328 slew pins open, and flat timing missing
  hold at FF by 7.5 ps at 24 scan inputs inside tiles 1 and 5.

Every open item, with its figure, is in `signoff/pending`.

The table below gives each target of the specification against its
measured figure, with the run that gave it. Run `signoff_12` took the
databases of run `signoff_11` (tile at commit `5b8b2d4`, top at
`0cc526a`, bench of `bf1b60d`) and added the top's ECO stage of commit
`29092a0` (record `runs/signoff_12.rst`); run `signoff_07`,
the release's, is at commit `2aad027`, and `tile_route_05` at `6184ac4`.

| Target | Specification | Measured | Source |
|--------|---------------|----------|--------|
| Compute clock, setup at SS | 1.0 GHz | tile +250.5 ps; top +35.3 ps, both modes, every corner | `signoff_12` (sign-off) |
| Hold | 8 ps uncertainty | tile +4.2 ps at FF (scan and reset inputs at a least input delay of 0); top +6.7 ps at SS, +4.4 ps at TT, +4.2 ps at FF, both modes | `signoff_12` (sign-off) |
| Throughput | >= 7.3 pixels per cycle | 7.31 | `signoff_12` (sign-off bench) |
| Tile latency | 14 cycles, all tiles | 14, checked on every column | `ddc_tile_tb` |
| Testbenches, coverage, mutants | bit-exact; 90%; 26 of 30 and 14 of 20 | pass at both levels; top 99.7% of lines, 29 of 30 and 17 of 20 with four survivors listed in `signoff/pending`; tile 100%, no survivor | `signoff_12` (sign-off function checks) |
| Tile cells | 18,000 planned, 27,000 allowed | 18,291 synthesized, 19,248 placed | `signoff_12` |
| Top cells | 30,000 planned, 45,000 allowed | 31,320 synthesized, 39,699 placed and routed (the flow's final report) | `signoff_12` |
| SLVT share | <= 28% | tile 11.4%; top 0.4% | `signoff_12` (`make check-vt`) |
| Tile utilization | 60% | 58.8% of the core without fill and taps (`make check-floorplan`) | `signoff_12` |
| Die area | tile <= 5,313 um2, top <= 72,954 um2 | 5,312.8 um2; 72,953 um2 | `signoff_12` |
| Channels | <= 10 um | 9.99 um, every tile pin on the top's tracks | floorplan check on the top of `top_route_11` |
| Stage balance | within 120 ps, routed tile | 43.6 ps | `signoff_12` (`make stage-slack`) |
| Static IR drop | 0.75% tile, 1.75% top | tile 0.25%; top 1.48% (10.4 mV) | `signoff_12` |
| Clock slew | 60 ps at TT | tile 32.8 ps; top 48.1 ps | `signoff_12` |
| Port skew | 50 ps | tile 21.3 ps; top 25.6 ps | `signoff_12` |
| Slew | 320 ps | tile passes; top 25 pins over at SS, worst 424.7 ps (open) | `signoff_12` |
| DRC, LVS | no error | pass at both levels; 0 router markers at the top, and the deck passes on its 150 windows | `signoff_12` |
| Monitor keep-out in the top's LEF | free on M1 to M4 | free on M1 to M4; M5 to M9 obstructed only at the supply grid | `signoff_12` (`make check-keepout-lef`) |
| Flat timing (own check) | every corner, both modes | passes: setup +35.3 ps at SS, hold +5.8 ps at FF, every path inside the tiles included | `signoff_12` (`make flat-timing`) |

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` at both levels signs the design off. It also needs
OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, OpenROAD,
Yosys with its built-in `read_slang`, Verilator, Icarus Verilog, KLayout
(`$PYTHON_EXE` with its Python module) and Python 3.11.

## Use

| Command | Does |
|---------|------|
| `make ci` | the test command (`.ci/run` calls it): function checks of both levels, the tile through global placement, early sign-off of both levels, floorplan and Vt checks |
| `make signoff` | both levels from the checkout to GDS, `signoff` on each, then the own checks; about two and a half hours at 8 threads |
| `make route`, `make views` | both levels to GDS; the hand-off views under `build/views`: GDS, LEF, Liberty at each corner, netlist, SPEF under each corner's name (the kit has one set of extraction rules) and the SDC of each mode. The top's last stage before its final database is the ECO stage on the routed database (`flow/common/eco.tcl`): hold at every corner, the drivers of clock nets over 54 ps at TT, and the edited nets routed with every other wire kept; `TOP_ECO=0` leaves it out |
| `make top-global-route` | the top to global routing alone, to judge a run before detailed routing |
| `make tile-limits` | the tile's views with the 320 ps input transition limit that its timing model leaves out, which the top's sign-off reads (`scripts/tile_limits.py`) |
| `make lib-vs-flat` | the top's Liberty views against flat timing of its routed database at each corner, for a few port paths (integration notes, section 11.3) |
| `make check-floorplan`, `make check-vt`, `make check-bumps`, `make check-keepout-lef`, `make stage-slack`, `make clock-report`, `make scan-flush`, `make reset-x`, `make flat-timing` | the own checks; each has a bad case that must fail (`check-floorplan` in CI, `check-bumps-bad`, `check-keepout-lef-bad`, `scan-flush-bad`, and the `_bad` scripts in `scripts/`) |
| `make stage-slack`, `make cloned-registers` | the hand-off's per-stage slack report and list of cloned registers, from the routed tile |
| `make vectors` | rewrites the generated vectors in `tests/cases` from the model |

The specification is `doc/spec.rst` (the frozen outlines in section 7.1),
the ports and registers are in `doc/interface.rst`, the integration notes in
`doc/integration.rst`, and the review findings with their tests are in
`doc/design_review.rst`. Run records are in `runs/`.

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
more an INVx3 at the top's global routing, and commit `0728102` adds the
tile feedthroughs; run `signoff_08` uses both. Run `signoff_09` adds the
feedthroughs' own buffers, the tile's scan chains in leaf order, the bus
repeaters at the strips' edges and the strip settle's fix (commits
`eaf59fc` to `bbf6689`). Neither run makes a release: the top fails
sign-off.
