# Ulladulla-DDC

Ulladulla-DDC is the die-to-database comparator of one sensor channel of a
mask inspection image processor. It predicts the aerial image of the mask from
the rendered database with a 21-tap kernel, a square, a gain and a flare
offset, compares the prediction with the captured image, and flags each pixel
whose residual is large for its neighbourhood. It is hardened on ASAP7 at a
1.0 GHz compute clock in two levels: `ddc_tile`, hardened once and placed
eight times, and `ddc_top`, which holds the tiles, the feeders, the eight
lanes, the APB3 registers and all ten SRAMs.

![ddc_tile after routing](runs/tile_route_02.png)

The picture shows the routed `ddc_tile` (run `tile_route_02`), with its LVT,
RVT and SLVT cells in three colours. The placed top is in
`runs/top_place_03.png`.

## Status

The design is **not signed off**. `ddc_tile` passes `signoff` in full
(`SIGNOFF PASS ddc_tile`, run `tile_route_02`, reproduced on a rebuild,
figures in `runs/signoff.csv`). `ddc_top` routes to 0 violations (runs
`top_route_04`, `top_route_05`, `top_route_07` and `top_route_08`), but its ECO stage has
not completed, so the flow has no final top database or GDS and `ddc_top`
has no full sign-off run of its own. `signoff` on a copy of the routed top
without the ECO (run `top_route_04`) failed gatesim, ir, slack, clocks and
electrical, and passed the other checks, DRC and LVS among them. On the
routed tops of runs `top_route_07` and `top_route_08`, `signoff --only` read
3.03% of IR drop and still failed slack, clocks and electrical (setup
-166.2 ps, hold -59.2 ps in `top_route_08`); the gatesim fault is fixed in the
tile's RTL and passed 22 of 22 on the copy. `make signoff` from a clean
clone routed the top and was stopped in the top's ECO. The project's own
open items, each with its figure, are in `signoff/pending`. The figures
below come from the runs named in the table.

The table below gives each target of the specification against its measured
figure.

| Target | Specification | Measured | Source |
|--------|---------------|----------|--------|
| Compute clock, setup at SS | 1.0 GHz | tile +287 ps (sign-off, routed); top -166.2 ps routed, without the ECO | `tile_route_02`, `top_route_08` |
| Hold at FF | 8 ps uncertainty | tile +6.0 ps (sign-off, routed); top -59.2 ps routed, without the ECO | `tile_route_02`, `top_route_08` |
| Throughput | >= 7.3 pixels per cycle | 7.31 | `ddc_top_tb +test=workload` |
| Tile latency | 14 cycles, all tiles | 14, checked on every column | `ddc_tile_tb` |
| Testbenches, coverage, mutants | bit-exact; 90%; 26 of 30 and 14 of 20 | pass at both levels | `function_01`, `tile_route_02` |
| Tile cells | about 23,000 | 18,022 synthesized, 20,244 routed (1,802 hold buffers, 17 clones) | `tile_route_02` |
| Top cells | about 18,000 | 30,350 synthesized, 30,915 placed, 2,392 hold buffers after the tree | `top_route_03` |
| SLVT share | <= 28% | tile 7.7% routed, top 0.2% placed | `tile_route_02`, `top_route_01` |
| Tile utilization | 60% | 54.6% routed | `tile_route_02` |
| Channels | <= 10 um | 9.99 um between the tile rows, 10.008 um between the columns (9.972 um in the floorplan since, not yet placed) | `checks_01` |
| Stage balance | within 120 ps, routed tile | 95.6 ps | `tile_route_02` |
| Static IR drop | 0.75% tile, 1.75% top | tile passes sign-off; top 3.03% VDD, 2.94% VSS (routed, without the ECO) | `tile_route_02`, `top_route_07` |
| DRC, LVS | no error | tile passes sign-off; top passes on the copy without the ECO | `tile_route_02`, `top_route_04` |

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
| `make signoff` | both levels from the checkout to GDS, `signoff` on each, then the own checks; takes hours |
| `make route`, `make views` | both levels to GDS, the top with an ECO pass in each sign-off mode on its routed database; the hand-off views (GDS, LEF, Liberty at each corner, netlist, SPEF, SDC) under `build/views` |
| `make check-floorplan`, `make check-vt`, `make stage-slack`, `make clock-report`, `make scan-flush`, `make reset-x`, `make flat-timing` | the own checks |
| `make vectors` | rewrites the generated vectors in `tests/cases` from the model |

The hand-off's per-stage slack report is `build/ddc_tile/reports/stage_slack.txt`
and its list of cloned registers `build/ddc_tile/reports/cloned_registers.txt`.
The specification is `doc/spec.rst` (with the outlines proposed for the RTL
freeze in section 7.1), the ports and registers are in `doc/interface.rst`,
and the review findings with their tests are in `doc/design_review.rst`. Run
records are in `runs/`.
