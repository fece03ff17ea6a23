==========================================
Run checks_01: the project's own checks
==========================================

The project's own checks, each run on the newest database of its level. Each
script has a companion that shows it failing on a broken input, and those
were run too. Nothing here is a sign-off check; those are ``signoff``'s.

Results
=======

The table below lists what each check read and what it found.

===================  ==================================  ==========================================  =======
Check                Input                               Result                                      Verdict
===================  ==================================  ==========================================  =======
Floorplan, tile      routed tile (``tile_route_02``)     54.6% utilization, 1.97:1, wires M1 to M5   PASS
Floorplan, top       placed top (``top_route_01``)       channels between tile columns 10.008 um     FAIL
Vt share, tile       routed tile                         SLVT 7.7% of 20,244 cells                   PASS
Stage balance        routed tile with its SPEF           spread 95.6 ps over stages 02 to 13         PASS
Clock report, tile   routed tile with its SPEF           SS insertion 234.5 ps mean, skew 58.4 ps    written
Scan flush, tile     routed tile netlist                 4 chains (644, 661, 644, 641), no error     PASS
Scan flush, top      placed netlists of both levels      36 chains, no error                         PASS
Four-state reset     RTL, both levels, 4 starts each     no control output unknown after reset       PASS
Flat timing          placed top, routed tile             top nets without parasitics                 FAIL
===================  ==================================  ==========================================  =======

Notes
=====

The top's channels between tile columns are 10.008 um, because the tiles are
placed on a 0.036 um grid and the 9.99 um spacing rounds up. The vertical
channel between the tile rows is 9.99 um. The proposed outlines in the
specification use 9.972 um, a whole number of grid steps.

The flat timing run on the placed top fails as it must, because 31,408 top
nets carry no parasitics; it shows that the scripts read both netlists and
each tile's SPEF by path. It has not run on a routed top.

The four-state reset simulation starts once from all registers unknown and
three times from random register values, with SRAM contents unknown. The
all-unknown start passes only without an APB access: the APB toggle pair has
no reset by design, so from an all-unknown start the first access makes
``apb_pready`` unknown (``RESET_X_PLUSARGS=+x_apb``). From every random start
the access completes. This is listed as a weakness.

The scan flush of the top ran on netlists written from the placed databases
and took 21 minutes; it has not run on a routed top. The routed tile's chain
1 holds the 17 clones of the bank select and inverts.
