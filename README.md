# Ulladulla-DDC

Ulladulla-DDC is the die-to-database comparator of one sensor channel of a
mask inspection image processor. It predicts the aerial image of the mask from
the rendered database with a 21-tap kernel, a square, a gain and a flare
offset, compares the prediction with the captured image, and flags each pixel
whose residual is large for its neighbourhood. It is hardened on ASAP7 at a
1.0 GHz compute clock in two levels: `ddc_tile`, hardened once and placed
eight times, and `ddc_top`, which holds the tiles, the feeders, the eight
lanes, the APB3 registers and all ten SRAMs.

![ddc_top after routing](runs/signoff_06.png)

The picture shows the routed `ddc_top` of run `signoff_06`, at the frozen
outline: the eight tiles in two rows, the SRAMs at the west and east edges,
and the strips of top logic beside them, with its LVT, RVT and SLVT cells in
three colours.

## Status

The design is **not signed off**, and no release has been made. The RTL
is frozen at commit `783fb32`, and the outlines at 52.056 x 102.060 um
(tile) and 333.576 x 218.700 um (top), as constants of the floorplan
scripts. Three RTL changes followed the freeze, each with its reason in
its commit: register-to-register crossings between the strips (`a81a430`,
for the slew misses), the lane's threshold select in stage 3 (`a12a861`,
for the top's setup miss) and a reset for each half of the APB handshake
(`acc94ef`, for the four-state check).

- Tile: `SIGNOFF PASS ddc_tile` in the clean runs `signoff_04`,
  `signoff_05` and `signoff_06`, with the figures of record
  `tile_route_05`, which also wrote the tile's figures in the record file
  `runs/signoff.csv`: 59.5% utilization, stage spread 103.3 ps, setup
  +315.5 ps, hold +3.8 ps, port skew 38.3 ps.
- Top: run `signoff_06` (`make signoff` in a clean clone at commit
  `86c132d`, with the stages up to the top's clock tree taken from a build
  of the same inputs by content key) gives `SIGNOFF FAIL ddc_top` with 28
  checks passed, among them setup and hold in both modes at every corner
  (+49.8 ps setup at SS, +6.1 ps hold at FF), DRC, LVS, routing, static IR
  drop (1.48%), clocks, crossings, power and the benches. Slew is open
  (listed in `signoff/pending`): 15 pins over 320 ps at SS, worst
  444.6 ps, eleven of them at the ends of nets of about 250 um over the
  tiles (six on one reset net) and four on nets of about 100 um driven by
  an INVx1. The record check failed in that run
  because `runs/signoff.csv` still held the figures of `signoff_05`; it
  was rewritten from a second sign-off run of the same database with
  `--record`, which reads `SIGNOFF OPEN ddc_top` (28 passed; open:
  electrical).
- Setup and hold at the top were closed by the causes found in
  `signoff_05`: the tiles' clock pins (now 70 to 212 ps of transition at
  SS, from 427 to 470 ps), the clock balance's reading of the east feed,
  and the crossings' hold margin (`doc/design_review.rst`, C8 and C9).
- Flat timing of the top with its eight tiles (run `signoff_06`) passes
  setup at every corner and hold at SS and TT, and misses hold at FF by up
  to 7.5 ps at 25 scan inputs inside the tiles, 21 of them in tiles 1 and
  5, whose clock pins see the slowest edges (item `flat_timing`).

Every open item, with its figure, is in `signoff/pending`.

The table below gives each target of the specification against its
measured figure, with the run that gave it. Run `signoff_04` is at commit
`0b6df8c`, `signoff_05` at commit `5861ede`, `signoff_06` at commit
`86c132d` (sign-off at `e59468a`, which changes the pending list only), and
`tile_route_05` at commit `6184ac4`.

| Target | Specification | Measured | Source |
|--------|---------------|----------|--------|
| Compute clock, setup at SS | 1.0 GHz | tile +315.5 ps; top +49.8 ps, both modes, every corner | `tile_route_05`; `signoff_06` (sign-off) |
| Hold at FF | 8 ps uncertainty | tile +3.8 ps; top +6.1 ps at FF, every corner and mode passes (-14.0 ps in `signoff_05`) | `tile_route_05`; `signoff_06` (sign-off) |
| Throughput | >= 7.3 pixels per cycle | 7.31 | top bench at commit `0c7b9e4` |
| Tile latency | 14 cycles, all tiles | 14, checked on every column | `ddc_tile_tb` |
| Testbenches, coverage, mutants | bit-exact; 90%; 26 of 30 and 14 of 20 | pass at both levels; tile without survivors, top with four, listed in `signoff/pending` | sign-off function checks at commit `0c7b9e4`, tile again in `tile_route_05` |
| Tile cells | 18,000 planned, 27,000 allowed | 17,755 synthesized, 19,932 routed | `tile_route_05` |
| Top cells | 30,000 planned, 45,000 allowed | 31,309 synthesized, 39,528 placed (sign-off's count of placed cells) | `signoff_06` |
| SLVT share | <= 28% | tile 12.4%; top 0.4% | `tile_route_05`; `signoff_06` |
| Tile utilization | 60% | 59.5% of the core without fill and taps (`make check-floorplan`) | `tile_route_05` |
| Die area | tile <= 5,313 um2, top <= 72,954 um2 | 5,312.8 um2; 72,953 um2 | `tile_route_05`; `signoff_06` |
| Channels | <= 10 um | 9.99 um, every tile pin on the top's tracks | floorplan check on the top of `top_route_11` |
| Stage balance | within 120 ps, routed tile | 103.3 ps | `tile_route_05` |
| Static IR drop | 0.75% tile, 1.75% top | tile 0.17%; top 1.48% (10.4 mV) | `tile_route_05`; `signoff_06` |
| Clock slew | 60 ps at TT | tile 31.0 ps; top 56.0 ps | `tile_route_05`; `signoff_06` |
| Port skew | 50 ps | tile 38.3 ps at SS; top 34.3 ps | `tile_route_05`; `signoff_06` |
| Slew | 320 ps | tile passes; top 15 pins over at SS, worst 444.6 ps (open; 16 pins, 476.6 ps in `signoff_05`) | `tile_route_05`; `signoff_06` |
| DRC, LVS | no error | both levels pass | `tile_route_05`; `signoff_06` |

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
| `make check-floorplan`, `make check-vt`, `make check-bumps`, `make stage-slack`, `make clock-report`, `make scan-flush`, `make reset-x`, `make flat-timing` | the own checks |
| `make stage-slack`, `make cloned-registers` | the hand-off's per-stage slack report and list of cloned registers, from the routed tile |
| `make vectors` | rewrites the generated vectors in `tests/cases` from the model |

The hand-off's per-stage slack report is `build/ddc_tile/reports/stage_slack.txt`
and its list of cloned registers `build/ddc_tile/reports/cloned_registers_routed.txt`.
The specification is `doc/spec.rst` (the frozen outlines in section 7.1),
the ports and registers are in `doc/interface.rst`, the integration notes in
`doc/integration.rst`, and the review findings with their tests are in
`doc/design_review.rst`. Run
records are in `runs/`.
