================================
Ulladulla-DDC Integration Notes
================================

1 Design
========

Ulladulla-DDC is the die-to-database comparator of one sensor channel of the
mask inspection image processor, hardened on ASAP7 at a 1.0 GHz compute clock.
It is delivered as one hard block, ``ddc_top``, which holds eight instances of
the hard tile ``ddc_tile``, the top logic in two strips and ten SRAMs. The
chip sees ``ddc_top`` only. The tile's views are delivered as well, because
the top's views are built on them.

The function, ports and registers are given in the Ulladulla-DDC
Specification and the Ulladulla-DDC Interface. This document gives what the
chip needs to place, supply, clock, reset, test and time the block.

The block is not signed off. Release 1.0 rests on run ``signoff_07``
(``make signoff`` from a clean clone at the frozen outlines of section 2,
with the stages up to the top's clock tree taken from a build of the same
inputs), which gave ``SIGNOFF PASS`` for the tile and ``SIGNOFF OPEN`` for
the top, whose open items are listed in section 13: the top routed to the
end with no violation and passes DRC, LVS, static IR drop, and setup and
hold in both modes at every corner, and misses the slew limit at 328 pins
at SS, 314 of them tile inputs (section 3.2). Runs ``signoff_04`` to
``signoff_06`` are the clean runs before it. Every measured figure below
names the run that made it.
Figures that name run ``signoff_02`` were measured on the outlines in use
before the RTL freeze (top 341.928 x 227.340 um, tile 54.216 x 106.380 um)
and have not been measured again at the frozen outlines.

2 Outline
=========

The outlines are frozen (Ulladulla-DDC Specification, section 7.1). They are
listed below with the placement grid of the tile inside the top.

========  =======================  ==========  ========  ==============================================
Level     Size (um)                Area (um2)  Aspect    Notes
========  =======================  ==========  ========  ==============================================
top       333.576 x 218.700        72,953      1.53:1    rows from y = 2.16 to 216.54 um
tile      52.056 x 102.060         5,313       1.96:1    core 49.896 x 99.900 um, 1.08 um margin
========  =======================  ==========  ========  ==============================================

The regions of the top follow from its floorplan script
(``flow/ddc_top/floorplan.tcl``) and are given below, with x and y measured
from the top's lower left corner.

===================  ==========================  ===================================================
Region               x (um)                      Contents
===================  ==========================  ===================================================
West strip           0 to 38.016                 four row-delay SRAMs and the kernel table at the
                                                 west edge, input stages, feeders, APB registers
Tiles, south row     38.016 to 276.156           tiles 0 to 3 at y = 2.160, orientation R0
Tiles, north row     38.016 to 276.156           tiles 4 to 7 at y = 114.210, orientation MX
Channels             9.972 between tile columns  plain routing, no cells, 9.99 um between the rows
East strip           276.156 to 333.576          five SRAMs at the east edge, lanes, output stage
Keep-out             309.576 to 333.576          y from 194.700 to 218.700 (section 4)
===================  ==========================  ===================================================

The tile pitch is 62.028 um, a whole number of tracks of the tile's pin layer
(M3, 0.036 um), so every tile's pins lie on the top's track grid.

3 Pins and Layers
=================

3.1 Top Pins
------------

Every signal pin of the top lies on one of three edges, as listed below. The
positions within each span are chosen by the pin placer and are read from
the LEF of each build. The counts follow the top's pin script at the RTL freeze.
The chains are numbered as in section 9.2.

==================  =======  ======  ===============================================================
Edge                Layer    Pins    Ports and span
==================  =======  ======  ===============================================================
west                M6       155     ``db_*``, ``clk``, ``rst_n`` and ``cap_*``, in the gaps between
                                     the SRAMs
east                M6       139     ``defect_*``, from y = 0 to 192.7 um, south of the keep-out
north, west strip   M5       119     ``pclk``, ``presetn``, ``apb_*``, chains 0 to 7, 16 to 23, 32
                                     and 35
north, tiles        M5       2       ``test_mode`` and ``scan_enable``
north, east strip   M5       36      chains 8 to 15, 24 to 31, 33 and 34, ending 2 um west of the
                                     keep-out
==================  =======  ======  ===============================================================

Pins stand at least 0.128 um apart, and the west and east pins keep clear of
the spans of the M6 supply straps that reach those edges. The south edge has
no pins.

3.2 Tile Pins
-------------

