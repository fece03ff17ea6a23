==================================================================
Trials top_trials_09: coupling, tile clock drivers, crossing hold
==================================================================

Probes of run ``signoff_09`` and trials of commits ``799ef59`` and
``02b7968`` in builds of their own, none of them a release run. The probes
read the routed top of that run with sign-off's own extraction
(``parasitics/SS.spef`` and ``FF.spef``) in OpenROAD; they are not sign-off
items.

1. Why the long nets miss the slew limit
========================================

Sign-off's extraction of run ``signoff_09`` splits each long net's
capacitance into ground and coupling. Over the tiles the long nets run side
by side on M6, and the nets beside them give most of it::

    net                                        M6 (um)  total (fF)  coupling (fF)  R (ohm)  slew SS (ps)
    u_cross_east_active_height/launch[9]         258.7        66.5           55.1    3,672         498.6
    u_cross_east_active_height/launch[0]         259.2        65.4           50.5    3,532         456.4
    col_data[121] (to u_tile_3)                  214.0        59.4           50.0    3,069         372.4
    u_cross_east_active_threshold/launch[9]      244.7        24.6            1.1    3,224     under 320

Of the 430 long nets, 117 have over 30 fF of coupling, and the median
share of coupling in their capacitance is 53%. For 338 of the 340 that a
BUFx16f drives, the slew at the far end follows the capacitance:

==============  ======  ===============  ==============
Total (fF)      Nets    Mean slew (ps)   Worst (ps)
==============  ======  ===============  ==============
20 to 30        129     116              178
30 to 40        76      167              290
40 to 50        60      225              316
50 to 60        51      250              372
60 to 70        22      315              499
==============  ======  ===============  ==============

A net with no neighbour stays near 25 fF and under 200 ps at 250 um, one
with a neighbour on each side reaches 60 fF. A wider rule does not help,
since the extraction reads every width at the minimum width's resistance,
and twice the spacing as a rule made the first detailed-routing pass five
to seven times slower (records ``top_trials_05`` and ``top_trials_06``). An
estimate from placement at a pessimistic 0.24 fF/um did not pick out the
failing nets (it read 178 to 196 ps for the column data that sign-off read
at 326 to 372 ps), so the nets cannot be chosen for a rule ahead of
routing. Commit ``799ef59`` therefore closes every other M6 track over the
tile rows with a routing obstruction of the track's width (1,562 of them),
ahead of the long nets' own global routing session: an obstruction is no
metal, and with wires on alternate tracks each long net keeps a free track
on either side.

The other slew misses of run ``signoff_09`` have causes of their own:

- three BUFx2 hold buffers that the settle after the last hold repair had
  moved into a strip drove 116 to 231 um to tile pins (366 to 405 ps);
- two port buffers at the top edge drove 214 um of M5 to their strong
  buffers, which stand level with the loads at the bottom (298.5 and
  320.2 ps).

Commit ``799ef59`` alternates the strong buffers and the hold repair until
no weak driver of a long net is left, and puts a second strong buffer
beside such a port buffer.

2. Tile clock pins and hold inside the tiles
============================================

