===================================================================
Run tile_route_05: the tile's far clock registers on shared buffers
===================================================================

``ddc_tile`` at the frozen outline, built from the floorplan to GDS
(``make tile-abstract tile-gds``, 4 threads) in a separate clone of the
working files of this record, with the clock tree's far registers regrouped
(``flow/common/cts.tcl``). The build was copied into the main build folder
unchanged, where the top of record ``top_route_11`` reads its views.

1. Cause
========

Sign-off of the tile of record ``tile_route_04`` failed its clocks check on
port skew: 7 of 197 port registers stood more than 50 ps after the mean
clock arrival at SS (57.3 ps, ``stage01_bank$_SDFFE_PN1P__clone10``). The
17 clones of ``stage01_bank`` are port registers, since ``rst_n`` reaches
them, and 11 of them stand more than 30 um from the leaf driver of their
clock net. Each of those had a BUFx4 of its own beside it, fed from the net
above the leaf driver, so that tree level drove five long wires, and the
BUFx4 took 48.7 ps from its slow input::

     4   21.9   32.6   44.2  261.1 ^ clkbuf_3_0_0_clk_regs/Y (BUFx12f_ASAP7_75t_L)
     1    0.8   12.9   48.7  293.8 ^ clkbuf_alone_8/Y (BUFx4_ASAP7_75t_L)

2. Fix and trials
=================

Far registers within 25 um of each other now share one BUFx12f at their
centre, and those buffers hang on a BUFx12f trunk beside the tree's buffer
two levels above the leaf, fed from that buffer's input, so the long wires
skip one level. Trials on the clone database of record ``tile_route_04``
(clock tree and the far-register step only, placement parasitics; the
deviation is the worst port register's from the mean of all 2,590
registers, which this estimate reads about 11 ps lower than sign-off did on
the routed tile):

=========================================================  ================
Far registers                                              Worst port reg.
=========================================================  ================
one BUFx4 each, fed from the net above the leaf (before)   +45.9 ps
one BUFx12f each, same feed                                +47.8 ps
shared BUFx12f, same feed                                  +35.9 ps
shared BUFx12f on a trunk one level up                     +35.5 ps
shared BUFx12f on a trunk two levels up (kept)             +20.3 ps
=========================================================  ================

With the kept form the clones read 9 to 20 ps before the mean, and the
worst port register is ``stage00_coef_data[0]``.

3. Results
==========

The build made 5 groups on 1 trunk for 11 registers. The figures are
sign-off's (``signoff run signoff/ddc_tile.toml -j 4``) and the project's
own checks on the routed database:

==========================  ==================  ==================
Figure                      tile_route_04 (D)   tile_route_05
==========================  ==================  ==================
Setup, SS                   +320.2 ps           +315.5 ps
Hold, FF                    +4.2 ps             +3.8 ps
Port skew, SS               57.3 ps (fail)      38.3 ps
Clock skew                  n/a                 52.3 ps
Hold buffers                1,596               1,638
Utilization [1]             59.7%               59.5%
Stage spread, 02 to 13      20.0 ps             103.3 ps
Detailed routing            0 violations        0 violations
==========================  ==================  ==================

[1] Standard cells without fill and taps over the core
(``scripts/check_floorplan.py``).

The stage spread passes the 120 ps rule with less room than build D had:
stage 13 (14 endpoints) ends at 418.8 ps against stage 02 at 315.5 ps::

    Spread of worst slack over stages 02 to 13: 103.3 ps (limit 120 ps)
    Balance rule passes.

Sign-off of this build::

    PASS  clocks       10 of 10 items passed
            port_skew/func/SS/clk: 0.038256 ns (at most 0.05), stage00_coef_data[0]$_DFF_P_/CLK at 0.2538, mean 0.2155
    FAIL  record       11 of 15 items passed
    SIGNOFF FAIL ddc_tile (not signed off): 27 passed; failed: record

The record check compared the build with runs/signoff.csv, which still held
the tile of run ``signoff_02`` at the old outline; the file is renewed from
this build with ``signoff run signoff/ddc_tile.toml --record``. A first
sign-off of the same build read a stale GDS, since ``make tile-abstract``
does not stream one, and failed drc and lvs until ``make tile-gds`` ran.

.. image:: tile_route_05.png
   :width: 200px