All 254 signal pins of the tile are on M3 at its north edge, which faces the
channel between the tile rows, at least 0.144 um apart. Inside the top the
north row is mirrored (MX), so its pins face south. The supply pins are the
tile's M5 straps. The 94 inputs that a tile row shares enter at the west
end of the edge, and their feedthroughs leave 32.544 um further east in
the same order, so that the net from a tile to the next in its row is one
hop of about 29.5 um across the channel between them. The Liberty views
give each feedthrough a combinational arc from its input. The tile is
closed with 15 fF on each feedthrough (that hop measured 3.7 to 11.3 fF of
wire in run ``signoff_08``, plus the next tile's pin) and 60 fF on every
other output.

The tile was closed with a BUFx4 driving each input (its SDC), and its
inputs drive its own cells, whose library limit is 320 ps. Inside the top
the settings and coefficients reach all eight tiles from one BUFx16f in
the west strip, and the far columns' column data come from the west strip
too, so 314 tile inputs see 320 to 552 ps at SS (run ``signoff_07``; none
in tiles 0 and 4). The tile's hand-off Liberty views carry the 320 ps
limit on every input but the clock (``scripts/tile_limits.py``); the
timing model that the flow writes has none.

3.3 Routing and Supply Layers
-----------------------------

The layers that each level uses are given below. The abstract LEF of each
level obstructs every layer it uses over the outline, less a margin of up to
2.16 um at some edges where the block has no shapes and, at the top, less the
keep-out (section 4), so a parent routes over the block only on the layers
above those.

=======  =================  ================================================  ======================
Level    Signal routing     Supply                                            LEF obstruction
=======  =================  ================================================  ======================
top      M1 to M7           M1 and M2 rails, M5 to M7 straps, M8 and M9 mesh  M1 to M9
tile     M1 to M5           M1 and M2 rails, M5 straps (the supply pins)      M1 to M5
=======  =================  ================================================  ======================

M8 and M9 carry no signals. The top's own buses between the strips and the
tiles run on M6 and M7 over the tile rows and on M4 in the channel between
them.

4 Keep-Out
==========

The northeast corner of the top holds a 24 x 24 um keep-out for the chip's
process and temperature monitor (Ulladulla-DDC Specification, section 7.2).
The block places no cell, row or rail in it and no wire of its own on M1 to
M4, which are left to the monitor and its connections from the north and
east edges. The block's supply grid runs across it above M4. The table below
gives the block's shapes inside the keep-out in the routed top of run
``signoff_11``.

=======  ===================================================================
Layer    Use by the block inside the keep-out
=======  ===================================================================
M1       none
M2       none
M3       none
M4       none
M5       VDD and VSS straps (4 each), vias to M6
M6       VDD and VSS straps (4 each), vias to M7
M7       VDD and VSS straps (2 each), vias to M8
M8       VDD and VSS mesh (2 each), vias to M9
M9       VDD and VSS mesh (3 and 2), the supply pins
=======  ===================================================================

No signal wire of the block enters the keep-out in that run. The flow
obstructs only M1 to M4 there, so the top's router may use M5 to M7 over it
in another run, and the monitor must not rely on M5 and above.

The top's LEF shows the same. It leaves the keep-out free on M1 to M4 and
on the cuts V1 to V3, and obstructs M5 to M9 there only where the block has
a wire or via (40, 56, 28, 22 and 15 rectangles in run ``signoff_11``). Over
the rest of the outline every used layer is obstructed whole.

5 Power
=======

5.1 Supply Pins and Bumps
-------------------------

The block has one supply pair, VDD and VSS, at 0.7 V nominal. Its supply pins
are the M9 straps of the top's mesh, 1.8 um wide, one pair every 10.8 um,
running north to south over the whole die. The abstract LEF also marks the
ends of the M1, M2, M6 and M8 supply wires at the die edge as pin shapes. The
chip connects at the M9 straps only.

The block is analysed with 16 um supply bumps on a 21.6 um grid centred on
the die, with the rails alternating along every row and every column, so
each rail has a bump in every row and column. A bump feeds every M9 strap of
its rail that lies wholly under it. On the frozen outline this grid holds
15 columns and 10 rows, 150 bumps. The feed points are written by
``scripts/bump_sources.py`` into ``signoff/ddc_top.bumps.toml``, and
``make check-bumps`` compares them with the floorplan; it passed on the
frozen outline in run ``signoff_04``.

5.2 IR Drop
-----------

The specification's limit of 2.5% static drop on each rail is shared between
the levels as shown below (Ulladulla-DDC Specification, section 7.4). Both
levels are analysed with ideal supplies, the top at the bump feed points of
section 5.1 and each tile at its own M5 supply pins, and the SRAMs are given
2 mW each. The top's figures come from sign-off in run ``signoff_07``, with
M7 straps 2.7 um apart over each SRAM (2.13% on VSS without them, run
``signoff_04``), and the tile's from run ``signoff_02``.

=======  ========  =============  =============  ==================================
Level    Share     VDD measured   VSS measured   Worst point
=======  ========  =============  =============  ==================================
tile     0.75%     0.144%         0.121%         clock buffer of stage 5
top      1.75%     1.482%         1.466%         SRAMs
sum      2.50%     1.626%         1.587%
=======  ========  =============  =============  ==================================

The two shares take up the whole 2.5%, so no part of the block's limit is
left to the chip. The drop in the chip's package, bumps and any grid above
M9 is outside the block's analysis and must be held by the chip's own budget.
The 0.87% that the block did not use (runs ``signoff_07`` and
``signoff_02``) is a margin of those runs, not a share that the chip can
claim.

Sign-off's power of the top on the workload run at TT is 128.8 mW, which
counts each tile at the 5.98 mW of the tile's own sign-off (run
``signoff_07``). Both the top's power and its IR
drop are estimates, because the SRAM power is the stated 2 mW per macro.

