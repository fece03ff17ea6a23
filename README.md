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

The design is **not signed off**. `make signoff` from a clean clone (run
`signoff_02`, started at commit `406be4d` and resumed at `6c2da46` and
`b91a761`) built both levels to GDS and views and ran `signoff` on each in
both modes. The tile passes: `SIGNOFF PASS ddc_tile: 26 passed`, and its
own stage-balance check passes (104.2 ps against 120 ps). The top fails:
`SIGNOFF FAIL ddc_top: 23 passed; failed: routing, drc, lvs, slack,
electrical, record`. Its misses are setup at SS (-31.0 ps on 6 endpoints of
one lane), slew on 106 pins of long nets between the strips and the tiles,
and two shorts that detailed routing left in one spot of the east strip;
hold, port skew, clock slew, IR drop, bench, coverage, mutants, gatesim,
equivalence and crossings pass there. With the 80 ps setup margin at global
routing of commit `89212da`, a trial from that run's tree
(`top_trials_05`) routed without a violation, and the top's full sign-off
run on it reads `SIGNOFF FAIL ddc_top: 26 passed; failed: slack,
electrical, record`: setup -6.5 ps on 3 endpoints, and the same 105 slew
pins; routing, LVS and DRC pass there. The project's own open items, each
with its figure, are in `signoff/pending`. The figures below come from the
runs named in the table.

The table below gives each target of the specification against its measured
figure.

| Target | Specification | Measured | Source |
|--------|---------------|----------|--------|
| Compute clock, setup at SS | 1.0 GHz | tile +276.1 ps; top -31.0 ps (6 endpoints), -6.5 ps (3) with commit `89212da` | `signoff_02`, `top_trials_05` |
| Hold at FF | 8 ps uncertainty | tile +5.8 ps; top +1.9 ps | `signoff_02` |
| Throughput | >= 7.3 pixels per cycle | 7.31 | `signoff_02` (sign-off bench) |
| Tile latency | 14 cycles, all tiles | 14, checked on every column | `ddc_tile_tb` |
| Testbenches, coverage, mutants | bit-exact; 90%; 26 of 30 and 14 of 20 | pass at both levels, with surviving mutants listed in `signoff/pending` | `signoff_02` |
| Tile cells | about 23,000 | 17,755 synthesized, 20,043 routed | `signoff_02` |
| Top cells | about 18,000 | 30,332 synthesized, 35,428 routed | `signoff_02` |
| SLVT share | <= 28% | tile 8.7%, top 0.8%, routed | `signoff_02` |
| Tile utilization | 60% | 55.3% of the free core area, routed (`make check-floorplan`) | `signoff_02` |
| Channels | <= 10 um | 9.99 um, no cells between the tiles | `signoff_02` (`make check-floorplan`) |
| Stage balance | within 120 ps, routed tile | 104.2 ps | `signoff_02` |
| Static IR drop | 0.75% tile, 1.75% top | tile passes sign-off; top 1.30% VDD, 1.27% VSS | `signoff_02` |
| Clock slew | 60 ps at TT | tile passes sign-off; top 55.6 ps | `signoff_02` |
| Port skew | 50 ps | top 34.3 ps at SS | `signoff_02` |
| Slew | 320 ps | tile passes; top 596.5 ps, 106 pins over at SS | `signoff_02` |
| DRC, LVS | no error | tile passes; top: two shorts (M2, M4) and M4.AUX.3 twice; pass with commit `89212da` (the deck ran on 161 of the top's 805 windows) | `signoff_02`, `top_trials_05` |

## Outlines proposed for the freeze

| Level | In use | Proposed | Derivation |
|-------|--------|----------|------------|
| `ddc_tile` | 54.648 x 107.460 um | 52.056 x 102.060 um (2:1) | routed cell area 2,982.5 um2 without fill and taps (`tile_route_02`; 2,964.9 um2 in `signoff_02`) at 60% is 4,971 um2 of core, 49.896 x 99.900 um on the site and row grid, plus the 1.08 um margin |
| `ddc_top` | 344.304 x 229.500 um | 333.576 x 218.700 um (1.53:1) | four tiles, three 9.972 um channels and strips of 45.36 and 50.04 um across; two tile rows, a 9.99 um channel and 2.16 um edge margins up |

The derivation is in `doc/spec.rst`, section 7.1. The strips keep their
minimum of 95 um together, so the top cannot come closer to 1.5:1.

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
