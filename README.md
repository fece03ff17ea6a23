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

The picture shows the routed `ddc_top` of run `signoff_02`: the eight
tiles in two rows, the SRAMs at the west and east edges, and the strips of
top logic beside them, with its LVT, RVT and SLVT cells in three colours.

## Status

The design is **not signed off**. The RTL is frozen at commit `783fb32`,
and the outlines at 52.056 x 102.060 um (tile) and 333.576 x 218.700 um
(top), as constants of the floorplan scripts. Three RTL changes followed
the freeze, each with its reason in its commit: register-to-register
crossings between the strips (`a81a430`, for the slew misses), the lane's
threshold select in stage 3 (`a12a861`, for the top's setup miss) and a
reset for each half of the APB handshake (`acc94ef`, for the four-state
check).

The last complete `make signoff` from a clean clone, run `signoff_02`, was
built before the freeze: `SIGNOFF PASS ddc_tile`, and `SIGNOFF FAIL
ddc_top` on setup, slew and two routing shorts. At the frozen outlines the
tile routes at 59.7% with a stage spread of 20.0 ps (record
`tile_route_04`), and its sign-off run reads `SIGNOFF FAIL ddc_tile: 26
passed; failed: clocks, record`: port skew is 57.3 ps against 50 ps on 7
of 197 port registers, clones of `stage01_bank`, and the record file still
holds the old tile. The top has been placed
and built to its tree at the frozen outline with the crossings, but its
global routing still overflows beside the east strip's edge (record
`top_route_10`), so it has not been routed. Every open item, with its
figure, is in `signoff/pending`.

The table below gives each target of the specification against its
measured figure, with the run that gave it. Runs `signoff_02` and
`top_trials_05` were made before the freeze, at the old outlines
(tile 54.216 x 106.380 um, top 341.928 x 227.340 um).

| Target | Specification | Measured | Source |
|--------|---------------|----------|--------|
| Compute clock, setup at SS | 1.0 GHz | tile +320.2 ps; top -6.5 ps (3 endpoints, old outline), +26.0 ps after the tree at the frozen outline, not yet routed | `tile_route_04`; `top_trials_05`, `top_route_10` |
| Hold at FF | 8 ps uncertainty | tile +4.2 ps; top +1.5 ps (old outline) | `tile_route_04` (sign-off); `top_trials_05` |
| Throughput | >= 7.3 pixels per cycle | 7.31 | top bench at commit `0c7b9e4` |
| Tile latency | 14 cycles, all tiles | 14, checked on every column | `ddc_tile_tb` |
| Testbenches, coverage, mutants | bit-exact; 90%; 26 of 30 and 14 of 20 | pass at both levels; tile without survivors, top with four, listed in `signoff/pending` | sign-off function checks at commit `0c7b9e4` |
| Tile cells | 18,000 planned, 27,000 allowed | 17,755 synthesized, 20,015 routed | `tile_route_04` |
| Top cells | 30,000 planned, 45,000 allowed | 31,327 synthesized | commit `a12a861` |
| SLVT share | <= 28% | tile 13.3%; top 0.8% (old outline) | `tile_route_04`; `signoff_02` |
| Tile utilization | 60% | 59.7% of the core without fill and taps (`make check-floorplan`) | `tile_route_04` |
| Die area | tile <= 5,313 um2, top <= 72,954 um2 | 5,312.8 um2; 72,953.1 um2 (floorplan) | `tile_route_04`; `top_route_10` |
| Channels | <= 10 um | 9.99 um, every tile pin on the top's tracks | `top_route_10` (floorplan check) |
| Stage balance | within 120 ps, routed tile | 20.0 ps | `tile_route_04` |
| Static IR drop | 0.75% tile, 1.75% top | tile passes sign-off; top 1.30% VDD, 1.27% VSS (old outline) | `tile_route_04`; `signoff_02` |
| Clock slew | 60 ps at TT | tile passes sign-off; top 55.6 ps (old outline) | `tile_route_04`; `signoff_02` |
| Port skew | 50 ps | tile 57.3 ps at SS (fails); top 34.3 ps (old outline) | `tile_route_04`; `signoff_02` |
| Slew | 320 ps | tile passes; top 596.5 ps, 106 pins over at SS (old outline, before the crossings) | `tile_route_04`; `signoff_02` |
| DRC, LVS | no error | tile passes; top passes in `top_trials_05` (the deck on 161 of 805 windows), two shorts in `signoff_02` | `tile_route_04`; `top_trials_05` |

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
| `make route`, `make views` | both levels to GDS; `TOP_ECO=1` adds the ECO stage on the top's routed database, off by default since the router crashes in it after a resize (`signoff/pending`, item `top_route`); the hand-off views (GDS, LEF, Liberty at each corner, netlist, SPEF, SDC) under `build/views` |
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