With one driver for each half of the tile array, the far column's clock
pins saw the slowest edges (sign-off's extraction, SS)::

    tile   0      1      2      3      4      5      6      7
    ps     102.1  155.2  137.4  84.5   93.4   158.4  134.6  78.8

and flat timing missed hold at FF inside exactly tiles 5, 1, 2 and 6 (-1.2,
-0.9, -0.3 and 0.0 ps at the scan input of ``stage00_coef_word[1]``).
Commit ``799ef59`` gives each tile column its own driver at its strip's
edge, balanced as a group of its own, and repairs the tile's hold to 12 ps
at global routing in place of 8.

The tile of that commit (trial build, from the tree stage, 4 threads, the
rest of the tile unchanged) signs off::

    SIGNOFF PASS ddc_tile: setup +244.5 ps, hold +9.2 ps at FF, 2,928.6 um2 of cells,
    19,229 placed cells, 6.31 mW (run signoff_09: +244.9, +5.3, 2,925.1 um2)

Hold repair at global routing added 50 buffers.

3. Crossing hold at FF
======================

The hold miss of run ``signoff_09`` (-7.9 ps on
``u_cross_east_active_threshold`` bit 9) comes from the clock: the launch
register in the west strip is clocked at 250.0 ps at FF and the capture
register in the east strip at 328.5 ps, since the east strip's feed is
about 260 um of wire, whose delay scales far less between the corners than
the delay cells that balance the west strip at SS. The flow's hold repair
at global routing saw +13.0 ps, because it reads each long net on its route
of that stage, mostly M2 and M3, while the lifted net on M6 is faster
(30.5 ps of wire at FF on this one). Of the crossings' capture registers, 33
read under 15 ps at FF in sign-off and one under 0.

Commit ``799ef59`` judges each capture register at the end of an
untouchable long net with the net's present wire delay at FF replaced by
an estimate of the lifted route (0.2 r c L squared at M6's rates over the
half perimeter, 25 ps for 245 um), to a margin of 20 ps.

4. Trial of the top (commits ``799ef59`` and ``02b7968``)
=========================================================

The top of these commits on the routed tile of run ``signoff_09`` (the
tile change of section 2 left out), 8 threads, from the tree stage.

- The first attempt stopped at global routing with EST-0104 (inconsistent
  parasitics), because a port buffer's master was swapped in the database
  ahead of the resizer's next ``insert_buffer``. The second strong buffer
  is now inserted by the resizer.
- The next two stopped at the end of global routing with signal 11 in
  ``sta::Properties::getProperty`` on a path end: the capture-hold step read
  a path end's slack after other timing queries had invalidated it. The
  step now reads all slacks before any other query.
- With that fixed, global routing added 156 capture BUFx2 and 332 more in
  four rounds (73 of the 156 pins were still within 20 ps of hold on the
  estimate), and the long nets' routing session then ran all 50 of its
  extra iterations on overflow, until the router dropped the east clock
  feed's wide rule itself (GRT-0273): over the thinned tracks a wire of
  0.16 um with 0.072 um spacing has no room. Commit ``02b7968`` drops the
  rule, and the run was stopped.
- A session of the long nets alone on run ``signoff_09``'s global-route
  database, with no rule on any net and the obstructions in place, showed
  the cause: the router counted no M6 track at all in every gcell over the
  tiles (capacity 0, total overflow 65,269 after 5 iterations), with
  obstructions of the track's width and of half of it alike. Commit
  ``f3b5ac1`` therefore sets the obstructions aside in that session, gives
  M6 over the tile rows a region adjustment of 55%, and puts the
  obstructions in after it. On the same database the session then ended
  without overflow after 28 extra iterations (519 s at 2 threads), and the
  long nets spread out over the tiles:

  ===================================  ==============  ==============
  Long nets in one gcell row of M6     ``signoff_09``  ``f3b5ac1``
  ===================================  ==============  ==============
  one                                  44,970          76,025
  two                                  27,161          2,349
  three                                1,408           154
  four                                 139             16
  five or six                          157             3
  ===================================  ==============  ==============

  (gcells over the tile rows, counted from the session's guides).

The run of commit ``935186d`` is run ``signoff_10``; its record gives the
outcome, which led to commit ``f826ef4``.

5. ECO stage (commit ``149e3a5``)
=================================

The ECO stage (``flow/common/eco.tcl``, flow mode, slow and fast corners)
on a copy of run ``signoff_09``'s routed top, 3 threads on cores 12 to 14
beside other jobs. The router now runs in a session of its own that reads
the patched design as DEF, with every other routed net held as special
wiring, and the main session builds the new wires again from their layers,
vias and pins.

- Extraction in the session that holds the database dropped the router's
  patches (59,112 of them on 27,024 nets in the routed top), so extraction
  now runs in sessions of its own on database files.
- ``repair_design`` put BUFx2 repeaters over the tiles, which the strip
  settle then moved beside their drivers; in a first attempt one drove
  246 um alone (``wire4644/A`` from -90.4 to -223.7 ps). New buffers left
  over the tiles are now removed.
- The incremental global route removed the wires of two nets that repair
  had changed and put back (``net8756``, ``net8773``); the stage's check of
  the untouched wiring caught them, and such nets now route with the edits.

The last attempt edited 34 nets, and 2 more lost their wires::

    route 1   36 nets   19, 5, 5, 4, 4 ... markers over 8 passes, 4 left   528 s
    route 2   37 nets   17, 1, 1, 0                                          1,165 s
    untouched wiring    40,527 nets compared, 0 changed (eco.odb keeps 59,130 patches)

==========================  ==============  ==============
Stage's own extraction      before          after
==========================  ==============  ==============
setup at SS (ps)            +20.5           +20.0
hold at FF (ps)             -7.9            +5.1
slew misses                 11              9
==========================  ==============  ==============

The stage took 32 min in all, and fails because 9 slew misses remain,
seven of them on bus nets that repair may not touch. A copy of the stage
that moves one untouched wire by 36 nm reported that net changed. The
router's whole-die check (``drt::check_drc``) counts 331 markers on the
routed database, where the router had reported 3, and one more on the ECO
database (a corner spacing on M3 between a new net and a held one), which
the routing session did not report. Sign-off's deck, the final stage and
``make`` were not run on the ECO database, and ``make signoff`` keeps the
stage off (``TOP_ECO=0``).
