=====================================================================
Run top_route_07: denser mesh, port groups balanced, setup lost at global route
=====================================================================

Both levels at commit ``e801e58`` from a clean clone (``make signoff``, 8
threads), and the same flow in the working build, which gave identical
figures up to detailed routing and was stopped there.

Tile
====

The tile's ``bank_in_use`` assertion now waits for a first reset. The
rebuilt tile netlist differs from that of ``tile_route_02`` only in the
source-line attributes, so the tile's results are those of
``tile_route_02``.

Gate-level simulation of the top
================================

``signoff run signoff/ddc_top.toml --only gatesim`` on the copy of run
``top_route_04`` (its synthesized and routed netlists), with only the tile
RTL replaced::

    PASS  gatesim      22 of 22 items passed, 165 s

The same check had failed all 22 runs there, at the first clock edge.

Clock tree
==========

A third balance loop brings each sink group that clocks registers on the clk
ports' paths to within half a delay stage of their mean. On the clone
database of ``top_route_06`` it moved the groups' offsets from -25.9 to
+15.9 ps to -8.5 to +13.7 ps (2,763 hold buffers after the tree, against
2,664). In this run the groups already lay within -9.9 to +7.3 ps and it
changed nothing. The tree took 2,650 hold buffers.

Global routing
==============

The setup repair reached +10 ps, and after its settle -50.5 ps. The hold
rounds then followed::

    [INFO RSZ-0046] Found 869 endpoints with hold violations.
        final |      30 |      17 |  ... | -49.107 | -464.682 | u_tile_6/rst_n
    Strip cells settled: 518 moved
    worst slack max -341.65
    worst slack min -86.48

After three hold rounds hold stood at -6.5 ps and setup at -341.7 ps, with
581 slew violations on the unlifted routes. A trial session on the same tree
database at 3 threads listed the cells in the channel around the first hold
repair: none before it and 61 after it, every one a hold buffer that the
tree's repair had put in ``u_prediction_rows``. The worst placed path then
ran from ``u_db_input/active_height[5]`` to ``u_prediction_rows/queue_read``
across the die, through seven of those hold buffers (-158.5 ps on placement
parasitics).

The same trial with setup and hold repair alternating, each followed by its
settle, met both in two rounds::

    PROBE round 1: setup -23.0 hold 7.0
    PROBE round 2: setup 10.8 hold 7.7

That loop went into the flow at ``cd64269`` (run ``top_route_08``).

The lift now takes nets from 150 um: 613 nets were routed on M6 and M7.

Detailed routing
================

The router's first pass left 30,371 violations, against 51,290 with 1,075
lifted nets (``top_route_06``) and 11,646 with none (``top_route_04``). In
the clean clone it went 5,669, 4,094, 1,052, 620, 522, 263, 197, 136, 79,
then stayed at 74 to 77 for four passes (22 shorts and 15 end-of-line
keep-outs on M6), and reached 0 after the last passes, in 6,335 s. The
working build was stopped in the second pass.

Routed timing
=============

The ECO's first session read the extracted parasitics of the routed
database, once per corner::

    ECO: before, worst setup slack -293.3 ps, worst hold slack -84.8 ps
    ECO: 5669 nets touched

A session of its own on the same database and SPEF gave the two worst paths
and 342 slew violations.

Setup at SS runs inside ``u_lane_5``, from ``active_threshold[26]``, whose
QN drives 34.6 fF at 455 ps of slew, to ``stage04_product_low[18]``. Its
launch clock arrives at 669.2 ps behind the lane's threshold clock gate and
the capture clock at 566.7 ps, so 102 ps of the miss is skew between the
gated group and the lane's free-running registers.

Hold at FF runs from ``u_db_input/active_threshold[13]`` in the west strip
to ``u_lane_2/active_threshold[13]`` in the east strip, over the tiles. The
launch clock arrives at 265.8 ps and the capture clock at 474.5 ps. The
expanded capture clock shows the cause::

    clk_trunk_root/Y        (BUFx16f)   13.5   16.9
    wire6403/Y              (BUFx12f)   15.3   66.1
    clk_branch_east_buf/Y   (BUFx16f)  221.5  287.6
    clk_east_root/Y         (BUFx16f)   17.2  328.1

The east branch drives about 300 um of unrepeated wire over the tiles,
221.5 ps at FF. The tree's balance loop matches it at SS with delay stages
ahead of the west strip, whose delay shrinks at FF while the wire's does
not, so the east strip is clocked about 60 to 200 ps after the west at FF.
Every settings net from the west strip into the lanes then misses hold at
FF. The cure belongs in the trunk: a faster east branch (wider wire on M7
or a branch from the middle of the channel), so that few delay stages
remain to diverge between the corners. It is not in this run.

The ECO's first session routed only the 5,669 touched nets' wires again,
but the router's track assignment took every net (182,401 vertical wires)
and its first pass counted 458,874 markers at 30% and 1,021,122 at 80%, on
top of the kept wires. It was stopped there. Routing only the touched nets
on a routed database does not work as written, and the fallback to a full
route starts only when the first session fails.

Sign-off on the routed database
===============================

``signoff run signoff/ddc_top.toml --only power,ir,clocks,electrical,slack``
ran in the clean clone on its routed database without the ECO (copied to
``final.odb``). It is not a full sign-off run and is not recorded::

    PASS  power        4 of 4 items passed
    FAIL  ir           drop/VDD: 3.0299 % (at most 1.75) at u_prediction_rows/u_rows_0/u_macro
                       drop/VSS: 2.9371 % (at most 1.75) at u_row_delay/u_row_1/u_macro
    FAIL  clocks       port_skew/func/SS/clk: 0.10379 ns (at most 0.05); 155 of 299 port registers over
    FAIL  electrical   slew/func/SS: 342 pins over; worst u_prediction_rows/second_data[66]$_DFF_P_/SE 0.5861 ns
    FAIL  slack        setup/func/SS: -0.29333 ns; 50 of 13844 endpoints miss
                       hold/func/FF: -0.084841 ns; 216 of 13793 endpoints miss
    figures: power_mw=80.424

==================  ====================  ==================
Item                ``top_route_04``      ``top_route_07``
==================  ====================  ==================
IR drop VDD, VSS    8.23%, 6.24%          3.03%, 2.94%
Port skew, SS       68 ps                 104 ps
Slew over 320 ps    400 pins, 1.285 ns    342 pins, 0.586 ns
Setup, SS           -50.7 ps              -293.3 ps
Hold, FF            -29.3 ps              -84.8 ps
==================  ====================  ==================

The denser mesh and the pad-sized feed points took the drop from 8.23% to
3.03%. The worst standard cells drop 2.4% at the east die edge and the SRAMs
at both edges up to 3.0%, so the grid between M8 and the rails still needs
about half its resistance taken out. The worst slews are now scan-enable
pins in ``u_prediction_rows`` (586 ps), and the long nets read 1.285 ns no
more. Port skew, hold and the setup skew in the lanes all follow the east
clock branch above.
