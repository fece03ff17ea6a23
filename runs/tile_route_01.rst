======================================
Run tile_route_01: first routed tile
======================================

``ddc_tile`` through the new stages after placement: cloning, clock tree,
global and detailed routing, fill and GDS, on 8 threads. Timing is at the
slow corner for setup and the fast corner for hold, from the extracted SPEF.

Failures
========

Detailed routing ended with no violations after 11 minutes, but the stage
then stopped at fill, and the routed database was lost with it::

    [ERROR DPL-0050] No fillers found for RVTN.

Each Vt has its own implant layer, so a gap needs fill of its neighbours' Vt.
Fill moved to a stage of its own (``final``) with all three Vt, and the
routing stage now saves its database before anything else runs.

The rerun routed clean and reached GDS. The first ``signoff`` run on it
passed every check but two::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 3 ports meet logic with no buffer or pad between: rst_n, scan_out[0], scan_out[3]
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for ddc_tile: run once with --record, and commit it

and the project's stage-balance check failed::

    02              716              169.2          0.0
    11               40              388.0          0.0
    Spread of worst slack over stages 02 to 13: 218.8 ps (limit 120 ps)
    Balance rule FAILS.

Cause and fix
=============

The bank-select stage (02) ends on the clone registers, each driving 30
multiplexer inputs through one inverter, while the gain stages keep almost
400 ps. Timing repair stops at zero slack, so nothing raised stage 02. From
the clock tree on, setup repair in the tile now works to a margin of 280 ps,
which sizes and swaps Vt on the slow stages only. In the flow's own mode,
``scan_enable`` had a 300 ps input budget at 1 ns, though its setup belongs to
shift mode at 10 ns, and repair would have spent that margin on its tree: the
flow mode now gives it no budget. Ports are buffered once the chains are
stitched (``buffer_ports``).

Figures
=======

=============================  ==============
Figure                         tile_route_01
=============================  ==============
Cells (without fill and taps)  19,992
Hold buffers from the tree     1,800
Clones of the bank select      17
Utilization                    54.2%
SLVT share                     0.4%
Setup WNS, SS                  +169.2 ps
Hold WNS, FF                   +3.5 ps
DRC after routing              0
Stage spread                   218.8 ps
=============================  ==============

Sign-off's own figures for this run: setup slack 0.169 ns, hold slack
0.004 ns, power 5.82 mW, wire length 75,065 um. IR drop, DRC (on 36 of 66
windows), LVS, equivalence, gate-level simulation, coverage and mutants
passed.
