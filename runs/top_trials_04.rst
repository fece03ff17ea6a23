==================================================================
Trials top_trials_04: the clock feed, long-net drivers and repairs
==================================================================

Trials on copies of the databases that ``make signoff`` built from a clean
clone at commit ``991b896`` (record ``signoff_01``): the top from its clone
stage, and the tile from its clone stage (``tile_trials_01``). None of them
is a flow run, and none is a sign-off of the project. Each ran the stage
scripts directly, at 4 threads (1 for the hold trial) beside the clean
clones' runs.

Causes found in the routed trial of ``top_trials_03``
=====================================================

Its final database, read with sign-off's parasitics at SS:

- The east branch's feed net (``net6436``) ran 252 um on M2 in the channel
  between the tile rows, at M2's minimum width, although the global route
  was given clock layers from M4 and the net a wide rule. Global routing
  itself gave it M2 guides. Sign-off's extraction read 8,065 ohm, and the
  east branch's input arrived at 218.7 ps at SS where the tree's balance had
  allowed for a feed of 91.8 ps. The same register-to-SRAM hold path that
  failed at FF (-36.7 ps, ``u_cap_input/queue_data[4]`` into
  ``u_captured_queue``) launched in the west strip at 232.7 ps and was
  captured in the east at 342.2 ps, 150 ps of it in that net.
- Of the 174 nets over the slew limit at SS, all but a few are long nets
  that run on M6 (160 to 350 um). 90 are driven by a ``BUFx2`` hold buffer:
  hold repair puts its buffers beside the pin that needs them, at a tile
  pin that stands in the channel, and the settle moves them into the
  driver's strip, where the last of them drives the long net. The others
  are driven by strong buffers or by tile pins and are too long for M6 at
  its minimum width (``net5785``: ``BUFx12f``, 273 um of M6, 4,398 ohm and
  66 fF extracted, 524 ps of slew at SS).
- The stage's own slew count (437 at its end) comes from the long nets on
  their M2 routes in the global router (up to 1.96 ns), since the lift to M6
  and M7 follows the count.

Changes tried
=============

On the clone database of the clean clone's top, the tree stage and the
global-route stage ran with the scripts of the working tree, in turns:

1. Global-route repair ending each round with ``repair_design`` (slew and
   capacitance margins of 10%) and running until the slews were met too.
   Setup fell from round to round (-133, -154, -236, -486 ps on global-route
   parasitics, TNS -27,990 ps at the end): on nets that are not marked
   untouchable, ``repair_design`` puts repeaters along the route over the
   tiles, the settle moves them back into the strip, and each round adds
   another string; one scan path ran through 14 ``BUFx16f`` in a row. Not
   kept.
2. Every driver of a signal net of 100 um or more made strong at each
   settle. Part of the same run; not kept, as its effect could not be told
   apart from the first.
3. A wide rule (0.16 um on M6 and M7) on the long nets of 200 um or more
   (420 nets), and then of 270 um or more (167 nets): the long nets' own
   routing session stopped both times with GRT-0228 (edge usage 910 and 906
   against the router's limit of 800). Without the rule the same session
   routed all 522 nets in 2 s. Not kept.
4. Kept (commit ``e555796``): the east feed and the two tile clock nets
   routed in the long nets' session on M6 and M7 (the feed keeps its wide
   rule), the tree's balance at the rate of that rule on M6, a strong
   buffer beside each weak driver of a long net at the end of the
   global-route stage (inside an incremental route: made outside one, the
   new nets crashed the router's callbacks with signal 11), and setup repair
   at global routing to a 40 ps margin.

With 4, the tree stage balanced the groups to within half a stage on
placement estimates (east feed 79.0 ps at its rule's rate against 171.4 ps
at the M5 rate; port registers -18.9 to +5.9 ps from their mean) and ended
at +43.1 ps setup and +10.0 ps hold. Global routing ended at +42.0 ps setup
and +8.1 ps hold on global-route parasitics (flow mode), with 5 weak
drivers buffered. The global-route stage's own session was the one of
change 3 (167 nets); its long nets' routing was run again alone without the
rule and its guides put on the stage's database by the same steps as
``lift_long_nets``, which is what commit ``e555796`` does. The east feed
then had M6 and M7 guides over the channel (14 on M6 and 5 on M7).

Detailed routing of the trial (4 threads, the router's default bound of 64
passes, since the trial's scripts predate commit ``406be4d``)::

    pass:        0      1     2    3    4    8    12   16  20  24  26  28 ... 34
    violations:  12204  2997  2369 767  548  279  111  82  29  21  11  9  ... 9

It was still routing at 9 violations when this record was written, so the
trial has no routed timing, clock or slew figures yet; whether the east
strip's clock now follows its balance after routing is not known.

The clean clone of commit ``406be4d`` (scripts of ``e555796`` and a 300 ps
tile margin) ran the same tree and global-route stages at 10 threads: the
tree's port registers lay -6.7 to +6.1 ps from their mean on placement
estimates (+41.7 ps setup, +10.0 ps hold), and global routing ended at
+37.8 ps setup but -29.3 ps hold on global-route parasitics, after the
strong buffers of 10 weak long-net drivers (+8.0 ps before them; listed in
``signoff/pending``). A hold repair after those buffers, with the long nets
closed to it, was tried on a copy of that clone's tree database and stopped
with EST-0104 (inconsistent parasitics state), since the buffers were made
in the database rather than by the resizer. Made by the resizer
(``insert_buffer``) instead, on the same tree database at 8 threads, the 10
buffers took hold to -42.8 ps at one endpoint, the hold repair with the long
nets closed added 5 buffers ahead of them, and the stage ended at +37.8 ps
setup and +8.0 ps hold, with all 518 long and trunk nets routed on M6 and M7
(commit ``dcf0e16``). That database has not been routed in detail.

ECO: routing the touched nets alone
===================================

On the routed database of ``top_route_08`` (1 thread), the ECO with
``ECO_REROUTE=touched`` and the guides of every untouched net cleared (the
routed database keeps the guides of 38,069 of its nets) touched 641 nets,
cleared 37,642 nets' guides, and reached 646,310 markers at 30% of the first
pass, as before without the clearing. It was stopped, and the change was
not kept.

.. image:: top_trials_04.png
   :width: 400px

The picture is the trial's top at the end of global routing: the tiles in
two rows, the SRAMs at the west and east edges and the strips beside them.