6 Clocks
========

The block has two clocks, which are asynchronous to each other in both
modes. Their periods are given below (Ulladulla-DDC Specification, section
6.1).

=========  ========  ===========  ===========  =========================================
Clock      Pin edge  ``func``     ``shift``    Use
=========  ========  ===========  ===========  =========================================
``clk``    west      1.0 ns       10 ns        compute, streams, defect output, tiles
``pclk``   north     5.0 ns       10 ns        APB3 slave and scan chain 35
=========  ========  ===========  ===========  =========================================

The only paths between the clocks are the APB request and acknowledge
handshake, whose held bits are bounded to one compute period with hold
removed. The clock insertion delays of the routed top, from the clock pin to
the sinks, are given below (``make clock-report``, and the mean that the
port budgets count from as sign-off's clocks check reads it, run
``signoff_07``). The Liberty views carry the same trees as clock tree path
arcs.

=======  ============================  ==========  ==========  ==========
Clock    Sinks                         SS ps       TT ps       FF ps
=======  ============================  ==========  ==========  ==========
clk      registers, mean               466.9       358.1       296.6
clk      registers, latest             500.3       376.0       313.6
clk      mean for the port budgets     457.2       351.3       291.5
clk      tile clock pins, mean         244.8       201.6       178.7
pclk     registers, mean               132.8       94.8        74.2
=======  ============================  ==========  ==========  ==========

7 Ports
=======

7.1 Port Registers
------------------

Every input and output of the top is registered at the port, except the
clocks, the resets, ``test_mode``, ``scan_enable`` and the scan ports
(Ulladulla-DDC Interface, section 1.1). ``db_ready``, ``cap_ready`` and
``defect_valid`` each pass one AND gate after their register, with a
synchronised reset, so that no port accepts a transfer in reset. Run
``signoff_04`` has 299 port registers in ``clk`` and 80 in ``pclk``. Their
clock arrivals lie within 33.6 ps of their mean at SS in ``clk`` (35.2 ps
at FF; limit 50 ps) and within 2.2 ps in ``pclk``.

7.2 Port Budgets
----------------

The external delays that the block meets are given below (Ulladulla-DDC
Specification, section 8.3). Each is counted from the clock edge at the mean
arrival of the port registers of section 6, not from the clock pin, so the
chip's registers that face these ports must be clocked at that latency, as
in a tree balanced with the block's. Every minimum external delay is 0,
inputs are driven by ``BUFx4_ASAP7_75t_R`` and every output drives 10 fF.

