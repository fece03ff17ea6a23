===========================
Ulladulla-DDC Design Review
===========================

1 Findings
==========

The plan was reviewed before any design work by working concrete cases through
it: ordinary operation, limits, errors and mode changes, and the budgets. The
revised plan was then reviewed again, which found five further cases, and the
revised bus plan once more at the RTL freeze (B1 to B5). Every
finding was fixed in the plan, and the fixes are part of the Ulladulla-DDC
Specification and the Ulladulla-DDC Interface. A finding is high when it gives
wrong results in normal operation or leaves a level unable to fit or route, and
medium when it fails in a corner case or leaves a budget short.

An entry in the last column names the testbench run, flow run or check that
covers the finding. The testbench runs named without "planned" pass under the
sign-off bench check of both levels (run records ``function_01`` and
``tile_route_02``). Entries marked planned have not been run yet, and a
check that ran and missed is marked as open. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The first intensity scale, ``(q * g + 2^22) >> 23``, gave a clear field
       an intensity of 8 at unity gain, so every clear pixel had a residual of
       about 4000 and was flagged.
     - high
     - ``i = min(4095, ((q * g + 8192) >> 14) + f)``, which gives 4064 for a
       clear field at unity gain.
     - ``ddc_top_tb +test=zones,fields`` (its ``fields`` part), ``ddc_tile_tb +test=extreme``
   * - R2
     - Settings copied at the database swath start reached the tiles and lanes
       while the last columns of the previous swath were in flight, so about 20
       pixels took the next swath's gain, E, T and F.
     - medium
     - A swath-start tag travels with columns, predictions and captured pixels,
       and each unit loads its settings as the tag passes.
     - ``ddc_top_tb +test=swaths``, ``ddc_tile_tb +test=basic``
   * - R3
     - Gain and flare are two APB writes about 30 ns apart, and a swath start
       between them ran a swath with the new gain and the old flare.
     - medium
     - A commit bit, a copy of the settings at the first accepted swath start
       after it, and a pending bit in the status.
     - ``ddc_top_tb +test=swaths``, with commits from 0 to 10 cycles before
       the swath start
   * - R4
     - The fetch counted from the top's row start while a tile flips its bank
       about six cycles later, so the first words for tile 0 could overwrite
       the set in use. A bench with one zone never shows it.
     - medium
     - Every coefficient write names its target bank, the tile asserts that no
       write reaches the bank in use, and the bench changes the zone on every
       row.
     - ``ddc_top_tb +test=zones,fields`` (its ``zones`` part), the tile's bank assertion in every run,
       ``ddc_tile_tb +test=late``
   * - R5
     - A counter behind a clock gate that opens only on accepted beats kept its
       value through a compute reset, because ``db_ready`` is low in reset, so
       the next swath was counted from column 37.
     - high
     - The clock gate wrapper ORs the synchronised reset into its enable.
     - ``ddc_top_tb +test=reset_compute``, four-state reset simulation of
       both levels from an all-unknown and three random start states
       (``make reset-x``, runs ``checks_01``, ``signoff_01`` and
       ``signoff_02``)
   * - R6
     - With ``scan_enable`` held at 0 in ``func`` and at 1 in ``shift``, no mode
       timed the change from shift to capture.
     - medium
     - ``shift`` holds only ``test_mode``, and ``scan_enable`` is free with an
       input delay.
     - sign-off timing of ``ddc_tile`` in both modes (run ``tile_route_02``),
       scan flush of both levels (run ``checks_01``), sign-off timing of the
       routed ``ddc_top`` in both modes (run ``signoff_02``: hold passes in
       both modes at every corner, +1.9 ps at FF; scan flush of the routed
       netlists on all 36 chains)
   * - R7
     - ``db_ready`` stayed high for one edge after the compute reset acted, so a
       beat was counted as sent and then lost. After ``presetn`` rose, an access
       in the first cycle could be missed with ``apb_pready`` held low.
     - medium
     - Each ready is its register ANDed with the inverse of the synchronised
       reset, ``apb_pready`` is low in reset, and an access may start in the
       first cycle after a reset.
     - ``ddc_top_tb +test=reset_compute``, ``ddc_top_tb +test=reset_apb``
   * - R8
     - A kernel set is eight APB writes spread over about three rows, and the
       table has no write mask, so rows fetched in between used a mix of old and
       new words.
     - medium
     - The table is written only while the comparator is stopped, a write at
       any other time completes with ``PSLVERR``, and a word is written as two
       halves, low first.
     - ``ddc_top_tb +test=kernel_write``
   * - R9
     - 23,000 cells filled 54% of the first 46 x 92 um tile, scan and routing
       growth took it to 62 to 71%, and the top had no room for a larger tile.
     - high
     - The tile is sized from its synthesized scan-cell area plus 20% at 60%,
       and the top is derived from it (first estimates 49 x 99 um and
       320 x 214 um).
     - routed utilization of ``ddc_tile``, 54.6% (run ``tile_route_02``)
       55.1% (run ``signoff_01``) and 55.3% (run ``signoff_02``), floorplan check in CI, outlines proposed for the freeze in the
       specification, section 7.1
   * - R10
     - 434 to 516 wires crossed a 25 um spine with 335 free M6 tracks, and the
       spine broke the 10 um channel limit.
     - high
     - The gap between the tile rows is a plain channel of at most 10 um, all
       top logic lies in the strips, and the buses run unrepeated on M6 over
       the tiles and on M4 in the channel.
     - global route of ``ddc_top`` without overflow (run ``top_route_01``),
       channel width check (run ``checks_01``, 10.008 um between tile
       columns, listed as open), detailed routing of ``ddc_top`` to 0
       violations (runs ``top_route_04`` and ``top_route_05``); open: the
       unrepeated nets between the strips break the slew limit on the
       routed top (400 pins in sign-off on a copy, run ``top_route_04``;
       455 with their guides on M6 and M7, run ``top_route_05``; 342 with
       the nets over 150 um on M6 and M7, run ``top_route_07``; 399 in the
       sign-off run ``top_route_09``, worst 597 ps on scan-enable pins whose
       repeater stood in the other strip), and the clock feed to the east
       strip crosses the tiles unrepeated (221 ps at FF at minimum width;
       a wide rule, judged at global routing in ``top_trials_03``, which
       the global router then put on M2 in the channel; routed with the
       long nets on M6 and M7 in trial ``top_trials_04``); 90 of the 174
       slew misses of the routed trial of ``top_trials_03`` were long nets
       driven by hold buffers. In run ``signoff_02`` the east feed on M6 and
       M7 left port skew at 34.3 ps (passes), and 106 pins still break the
       slew limit, all on long nets of 203 um or more at the minimum width
       with strong drivers or tile outputs (open; wider and spaced rules on
       them were refused by the long nets' global routing and slowed the
       detailed router fivefold, trial ``top_trials_05``)
   * - R11
     - A scan flip-flop at the slow corner takes 97 to 125 ps from clock to
       output in RVT, and about 30 ps of skew was left out, so a stage with
       867 ps of logic missed by 89 to 131 ps.
     - medium
     - LVT flip-flops named first in the flow, and about 780 ps of logic a
       stage.
     - per-stage slack report of the routed ``ddc_tile``, every stage at
       +289 ps or more (run ``tile_route_02``) and at +288.2 ps or more in
       the tile of ``make signoff`` (run ``signoff_01``), whose stages spread
       by 125.7 ps against the 120 ps balance rule; 104.2 ps with a 300 ps
       repair margin in trial ``tile_trials_01`` and in the tile of run
       ``signoff_02`` (passes)
   * - R12
     - The stage table ran from stage 0 to stage 13, which is 13 edges, while
       the captured queue was aligned for 14, so every lane compared a
       prediction with the captured pixel beside it.
     - medium
     - The latency is counted as edges from the stage-0 capture to the
       stage-14 capture.
     - ``ddc_tile_tb`` latency check in every run, ``ddc_top_tb
       +test=workload``
   * - R13
     - Every SRAM input needs 50 ps of hold at every corner, 22 ps more than a
       flip-flop gives at the fast corner, on about 1,370 pins, which needed
       2,700 to 6,800 buffers outside the top's budget.
     - medium
     - Write masks are tied high in the wrappers, the SRAM clock pins hang on
       the register tree with an early offset, and up to about 3,000 hold
       buffers are counted in the top's budget.
     - hold repair after the top's clock tree: 5,158 buffers in run
       ``top_route_01``, 2,392 in run ``top_route_03`` with each SRAM on a
       clock buffer of its own one level above its leaf; the top's cell
       count (listed as open); sign-off timing of the routed top without the
       ECO (runs ``top_route_04`` and ``top_route_09``), whose hold misses lie
       on the settings nets between the strips and at a scan-in pin, not at
       the SRAMs; run ``signoff_02`` passes hold in every mode and corner
   * - S1
     - A compute reset between a database swath start and its captured swath
       start left that captured swath to be matched with the next database
       swath, so every later swath was compared with the wrong image.
     - high
     - A captured swath is kept only if a database swath accepted since the
       last compute reset has no captured swath yet. Otherwise it is accepted
       and dropped, and ``cap_swath_dropped`` is set.
     - ``ddc_top_tb +test=reset_compute``, with a reset between the two swath
       starts
   * - S2
     - The captured input took H from the software registers, so a commit
       between the database and captured swath starts gave the captured swath
       another H than its database swath and misframed it.
     - high
     - The captured input takes H from the database input's copy for the same
       swath, passed with the match.
     - ``ddc_top_tb +test=swaths``, with a commit between the two swath
       starts
   * - S3
     - The kernel table could be written only while the comparator was
       stopped, but nothing stopped it, so with both streams always sending a
       write was refused forever or a swath could start in the middle of a set.
     - medium
     - A run bit. With ``run`` at 0 no new database swath start is accepted,
       and the table is written only with ``run`` at 0 and ``idle`` at 1,
       otherwise ``PSLVERR``.
     - ``ddc_top_tb +test=kernel_write``, with writes while stopped but not
       idle
   * - S4
     - The top's IR analysis left out the tiles' current, so the drop that the
       tiles cause in the top's grid was not counted against the top's 1.75%.
     - medium
     - Each tile's power from its own run is applied at its M5 supply pins,
       which is what the sign-off configuration does for a hardened block.
     - IR drop of ``ddc_tile`` in its sign-off run (run ``tile_route_02``);
       IR drop of the routed ``ddc_top`` with the tiles' power applied,
       8.23% on a copy (run ``top_route_04``), 3.03% with the denser mesh
       (run ``top_route_07``), 1.77% with the alternating bumps in the full
       sign-off run ``top_route_09``, 1.29% with the SRAM grid on a copy
       (``top_trials_03``) and 1.30% (VDD) and 1.27% (VSS) in the full
       sign-off run ``signoff_02`` (passes)
   * - S5
     - With the clock gates' test enable on ``test_mode``, every gate stayed
       open through capture, so no capture cycle tested a gate enable.
     - medium
     - The clock gates' test enable is ``scan_enable``, so a gate follows its
       functional enable in capture.
     - scan flush of both levels (run ``checks_01``), sign-off timing in
       ``shift`` and gate-level runs of ``ddc_tile`` (run ``tile_route_02``)
       and of ``ddc_top`` (run ``top_route_09``: gatesim 22 of 22, shift
       hold open at a scan-in pin; run ``signoff_02``: gatesim 22 of 22,
       shift hold passes)
   * - B1
     - A crossing that starts at a flip-flop alone slews past 320 ps beyond
       about 110 um of M6, and a 238 um crossing slews 340 to 720 ps. Scan
       links between the strips are the same.
     - high
     - Every crossing starts at a register at the strip's facing edge,
       followed by a BUFx16f (tile outputs: BUFx12f port buffers), and the
       top's scan chains stay inside one strip.
     - sign-off electrical check on the routed top at every corner, run
       ``signoff_06``: 15 pins over 320 ps at SS and 10 at TT and FF (worst
       444.6 ps, ends of nets of about 250 um over the tiles, and three tile
       inputs driven by an INVx1), against 13 pins and 378.3 ps in run
       ``signoff_04`` and 106 pins and 596.5 ps in run ``signoff_02``; open
       (``signoff/pending``)
   * - B2
     - A crossing on M4 in the channel (238 um, 4.8 kohm, 60 fF) has more RC
       than the M6 net that slewed 538 ps.
     - high
     - Long nets (150 um and more) are routed on M6 and M7 in a session of
       their own; M4 carries only shorter nets, and the edge registers stand
       within a few um of the channel.
     - per-layer lengths of the long nets in run ``signoff_04``: 519 nets,
       136,956 um, 77.5% on M6, 11.0% on M5, 10.7% on M7, 0.7% on M2 to M4;
       the electrical check as for B1
   * - B3
     - The 780 ps stage budget does not hold for a crossing stage, whose
       wire takes 90 to 145 ps and whose clock paths part near the root.
     - medium
     - Crossings are register to register with no logic between, and have
       their own budget (specification, section 8.2).
     - setup and hold of the top's sign-off, run ``signoff_06``: pass in
       both modes at every corner (+49.8 ps setup at SS, +6.1 ps hold at
       FF), with the crossings' capture pins padded to 45 ps of hold at
       global routing (C9)
   * - B4
     - Added register stages on the captured stream make the queue's ready
       loop about six cycles long, and a database pause of a row while the
       sensor keeps sending could overwrite unread pixels.
     - high
     - ``cap_ready`` comes from a credit count at the west input, and the
       minimum compute reset covers the return path.
     - ``ddc_top_tb +test=pause``: the database paused for 80 cycles with
       the captured stream at full rate, ``cap_ready`` holding it at 128
       pixels, and a compute reset in that state (commit ``0c7b9e4``)
   * - B5
     - A tile pitch that is not a whole number of a pin layer's track pitch
       puts the pins of some tiles off track.
     - medium
     - The tile's signal pins are on M3 (0.036 um pitch), every tile origin
       is on that grid, and the floorplan check tests each tile pin against
       the top's track of its layer.
     - ``tile_pin_tracks`` of the floorplan check, in CI on the top's
       floorplan, and its bad input (a tile moved by 18 nm)
   * - C1
     - The tile's timing model gives its latest clock-to-output, so the top
       read hold at the east tiles' ``pred_data`` 13.2 ps better than flat
       timing did, and its hold repair left -10.8 ps flat (run
       ``signoff_02``).
     - high
     - Each corner's abstract measures the ratio of the earliest arrival to
       the model's arc at every output, and the top's constraints derate the
       tile's arcs by the lowest ratio.
     - ``make flat-timing`` on the routed top of run ``signoff_04``
   * - C2
     - The lane's stage 3 to 4 path selected the context's threshold ahead of
       the product, about 930 ps of logic, and missed setup at the top by
       31.0 ps (run ``signoff_02``) and 6.5 ps (trial ``top_trials_05``).
     - medium
     - The threshold is selected and registered in stage 3, in every lane.
     - the top bench (commit ``a12a861``); setup of the top's sign-off in
       run ``signoff_04``, which passes
   * - C3
     - The APB toggle pair had no reset, so from an all-unknown start the
       first access left ``apb_pready`` unknown.
     - medium
     - Each domain's half of the handshake has a reset, and the
       specification states what a reset of either domain alone does to an
       access.
     - four-state reset check with APB traffic from the all-unknown start
       (``make reset-x``), ``ddc_top_tb +test=reset_compute`` and
       ``+test=reset_apb`` (commits ``acc94ef`` and ``0c7b9e4``)
   * - C4
     - At the frozen outline the east strip's cells needed 60% of its free
       rows and the west strip's 20%, so placement spread east cells into
       the west strip, the settle stacked them at the east strip's facing
       edge at up to 84% of the area, and global routing overflowed there
       (record ``top_route_11``).
     - high
     - The strips share the width that the tiles leave as their contents
       need it (west 38.016 um, east 57.420 um; specification, section
       7.1), the placement density is above the denser strip's need, and a
       crossing's output inverter stands with its capture register.
     - global routing of the top with no overflow (record
       ``top_route_11``, attempt 13, and runs ``signoff_03`` and
       ``signoff_04``); with C6, detailed routing ended with no violation
       and sign-off's routing, DRC and LVS checks pass (run ``signoff_04``)
   * - C5
     - Far clones of the tile's bank select, port registers on the tile's
       register tree, had a small clock buffer each on long wires from the
       leaf level, and stood 57.3 ps after the mean clock arrival against
       50 ps (record ``tile_route_04``).
     - medium
     - Far registers share buffers fed from a trunk two levels above the
       leaf (``flow/common/cts.tcl``).
     - sign-off clocks check of the tile, 38.3 ps at SS (record
       ``tile_route_05``)
   * - C6
     - The settle put the cells that placement left in the channels on one
       line 1 um inside each strip's edge, and the incremental placement
       after it moved nothing once every cell was placed (GPL-0156), so
       legalisation stacked 273 flip-flops of the tile buses and lanes at
       the east mouth of the channel between the tile rows (up to 77% in
       10 x 4 um windows); detailed routing left all its 296 markers behind
       that wall (run ``signoff_03``).
     - high
     - Each settled cell goes to the nearest 2 x 2.16 um bin into its strip
       that stays within 55% with it (``flow/ddc_top/global_place.tcl``).
     - placement figures and detailed routing of run ``signoff_04``: the
       mouth at 53.3% against 59.4%, and routing from 10,294 markers to 0 in
       seven iterations
   * - C7
     - The SRAMs read the top's worst static drop, 14.9 mV (2.13%) on VSS
       at the east SRAMs against the 1.75% share, with at most 6 mV in the
       logic beside them, as the core's M7 straps leave one of each rail
       over an SRAM (run ``signoff_04``).
     - high
     - M7 straps 2.7 um apart over each SRAM, joined to M6 and M8, in the
       SRAMs' grid (``flow/ddc_top/pdn.tcl``).
     - sign-off IR check of run ``signoff_05``: 1.48% on VDD and 1.47% on
       VSS (10.3 mV at the SRAMs), which passes
   * - C8
     - The tiles were shared between the two tile clock drivers by their
       origin, so the west driver took six tiles; the tree's repair put a
       BUFx24 behind it, and the net from that buffer to the six clock pins,
       which the long nets' route did not know, ran 161 um on M2: 427 ps of
       transition at ``u_tile_2/clk`` at SS, against which the tile's view
       asked 118 ps of setup at its scan inputs, and setup missed by 71.2 ps
       there (run ``signoff_05``).
     - high
     - The tiles go to the drivers by their centre, four each, and every net
       from a driver to the tile clock pins, traced through any buffer, is
       routed with the long nets on M5 to M7 (``flow/ddc_top/cts.tcl``,
       ``flow/ddc_top/long_nets.tcl``).
     - sign-off setup of run ``signoff_06`` at every corner in both modes;
       the tiles' clock pins read 70 to 212 ps at SS on that database
   * - C9
     - The clock balance counted the east branch's feed, 248 um of M6 under a
       wide rule, at a fifth of M6's resistance, but sign-off's extraction
       reads a wire at its layer's minimum-width resistance whatever its
       width: the feed took 120 ps at SS against 77 ps assumed, the east
       strip was clocked 66 ps after the west at FF, and crossings into the
       east strip missed hold by up to 14.0 ps at FF (runs ``signoff_04``
       and ``signoff_05``).
     - high
     - The balance counts the feed at M6's minimum-width rate, and each
       capture register of an untouchable net within 45 ps of hold at global
       routing takes a BUFx2 ahead of its pin, and more while it stays within
       45 ps (``flow/ddc_top/global_route.tcl``).
     - sign-off hold of run ``signoff_06`` at every corner in both modes
   * - C10
     - ``test_mode``, whose port stands on the top edge over the tiles, and
       the reset net to ``u_output_reset_sync`` each drove loads in both
       strips over 414 to 500 um of wire (466 ps and 374 ps of slew at SS,
       run ``signoff_05``).
     - medium
     - An input port in a strip gets a strong buffer beside it; each strip's
       loads of a port over the tiles, and the far strip's loads of a long
       net with loads in both strips, sit behind a BUFx12f of their own at
       that strip's facing edge (``flow/ddc_top/long_nets.tcl``).
     - sign-off electrical check of run ``signoff_06``: neither net's loads
       are among the pins over the limit; the far buffers' inputs, at the
       end of a 250 um crossing, are (item ``ddc_top:electrical``, open)
   * - C11
     - The tile's timing model (``write_timing_model``) gives its inputs no
       transition limit, so the top's sign-off judged no slew at the tile
       pins, though each drives the tile's own cells (320 ps). Read with the
       limit, 297 of the 1,152 tile inputs of run ``signoff_06`` were over
       it at SS, up to 593.4 ps: settings and coefficients that one BUFx16f
       in the west strip drives to all eight tiles, and column data to the
       far tile columns, over 220 to 320 um beside other buses.
     - high
     - The top's sign-off and the hand-off views read copies of the views
       in which every input but the clock carries 320 ps
       (``scripts/tile_limits.py``). The 94 inputs that a tile row shares
       pass through each tile to the next one in its row (feedthroughs,
       specification 8.2, commit ``0728102``), so no top net of them spans
       more than one hop of about 30 um; each feedthrough is a BUFx2 at
       its input pin and a BUFx4f at its own pin (commit ``eaf59fc``).
       Column data still runs from the west strip to every tile, and a bus
       over 210 um gets a second BUFx16f at the strip's facing edge near
       the channel (commit ``707e186``). Feeding a feedthrough from its
       input port with its first buffer left to repair raised the pin's
       capacitance eightfold and was taken back (``top_trials_07``). A
       buffer at the far strip for each net's far tile loads (record
       ``top_trials_06``) and bus drivers moved to the channel's mouth
       (``top_trials_07``) were tried and not kept.
     - sign-off electrical check of run ``signoff_12``: no shared tile input
       is over the limit, 16 column data inputs of tiles 3 and 7 are
       (324.9 to 424.7 ps; item ``ddc_top:electrical``, open); the tile
       bench's feedthrough check; ``scripts/tile_limits_bad.sh`` in
       ``make ci``
   * - C12
     - Over the tiles the long nets run side by side at the minimum spacing,
       and sign-off's extraction gives a median 53% of their capacitance to
       the nets on the neighbouring tracks (run ``signoff_09``): a crossing
       of 259 um had 66.5 fF, 55.1 fF of it coupling, and 498.6 ps of slew,
       where one of 245 um without neighbours had 24.6 fF.
     - high
     - Closing every other M6 track over the tiles (commits ``799ef59``
       and ``f3b5ac1``) moved the long nets into the channel and onto M5
       in the strips and was taken out again (commit ``f826ef4``). No fix
       is in place.
     - sign-off electrical check of run ``signoff_12``: 25 pins over at SS,
       worst 424.7 ps; the coupling figures in record ``top_trials_09``,
       section 1 (item ``ddc_top:electrical``, open)
   * - C13
     - The east strip's clock comes over about 260 um of wire, and the west
       strip's matching delay is cells, so at FF the east strip is clocked
       later than the west (the worst crossing's capture register 78 ps
       after its launch register in run ``signoff_09``), while the flow's
       hold repair read the crossings on their unlifted routes.
     - high
     - Each crossing's capture register is judged for hold with an estimate
       of its lifted wire delay and padded to 20 ps (commit ``799ef59``,
       specification 8.2). The feed keeps a wide rule on M6 and M7 through
       detailed routing (commit ``f826ef4``), since routed at minimum width
       in run ``signoff_10`` it ran 453 um and the east strip was clocked
       about 277 ps late.
     - sign-off slack and clocks checks of run ``signoff_12`` (commit
       ``f826ef4``'s flow and the top's ECO stage): every crossing holds,
       hold passes at every corner in both modes and the port skew
       passes
