# Ulladulla-DDC

Ulladulla-DDC is the die-to-database comparator of one sensor channel of a
mask inspection image processor. It predicts the aerial image of the mask from
the rendered database with a 21-tap kernel, a square, a gain and a flare
offset, compares the prediction with the captured image, and flags each pixel
whose residual is large for its neighbourhood. It is hardened on ASAP7 at a
1.0 GHz compute clock in two levels: `ddc_tile`, hardened once and placed
eight times, and `ddc_top`, which holds the tiles, the feeders, the eight
lanes, the APB3 registers and all ten SRAMs.

![ddc_top after routing](runs/top_route_09.png)

The picture shows the routed `ddc_top` of run `top_route_09`: the eight
tiles in two rows, the SRAMs at the west and east edges, and the strips of
top logic beside them, with its LVT, RVT and SLVT cells in three colours.

## Status

The design is **not signed off**. `make signoff` from a clean clone (run
`signoff_01`, commit `991b896`) built the tile to GDS and views, and its
full sign-off run reads `SIGNOFF PASS ddc_tile: 26 passed`; the tile's own
stage-balance check fails there (125.7 ps against 120 ps), which the setup
margin of commit `756b995` brings to 104.2 ps in a trial (`tile_trials_01`).
The top's detailed routing in that run stayed at 4 violations for 20
passes and was stopped, so the run has no top GDS or top sign-off, and
`make signoff` has not yet completed from a clean checkout. The last full
sign-off of the top is run `top_route_09` (`SIGNOFF FAIL ddc_top: 24
passed; failed: ir, slack, clocks, electrical, levels`), whose final
database comes from the routed one without the ECO. DRC, LVS, routing,
gatesim (22 of 22) and equivalence passed there. The causes of its clock
and slew misses, and the fixes now in the scripts (commits `e555796` and `dcf0e16`), are
in the trial records `top_trials_03` and `top_trials_04`. The project's own
open items, each with its figure, are in `signoff/pending`. The figures
below come from the runs named in the table.

The table below gives each target of the specification against its measured
figure.

| Target | Specification | Measured | Source |
|--------|---------------|----------|--------|
| Compute clock, setup at SS | 1.0 GHz | tile +259.1 ps; top -166.2 ps (sign-off, routed, without the ECO) | `signoff_01`, `top_route_09` |
| Hold at FF | 8 ps uncertainty | tile +6.0 ps; top -59.2 ps (sign-off, routed, without the ECO) | `signoff_01`, `top_route_09` |
| Throughput | >= 7.3 pixels per cycle | 7.31 | `top_route_09` (sign-off bench) |
| Tile latency | 14 cycles, all tiles | 14, checked on every column | `ddc_tile_tb` |
| Testbenches, coverage, mutants | bit-exact; 90%; 26 of 30 and 14 of 20 | pass at both levels, with surviving mutants listed in `signoff/pending` | `signoff_01` |
| Tile cells | about 23,000 | 17,755 synthesized (19,893 routed in `tile_route_03`) | `signoff_01` |
| Top cells | about 18,000 | 30,332 synthesized, 37,376 routed | `top_route_09` |
| SLVT share | <= 28% | tile 8.0%, top 0.9% routed | `tile_route_03`, `top_route_09` |
| Tile utilization | 60% | 55.1% of the free core area, routed (`make check-floorplan`) | `signoff_01` |
| Channels | <= 10 um | 9.99 um, no cells between the tiles | `top_route_09` (`make check-floorplan`) |
| Stage balance | within 120 ps, routed tile | 125.7 ps; 104.2 ps with the margin of commit `756b995` | `signoff_01`, `tile_trials_01` |
| Static IR drop | 0.75% tile, 1.75% top | tile passes sign-off; top 1.77% VDD, 1.70% VSS (1.29% and 1.27% with the SRAM grid, on a copy) | `signoff_01`, `top_route_09`, `top_trials_03` |
| Clock slew | 60 ps at TT | tile passes sign-off; top 50.9 ps | `signoff_01`, `top_route_09` |
| Port skew | 50 ps | top 83.7 ps at SS, 90.5 ps at FF | `top_route_09` |
| DRC, LVS | no error | pass at both levels (the deck ran on 36 of the tile's 66 windows and 161 of the top's 805) | `signoff_01`, `top_route_09` |

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` at both levels signs the design off. It also needs
OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, OpenROAD,
Yosys with its built-in `read_slang`, Verilator, Icarus Verilog, KLayout and
Python 3.11.

The locked cells figures (46,000 for the tile, 36,000 for the top) are twice
the specification's planned sizes, and `signoff` reads them as the planned
size with a 1.5 times allowance. This is listed in `signoff/pending`.

## Use

| Command | Does |
|---------|------|
| `make ci` | the test command (`.ci/run` calls it): function checks of both levels, the tile through global placement, early sign-off of both levels, floorplan and Vt checks |
| `make signoff` | both levels from the checkout to GDS, `signoff` on each, then the own checks; takes over five hours at 10 threads, most of it the top's detailed routing |
| `make route`, `make views` | both levels to GDS; `TOP_ECO=1` adds one ECO pass on the top's routed database, off by default since its reroute has not converged; the hand-off views (GDS, LEF, Liberty at each corner, netlist, SPEF, SDC) under `build/views` |
| `make check-floorplan`, `make check-vt`, `make check-bumps`, `make stage-slack`, `make clock-report`, `make scan-flush`, `make reset-x`, `make flat-timing` | the own checks |
| `make vectors` | rewrites the generated vectors in `tests/cases` from the model |

The hand-off's per-stage slack report is `build/ddc_tile/reports/stage_slack.txt`
and its list of cloned registers `build/ddc_tile/reports/cloned_registers.txt`.
The specification is `doc/spec.rst` (with the outlines proposed for the RTL
freeze in section 7.1), the ports and registers are in `doc/interface.rst`,
and the review findings with their tests are in `doc/design_review.rst`. Run
records are in `runs/`.
