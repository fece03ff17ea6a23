# Ulladulla-DDC

Ulladulla-DDC is the die-to-database comparator of one sensor channel of a
mask inspection image processor. It predicts the aerial image of the mask from
the rendered database with a 21-tap kernel, a square, a gain and a flare
offset, compares the prediction with the captured image, and flags each pixel
whose residual is large for its neighbourhood. It is hardened on ASAP7 at a
1.0 GHz compute clock in two levels: `ddc_tile`, hardened once and placed
eight times, and `ddc_top`, which holds the tiles, the feeders, the eight
lanes, the APB3 registers and all ten SRAMs.

![ddc_top after routing](runs/signoff_02.png)

The picture shows the routed `ddc_top` of run `signoff_02`, the last top
that was routed: the eight tiles in two rows, the SRAMs at the west and
east edges, and the strips of top logic beside them, with its LVT, RVT and
SLVT cells in three colours. It was made before the freeze, at the old
outline; no top at the frozen outline has been routed to the end yet.

## Status

The design is **not signed off**, and no release has been made. The RTL
is frozen at commit `783fb32`, and the outlines at 52.056 x 102.060 um
(tile) and 333.576 x 218.700 um (top), as constants of the floorplan
scripts. Three RTL changes followed the freeze, each with its reason in
its commit: register-to-register crossings between the strips (`a81a430`,
for the slew misses), the lane's threshold select in stage 3 (`a12a861`,
for the top's setup miss) and a reset for each half of the APB handshake
(`acc94ef`, for the four-state check).

- Tile: `SIGNOFF PASS ddc_tile` (27 passed) on the tile of record
  `tile_route_05`, which also wrote the record file `runs/signoff.csv`:
  59.5% utilization, stage spread 103.3 ps, setup +315.5 ps, hold +3.8 ps,
  port skew 38.3 ps. The clean run `signoff_03` rebuilt the same tile
  netlist.
- Top: at the frozen outline the top now routes globally with no overflow
  (record `top_route_11`, where the causes of the earlier overflow are
  traced). Its clean run, `signoff_03`, was stopped in detailed routing
  with markers left in one spot of the east strip beside the channel
  between the tile rows, so the top has no sign-off run at the frozen
  outline. The last complete `make signoff`, run `signoff_02`, was built
  before the freeze: `SIGNOFF PASS ddc_tile`, and `SIGNOFF FAIL ddc_top`
  on setup, slew and two routing shorts.

Every open item, with its figure, is in `signoff/pending`.

The table below gives each target of the specification against its
measured figure, with the run that gave it. Runs `signoff_02` and
`top_trials_05` were made before the freeze, at the old outlines
(tile 54.216 x 106.380 um, top 341.928 x 227.340 um).

| Target | Specification | Measured | Source |
|--------|---------------|----------|--------|
| Compute clock, setup at SS | 1.0 GHz | tile +315.5 ps; top +53.7 ps at the frozen outline on global-route parasitics, not yet routed; -6.5 ps (3 endpoints) routed at the old outline | `tile_route_05`; `signoff_03` (global routing), `top_trials_05` |
| Hold at FF | 8 ps uncertainty | tile +3.8 ps; top +13.6 ps on global-route parasitics (SS and FF), +1.5 ps routed at the old outline | `tile_route_05` (sign-off); `signoff_03` (global routing); `top_trials_05` |
| Throughput | >= 7.3 pixels per cycle | 7.31 | top bench at commit `0c7b9e4` |
| Tile latency | 14 cycles, all tiles | 14, checked on every column | `ddc_tile_tb` |
| Testbenches, coverage, mutants | bit-exact; 90%; 26 of 30 and 14 of 20 | pass at both levels; tile without survivors, top with four, listed in `signoff/pending` | sign-off function checks at commit `0c7b9e4`, tile again in `tile_route_05` |
| Tile cells | 18,000 planned, 27,000 allowed | 17,755 synthesized, 19,932 routed | `tile_route_05` |
| Top cells | 30,000 planned, 45,000 allowed | 31,327 synthesized | commit `a12a861` |
| SLVT share | <= 28% | tile 12.4%; top 0.8% (old outline) | `tile_route_05`; `signoff_02` |
| Tile utilization | 60% | 59.5% of the core without fill and taps (`make check-floorplan`) | `tile_route_05` |
| Die area | tile <= 5,313 um2, top <= 72,954 um2 | 5,312.8 um2; 72,953.1 um2 (floorplan) | `tile_route_05`; `top_route_10` |
| Channels | <= 10 um | 9.99 um, every tile pin on the top's tracks | floorplan check on the top of `top_route_11` |
| Stage balance | within 120 ps, routed tile | 103.3 ps | `tile_route_05` |
| Static IR drop | 0.75% tile, 1.75% top | tile 0.17%; top 1.30% VDD, 1.27% VSS (old outline) | `tile_route_05`; `signoff_02` |
| Clock slew | 60 ps at TT | tile 31.0 ps; top 55.6 ps (old outline) | `tile_route_05`; `signoff_02` |
| Port skew | 50 ps | tile 38.3 ps at SS; top 34.3 ps (old outline) | `tile_route_05`; `signoff_02` |
| Slew | 320 ps | tile passes; top 596.5 ps, 106 pins over at SS (old outline, before the crossings) | `tile_route_05`; `signoff_02` |
| DRC, LVS | no error | tile passes; top: detailed routing stopped with 296 markers after 21 iterations at the frozen outline, all at the channel's east mouth; two shorts in `signoff_02`, clean in `top_trials_05` | `tile_route_05`; `signoff_03`; `top_trials_05` |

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
| `make signoff` | both levels from the checkout to GDS, `signoff` on each, then the own checks; takes over five hours at 10 threads, most of it the top's detailed routing |
| `make route`, `make views` | both levels to GDS; `TOP_ECO=1` adds the ECO stage on the top's routed database, off by default since the router crashes in it after a resize (`signoff/pending`, item `top_route`); the hand-off views under `build/views`: GDS, LEF, Liberty at each corner, netlist, SPEF under each corner's name (the kit has one set of extraction rules) and the SDC of each mode |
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
