=========================================
Run tile_route_02: balanced stages, PASS
=========================================

``ddc_tile`` after the fixes of ``tile_route_01``: setup repair to a 280 ps
margin from the clock tree on, no setup budget for ``scan_enable`` in the
flow's own mode, and buffered ports. The flow reran from the floorplan,
because the constraints changed.

Result
======

``signoff run signoff/ddc_tile.toml --record`` gave::

    SIGNOFF PASS ddc_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Its figures are in ``signoff.csv``. The project's own stage-balance check
passes on the routed tile with its SPEF::

    02              716              289.6          0.0
    11               40              385.2          0.0
    Spread of worst slack over stages 02 to 13: 95.6 ps (limit 120 ps)
    Balance rule passes.

``stage10_carry[37]`` has no timing path, because synthesis ties its input;
the check lists it.

Figures
=======

The table below compares the two routed runs. Sign-off's slack is from its
own extraction, one corner a session; the flow's is from its SPEF with both
corners loaded.

=============================  ==============  ==============
Figure                         tile_route_01   tile_route_02
=============================  ==============  ==============
Cells (without fill and taps)  19,992          20,244
Scan flip-flops                2,590           2,590
Hold buffers from the tree     1,800           1,802
Utilization                    54.2%           54.6%
SLVT share                     0.4%            7.7%
Setup WNS, SS (flow)           +169.2 ps       +289.6 ps
Hold WNS, FF (flow)            +3.5 ps         +2.0 ps
Setup slack (signoff)          +169 ps         +287 ps
Hold slack (signoff)           +4.4 ps         +6.0 ps
Power (signoff, workload)      5.82 mW         5.89 mW
Stage spread                   218.8 ps        95.6 ps
DRC after routing              0               0
signoff verdict                FAIL            PASS
=============================  ==============  ==============

The margin cost 1,468 more SLVT cells and 0.07 mW. Hold at the fast corner
keeps only 6 ps, and flat timing at the top reads hold inside a tile a few
picoseconds worse than the tile alone. The clone list of the hand-off is
``build/ddc_tile/reports/cloned_registers.txt`` (17 clones of
``stage01_bank``, 30 or 31 loads each). The picture is
``tile_route_02.png``: LVT, RVT and SLVT cells in three colours.