======================================  =========  ======================  ======================
Ports                                   Clock      Input delay (max)       Output delay (max)
======================================  =========  ======================  ======================
``db_valid``, ``db_data``,              ``clk``    450 ps                  400 ps (``db_ready``)
``db_swath_start``, ``db_zone``
``cap_valid``, ``cap_data``,            ``clk``    500 ps                  400 ps (``cap_ready``)
``cap_swath_start``
``defect_*``                            ``clk``    none                    400 ps
``apb_*``                               ``pclk``   2.5 ns                  2.5 ns
``scan_in``, ``scan_out`` 0 to 34       ``clk``    300 ps                  300 ps
``scan_in``, ``scan_out`` 35            ``pclk``   300 ps                  300 ps
``scan_enable`` (``shift`` only)        both       300 ps                  none
``rst_n``, ``presetn`` (``shift``)      own clock  300 ps                  none
======================================  =========  ======================  ======================

In ``func`` the two resets are bounded to 1 ns into their synchronisers and
carry no hold check, and ``test_mode`` and ``scan_enable`` are constant.

8 Resets
========

Both resets are asynchronous, active low, and synchronised in their own
clock by two flip-flops with synchronous assertion and release (Ulladulla-DDC
Specification, section 6.2). Both clocks must run during a reset. The minimum
lengths are given below.

=================  ============================  ================================================
Reset              Minimum low time              Effect
=================  ============================  ================================================
``rst_n`` alone    4 ``clk`` cycles              every ``clk`` register, SRAM contents kept
``presetn`` alone  4 ``pclk`` cycles             APB side back to idle
both together      4 ``pclk`` cycles (20 ns)     both domains, SRAM contents kept
=================  ============================  ================================================

``db_ready`` and ``cap_ready`` fall at most three ``clk`` edges after
``rst_n`` falls. The outcomes at the ports, including a reset in the middle
of a transfer, are given in the Ulladulla-DDC Interface, section 8.

At power-up the block is brought up in the order below.

1. Supplies settle with ``test_mode`` and ``scan_enable`` at 0.
2. ``clk`` and ``pclk`` run while ``rst_n`` and ``presetn`` are held low
   together for at least 4 ``pclk`` cycles.
3. The resets are released, in either order. An APB access that reaches the
   compute side while it is still in reset completes with ``apb_pslverr``.
4. Software writes the kernel table, whose contents are undefined after
   power-up and kept through every reset, then the settings and a commit,
   and then sets ``run`` (Ulladulla-DDC Interface, section 5).

9 Test
======

9.1 Modes
---------

The block has two timing modes, set by the pins below (Ulladulla-DDC
Specification, section 6.3).

==========  ===============  =================================================================
Mode        ``test_mode``    ``scan_enable``
==========  ===============  =================================================================
``func``    0                0
``shift``   1                1 to shift and 0 to capture, changed only while both clocks stop
==========  ===============  =================================================================

Every clock gate takes ``scan_enable``
as its test enable, so all gates are open while the chains shift and follow
their own enables in a capture cycle. With ``test_mode`` at 1 both reset
synchronisers are bypassed, and ``rst_n`` and ``presetn`` drive their reset
nets directly. This is the only use of ``test_mode``.

9.2 Scan Chains
---------------

The block has 36 chains, each in one clock domain, with no chain ending on
the first stage of a synchroniser (Ulladulla-DDC Specification, section 6.4).
Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. Every link goes from a
``QN`` output to the next ``SI``, so a chain inverts once per flip-flop. The
lengths below, and whether a chain inverts as a whole, were traced from the
routed netlists of run ``signoff_04`` by the scan flush simulation, which
shifted a pattern through all 36 chains without error.

====================  ========  =====================  ==========  ==============
Chains                Clock     Contents               Length      Inverts
====================  ========  =====================  ==========  ==============
4t (t = 0 to 7)       ``clk``   tile t, chain 0        644         no
4t+1                  ``clk``   tile t, chain 1        661         yes
4t+2                  ``clk``   tile t, chain 2        644         no
4t+3                  ``clk``   tile t, chain 3        641         yes
32                    ``clk``   top, west to east      1,745       yes
33                    ``clk``   top, east strip        2,244       no
34                    ``clk``   top, east strip        2,244       no
35                    ``pclk``  top, APB side          88          no
====================  ========  =====================  ==========  ==============

The lengths and inversions change with every build, because chains are
stitched after placement and each cloned register adds one flip-flop and one
inversion to its chain (section 10). The chip's test program must be
generated from the delivered netlist.

10 Cloned Registers
===================

