=====================================================================
Run top_route_08: setup and hold repair alternating at global route
=====================================================================

``ddc_top`` at commit ``cd64269`` from global routing, on the tree database
of run ``top_route_07`` (the same scripts up to the tree), 8 threads.

Global routing
==============

Setup and hold repair now alternate, each with its settle. At 8 threads the
first hold round again found 869 endpoints and moved 518 cells when
settling, as in ``top_route_07``, but the next setup repair took most of
the loss back::

    round 1   setup -341.65 ps   hold -86.48 ps
    round 2   setup -144.60 ps   hold  -6.75 ps
    round 3   setup -144.60 ps   hold  -4.73 ps

The loop ended after three rounds with 7 setup endpoints left, all
``active_threshold`` registers in the lanes at the end of settings nets on
their unlifted routes, and 620 slew violations there. 613 long nets were then
lifted to M6 and M7. The stage took 1,983 s.

Detailed routing
================

29,117 violations after the first pass, then 5,833, 4,131, 902, 556, 419,
288, 251, 144, 57, 28, 23, 23 and 0, in 6,040 s.

The ECO's first session read the extracted parasitics once per corner::

    ECO: before, worst setup slack -166.2 ps, worst hold slack -59.2 ps
    ECO: 3371 nets touched

It was stopped there, since a full route of the ECO would have outrun the
session.

Sign-off on the routed database
===============================

``signoff run signoff/ddc_top.toml --only power,ir,clocks,electrical,slack``
on the routed database without the ECO (as ``final.odb`` in the clean clone
of ``top_route_07``, whose netlist, tile and configuration are the same). It
is not a full sign-off run and is not recorded.

==================  ====================  ====================
Item                ``top_route_07``      ``top_route_08``
==================  ====================  ====================
Setup, SS           -293.3 ps             -166.2 ps
Hold, FF            -84.8 ps              -59.2 ps
Hold endpoints, FF  216                   86
Port skew, SS       104 ps                84 ps
Slew over 320 ps    342 pins, 586 ps      399 pins, 597 ps
IR drop VDD, VSS    3.03%, 2.94%          3.03%, 2.94%
==================  ====================  ====================

The worst setup path is again inside ``u_lane_5`` into
``stage04_product_low[18]``, now from ``stage03_slope_floor[1]``. The
worst hold path is again the settings net from
``u_db_input/active_threshold[13]`` to ``u_lane_2``, and the worst port
register is again an input register of ``u_db_input``, 84 ps ahead of the
port registers' mean. Both come from the east clock branch described in
the record of ``top_route_07``, which this run does not change. In the
ECO's extraction of this run the net that feeds ``clk_branch_east_buf``
(``net6399``, from ``wire6403``) has 7,184 ohm and 59.6 fF in its 66
resistor segments, about 24 ohm/um over the 300 um, at the default
width. The worst slews are scan-enable pins in ``u_prediction_rows``.
