=====================================================
Run top_place_03: reset registers and the queue read
=====================================================

Placement of ``ddc_top`` after the fixes named in ``top_place_02``, at the
slow corner in func mode with ideal clocks, 5% derates and 30 ps of setup
uncertainty. The tile is the placed tile's abstract (``TILE_VIEW=detail_place``),
so every figure here is an estimate on placement parasitics. Five runs led to
the result, each started from the cause that the one before showed.

Attempts
========

The first run, with the row-write register split and the channel at 37 rows,
stopped in timing repair with ``ODB-0373`` (a gate clone joined an unrepeated
net). Its global placement had diverged and reverted to a snapshot at 19%
overflow (``GPL-0323``, ``GPL-0999``), and had left 152 cells of
``u_lane_2`` and 381 of ``u_prediction_rows`` in the west strip. The strip
procedure now also moves a unit's cells that sit in the other strip, and
repair at the top clones no gates.

The second run ended at -342.1 ps. Every worst path ran from the one
``unit_rst_n`` register through its tree to two tiles' ``rst_n`` on one net,
driven by a ``BUFx2`` that repair could not resize because the net is
unrepeated::

     1   75.2  454.7  339.5  829.0 ^ place5286/Y (BUFx2_ASAP7_75t_L)
              1123.4  351.1 1180.1 ^ u_tile_0/rst_n (ddc_tile)
                            -342.1   slack (VIOLATED)

Drivers of unrepeated nets are now made strong (703 of them) before repair,
which gave -264.8 ps, and the reset register was then copied into one for the
west strip, one for the east strip and one for each tile (``ddc_reset_stage``),
which gave -242.6 ps. The worst paths then ran from the prediction-row
counters to the captured queue's read address, 250 um up the east strip. A
probe with global-route parasitics read -372.5 ps on the same path, so the
placement estimate was not the cause.

Fix
===

The queue read is now a register, loaded one beat early from the incoming
prediction and the counters' next values. An assertion in every simulation
holds it equal to the decode that it replaces (``early_read`` in
``ddc_prediction_rows``), and it fails on a copy whose next-column bound is
moved by one. Each lane also got its own reset register, and ``defect_valid``
is gated by a second synchroniser of ``rst_n`` beside the output, since the
first lies at the west edge.

Figures
=======

The table below compares the runs.

==========================  ===============  ===============
Figure                      top_place_02     top_place_03
==========================  ===============  ===============
Synthesized cells           29,688           30,350
Placed cells                30,189           31,185
Setup WNS, SS               -130.8 ps        +47.8 ps
Setup TNS, SS               -520.7 ps        0
Hold WNS, SS, ideal clock   -6.8 ps          +12.1 ps
SLVT share                  0.1%             0.5%
==========================  ===============  ===============

The picture ``top_place_03.png`` shows the placement. The top's flow then
continues from the routed tile's views, which moves the figures; those are in
the routed runs.