The drivers of large fanouts are cloned after placement (Ulladulla-DDC
Specification, section 4.3). A clone of register R is named ``R_cloneN``,
with N counting in chain order, and the inverter that serves its inverted
loads ``R_cloneN_q_inverter``. In run ``signoff_02`` the tile's bank select
(``stage01_bank``) was split into the original and 17 clones driving 30 or
31 loads each, 548 in all, and the top cloned no register.
``scripts/clone_report.tcl`` lists every clone from a routed database, with
its original, its loads, their centroid and bounding box, and the level.

11 Hand-Off Views
=================

11.1 Views
----------

``make views`` builds both levels to GDS and copies their views into
``build/views/ddc_top`` and ``build/views/ddc_tile``. The views are listed
below.

============  ===============================  ==============================================================
View          File                             Content
============  ===============================  ==============================================================
GDS           ``final.gds``                    routed layout with the cell layouts, and in the top the
                                               tile's layout. The SRAM cells are empty, because the
                                               platform has no layout for them.
LEF           ``LEVEL.lef``                    abstract with pins, supply pins and obstructions (section 3)
Liberty       ``LEVEL_slow.lib``               SS, 0.63 V, 100 C
Liberty       ``LEVEL_typical.lib``            TT, 0.70 V, 25 C
Liberty       ``LEVEL_fast.lib``               FF, 0.77 V, 0 C
Netlist       ``final.v``                      routed netlist with scan chains and clones
SPEF          ``final.spef``                   extracted parasitics, from the one set of extraction rules
                                               that ASAP7 has for every corner
SDC           ``LEVEL.sdc``                    constraints of both modes (section 11.2)
============  ===============================  ==============================================================

Each Liberty view is written by ``write_timing_model`` in an OpenROAD session
of its own, and ``make views`` then gives every input but the clocks a
``max_transition`` of 320 ps, the cells' limit, which the model leaves out
(``scripts/tile_limits.py``). Each session loads only its corner's
libraries, because a session with several corners loaded gives every view
the slow clock-to-output. The
sessions read the routed SPEF and the SDC in ``abstract`` mode, which is
``func`` without the input driving cell, since the model would otherwise
count that driver into every arc. The Liberty views therefore model
``func`` only. ``test_mode`` and ``scan_enable`` carry no arcs, and ``shift``
is signed off inside the block.

11.2 Constraints
----------------

One SDC file per level holds both modes. The mode is chosen by the
environment variable ``SIGNOFF_MODE`` or ``SDC_MODE`` (``func`` or
``shift``) before the file is read, and ``func`` is the default. The file
sources ``/opt/signoff/sdc.tcl`` of the sign-off installation, which counts
the port budgets from a register near the mean clock arrival
(``-reference_pin``), so it reads only where that file is installed and on
the block's own routed database.

11.3 Liberty Against Flat Timing
--------------------------------

The table below compares a few port paths of the top through its Liberty
view with the same paths timed flat on the view's own routed database and
SPEF, at each corner (``make lib-vs-flat``, run ``signoff_07``). Flat, each
input has an input delay of 0 and each output an output delay of 0 and a
load of 11.52 fF, a table index of the view, with the clock uncertainty set
to 0, which a view does not hold; a setup or hold figure is the
constraint that the view states against ``clk`` or ``pclk`` at the pin, and
a clock-to-output figure the time from the clock pin to the port. A
negative difference means that the view is easier than flat timing.

==============================  ================  =======  ===========  ===========  ==============
Port                            Check             Corner   Liberty ps   Flat ps      Difference ps 
==============================  ================  =======  ===========  ===========  ==============
``db_data[0]``                  setup             SS       -215.7       -182.7       -33.0         
``db_data[0]``                  hold              SS       256.1        289.5        -33.4         
``cap_data[0]``                 setup             SS       -228.0       -194.3       -33.7         
``cap_data[0]``                 hold              SS       271.3        304.6        -33.3         
``defect_data[0]``              clock to output   SS       633.0        668.2        -35.2         
``apb_prdata[0]``               clock to output   SS       272.2        285.7        -13.5         
``db_data[0]``                  setup             TT       -184.6       -160.8       -23.8         
``db_data[0]``                  hold              TT       213.9        238.1        -24.2         
``cap_data[0]``                 setup             TT       -195.0       -170.7       -24.4         
``cap_data[0]``                 hold              TT       225.2        249.9        -24.7         
``defect_data[0]``              clock to output   TT       474.7        501.2        -26.5         
``apb_prdata[0]``               clock to output   TT       188.2        197.5        -9.3          
``db_data[0]``                  setup             FF       -160.8       -142.2       -18.6         
``db_data[0]``                  hold              FF       186.3        205.2        -19.0         
``cap_data[0]``                 setup             FF       -170.9       -151.9       -19.0         
``cap_data[0]``                 hold              FF       196.2        215.6        -19.4         
``defect_data[0]``              clock to output   FF       384.5        406.1        -21.6         
``apb_prdata[0]``               clock to output   FF       141.3        148.3        -7.0          
==============================  ================  =======  ===========  ===========  ==============

Every view is easier than flat timing by 3 to 5% of the path (7 to 35 ps):
the views hold no on-chip variation derate, and the flat figures carry the
specification's 5% (``set_timing_derate`` 0.95 and 1.05 on cells and nets).
The chip's constraints should derate the block's arcs as its own cells, as
the top does for the tile's views.

One comparison at the tile's boundary exists. In run ``signoff_02`` the hold
of the east tiles' ``pred_data`` outputs (``u_tile_3``, ``u_tile_7``) into
``u_prediction_rows/first_data`` read +2.4 ps at SS through the tile's
Liberty view and -10.8 ps flat, 13.2 ps apart (``make flat-timing``). The
top's constraints now derate the views' arcs for hold by the abstract's
measured ratio, and in run ``signoff_04`` the view is the pessimistic one:
``u_tile_0/pred_data[4]`` into ``first_data[4]`` read -7.4 ps at SS in
sign-off and +9.7 ps flat (``u_tile_4/pred_data[48]``: +13.3 ps flat).
Flat timing of that run fails inside the tiles instead, on scan-in paths.
In run ``signoff_07``, with
the tiles' clock pins at 70 to 220 ps of transition, flat timing passes
setup at every corner and hold at SS and TT, and misses hold at FF by up
to 7.5 ps (TNS -50.3 ps) at 24 scan inputs inside the tiles, 21 of them
in tiles 1 and 5, the two whose clock pins see the slowest edges (220 and
217 ps at SS). In run ``signoff_08``, with the tiles' clock arrivals at
237.5 to 266.5 ps at SS, flat timing passes at every corner in both modes
(hold +1.1 ps at FF), while sign-off on the views reads -0.6 ps at FF at
the top's scan input into tile 6.

12 Estimates
============

Both SRAM macros have a typical Liberty view only, so every corner reads the
TT view with a 10% derate in place of the 5% of the cells (Ulladulla-DDC
Specification, section 5.1). The figures below rest on that view and are
estimates.

- Every timing figure of the top, at every corner, on a path that starts or
  ends at an SRAM, including the SRAM read data (218 ps after the clock at TT)
  and the 50 ps hold at the SRAM inputs.
- The top's power and static IR drop (section 5.2), which use the stated
  2 mW for each SRAM.

No tile figure rests on an SRAM model. The top's Liberty views hold no arc
through an SRAM, because every port of the top is registered.

13 Open Items
=============

The open items that affect integration are listed below with their best
figure. The full list is kept in ``signoff/pending``.

=================  ===================================================================  ====================
Item               Figure                                                               Run
=================  ===================================================================  ====================
tile inputs        16 column data inputs of tiles 3 and 7 over the 320 ps slew limit    ``signoff_12``
                   at SS, 324.9 to 424.7 ps, and ``u_tile_3/scan_in[0]`` (323.0 ps);
                   the shared inputs pass through the tiles and none is over
                   (section 3.2)
``top_slew``       8 other pins over the limit at SS, 320.7 to 367.1 ps: two crossing   ``signoff_12``
                   capture buffers, two wire buffers, two bus repeaters' inputs, a
                   long-net driver and a far-load buffer
``tile clocks``    the tiles' clock pins see 39.3 to 120.0 ps of transition at SS       ``signoff_12``
                   (``make clock-report``); on each side the two far tiles share one
                   BUFx16f over about 92 um
port reference     the flow's stages before the top's ECO stage count the port          ``signoff_11``
                   budgets from a reference register chosen before parasitics are
                   read (13.4 ps late at SS); the ECO stage reads the SDC again with
                   its SPEF and repairs hold at every corner
views              the Liberty views hold no on-chip variation derate (section 11.3)    ``signoff_07``
SDC                the SDC needs the sign-off installation's ``sdc.tcl``                none
=================  ===================================================================  ====================
