lane_eco1
=========

Revision eco1 of the lane: the newest-write merge select as an ECO on the lane's final base database (``lane_r5``),
``make lane-eco1`` into the variant ``eco1``. The stage ran three rounds with held nets as special nets, whose route
does not converge, and from the fourth on with held nets as regular nets. Sign-off's checks on round 4's layout
failed only its two shorts, and the stage now judges the router's markers as sign-off does in the signed-off
base. Rounds 5 to 8 each left one to three shorts; round 9 left none, and the stage finished the eco1 database
and GDS. On round 9's wires setup at SS is +5.0 ps and hold at FF +6.7 ps; 633 cells were added and none of the
base's moved.

Patch
-----

Round 1 puts the eco1 synthesis's merge select in place of the base's in each of the four banks' write queues
(``eco/eco1``, ``scripts/eco_patch.py``, ``flow/chert_lane/eco1_edit.tcl``)::

    eco edit gen_bank[0].u_write_queue/u_merge_select: 28 base cells out, 145 cells and 121 nets in
    eco edit: cells placed 5.0 um from their points on average, 198 under routed M2 wires
    eco edit: 596 cells added, 117 removed

Its first round agreed with sign-off's run on ``lane_r5`` within 0.2 ps at every corner. On the wires of round 1,
setup at SS read -101.4 ps (TNS -6,515.6 ps) on the SRAM-to-crossbar path, which has one more gate level.

Route
-----

The stage routes the patch's nets with every other wire held as a special net, and the router does not see corner
spacing or end-of-line keep-out against held wires. The check of the routed nets in a session of its own finds
them. Round 1 routed 718 nets with 7 detailed-route iterations and left 393 markers: 51 of the router's and 342 of
the check's, 295 of them corner spacing on M2 and M3 and 54 end-of-line keep-out on M2.

Round 2 was tried three ways on round 1's database.

=============================================  ==============================================================
round 2                                        outcome
=============================================  ==============================================================
obstruction on every earlier marker, one       the router's own count stuck at 389 after its 7th iteration,
pitch wider, cells on violations moved         756 markers in all, many of them shorts with the obstructions
                                               over pins. Stopped
the violations' nets under a rule of double    13,306 violations at 80% of the first iteration for 147 nets,
spacing, no obstruction                        since the held wires leave no free neighbour track. Stopped
both nets of each violation routed again, no   474 nets routed, 10 router violations after 7 iterations and
obstruction, cells moved only off shorts       260 markers in all (from 393)
=============================================  ==============================================================

The third way (``ECO_RELEASE_NEIGHBOURS``) is the stage's for eco1. Clock nets are never released.

Slew
----

After round 1, 222 pins were over the 320 ps slew limit, on 8 nets of the write queues, mostly ``select[N]`` of the
new merge select, driven by AOI211x1 and AND4x1 cells with 19 to 32 loads each, at up to 495 ps. The stage's repair of
each net alone added nothing, since the resizer sees no wire on extracted parasitics. With ``ECO_SLEW_ESTIMATE`` it
repairs on placement estimates of the wires and reads the extracted parasitics again afterwards. Round 3 repaired
9 nets with 21 buffers, and 2 pins were over the limit after its route.

Rounds
------

=====  ======  ====================================================================  ==========
round  time    changes                                                               markers
=====  ======  ====================================================================  ==========
1      34 min  the patch (596 cells in, 117 out), 718 nets routed                    393
2      43 min  54 cells one flavour faster (SS -101.4 to +3.2 ps), 14 hold buffers,  260
               474 nets routed (147 of the patch's, the rest their neighbours)
3      42 min  9 slew nets repaired with 21 buffers, 3 cells faster and 3 resized,   302
               2 setup buffers (SS -38.5 to +4.3 ps), 376 nets routed
=====  ======  ====================================================================  ==========

Round 1 ran the code of commit 26d7b27, round 2 that of a30c402 and round 3 that of 3149187, each started again from the
database of the round before by ``ECO_FIRST_ROUND``. Round 1's code is that of the committed stage, and round 2's
differs only in the slew repair, which the estimates change. Of 39,906 placed cells (with taps), 633 were added,
43 resized, none moved and 117 removed after round 3, and 1,223 nets had been routed again in all.

Round 3 left more markers than round 2. Only 69 of its 302 lay within 0.5 um of one of round 2's, so most were
new, made by the route itself: each net routed among held wires leaves 0.5 to 0.8 markers wherever it runs, and
releasing the neighbours routes more nets. The stage was stopped there.

Holding wires by their guides
-----------------------------

A probe on round 3's database (a script of its own, not the stage) left every other net a regular net with its
wires and took only its guides away, instead of making it special, and routed the 188 nets of round 3's
violations. The router then assigned tracks to those nets alone (4,217 vertical and 3,086 horizontal wires, against
tens of thousands for the whole lane), so it does not route a net without guides. Its first iteration took 27
minutes, against about 6 with special nets, since every other wire now takes part, and it stopped at 90% with
3,153 violations on::

    [ERROR DRT-1231] Pin gen_bank\[2\].u_write_queue/gen_entry\[3\].data\[4\]$_DFF_P_/SE does not have access point

a pin of the scan enable, which no route had touched. Held as a regular net, every pin needs an access point.
A second probe held as regular nets only those of at most 64 pins whose pins lie within 1 um of the extent of a
routed net's guides (22,813 nets), and the other 14,288 as special nets. Its first iteration stopped at 70% on the
same pin. That pin's net (``net3529``, a branch of the scan enable) was then held as a special net and the route
started again, and it stopped on the same pin at 70% once more (6,787 violations by 80%). So the pin lacks an
access point whatever holds its own net, most likely because a neighbour's wire, now regular, covers its access.
The probe was stopped there. Neither probe reached a finished route or the check after it.

Held nets as regular nets
-------------------------

A third probe ran the router's pin access alone on round 3's database (``pin_access``). It found one access point
for the scan-enable pin that stopped both probes, so the pin does not lack one in the database. A fourth probe
then read those access points into the route (``detailed_route -no_pin_access``) with every other net held as in
the first probe, and the router stopped on the same pin at 70% of its first iteration once more. The pin's net
stands in no violation and was routed by no round. The router evidently takes such a net up in a worker whose box
holds its wire but none of its pin's access points, and a net without guides cannot be routed there.

The stage therefore holds the other nets as regular nets with their wires from round 4 on (``ECO_HOLD_REGULAR_ROUND``)
and sets only their guides aside for the route. A net that stops the router for want of an access point loses its
wiring and is routed from its guides, as the stage already did with special nets, and it is listed
(``5_4_eco_stuck.txt``) so that a later route takes it up front. A held wire that the route changes counts as
routed again. Round 4 also repairs the two slew pins of round 3, which placement estimates find within the limit,
by their drivers::

    [INFO FLW-0977] slew: place3146 from BUFx5_ASAP7_75t_L to BUFx5_ASAP7_75t_SL
    [INFO FLW-0977] slew: gen_bank\[1\].u_write_queue/_3809_ from AND4x1_ASAP7_75t_SL to AND4x2_ASAP7_75t_SL

(0.9 and 0.3 ps over the 320 ps limit on round 3's wires). Setup at SS stood at +4.9 ps and hold at FF at
+6.6 ps before the route, and 380 nets were to be routed.

Round 4 ran three times from round 3's database (``ECO_FIRST_ROUND=4``). The first run stopped on a repair that
added no buffer (the driver change above came in then). In the second, at 8 threads, the router's first attempt
stopped on the same scan-enable pin (net ``net3529``) after 21 minutes, and its second attempt, with that net routed
as well, passed its first iteration. In its third iteration the kernel stopped it for want of memory (20.7 GB
resident), because a trial of the top's eco2 stage (14.6 GB) and the clean-clone ``make signoff`` (13.6 GB) were
running beside it. The third run, at 14 threads (``ECO_REGULAR_THREADS``) and alone apart from the clean-clone run
for its first 20 minutes, took ``net3529`` from the stuck list up front and ran to its end in 90 minutes:

=========  ==========  ===========  ===========
iteration  violations  8 threads    14 threads
=========  ==========  ===========  ===========
0          4,877       29 min       14 min
1          1,257       27 min       14 min
2          837         stopped      9 min
3          824                      9 min
4          823                      8 min
5          823                      7 min
6          823                      7 min
=========  ==========  ===========  ===========

Peak memory was 22.1 GB. The router now counts the rules against held wires that the check found after rounds 1 to 3,
so its counts are higher than with special nets (3,033 and 895 after the same iterations of round 3), and every
worker reads the held wires.

The last 823 do not move, and 822 of them name a clock net. Most are metal spacing at the layer's minimum (24 nm on
M4, 27 nm on M2) between a clock net and a new wire or a supply rail, for example::

    violation type: Metal Spacing
        srcs: net:clk net:gen_bank\[1\].u_write_queue/u_merge_select/u_age._04_
        bbox = (67.8130, 86.8080) - (68.1950, 86.8320) on Layer M4

The clock tree's nets carry a non-default rule of double spacing (``CTS_NDR_0``: 48 nm on M4, 36 nm on M2 and M3,
on 126 nets, ``clk`` and ``clknet_0_clk`` among them), which the router enforces on regular nets and the kit's DRC
deck does not check. Whether the base's route had left some of them as well is not known, since no route of the
base read them. The check's 305 markers are mostly end-of-line keep-out on a single net (199), among them clock
leaves and nets that no round routed. The same check (``flow/common/eco_check.tcl``, 24 boxes of 30 um over the
whole lane) on the signed-off base database of ``lane_r5`` finds 314 markers, 208 of them end-of-line keep-out, and
282 of round 4's 305 are among them with the same type, nets and box. Sign-off's DRC passed that base, so these
are the router's own rules beyond the kit's deck. Round 4 added 23: 12 end-of-line keep-out, 3 minimum width, 3
corner spacing, 3 metal spacing and 2 shorts.

The stage also counted all 36,908 held wires as routed again, because it compared each wire's encoding and length,
and the router writes every wire back in its own encoding. A comparison of every net's shapes between the databases
of rounds 3 and 4 (sorted shape lists, in two sessions of their own) finds 353 nets changed by round 4, 159 of them
routed by no earlier round, so 1,382 nets have been routed again in all. The stage now compares shapes in the same
way. The round's check covered the whole lane (24 boxes), since it took every held wire for a routed one, so it
read markers on nets that the route did not change. The frozen check's other figures after round 4 are 633 cells added, 45 resized, none
moved and 117 removed of 39,906 placed cells. Setup at SS on round 4's extracted wires is +5.2 ps, hold at FF +6.7
ps, and no pin is over the slew limit. The stage went on to round 5, which was stopped at its start; the database,
parasitics and record of round 4 are in the build.

Round 4 at sign-off
-------------------

To learn which of round 4's markers the kit's rules flag, round 4's database was finished as the stage finishes its
last round (``do-6_report do-gds`` in a variant of its own, ``eco1r4``) and sign-off's ``drc``, ``lvs`` and
``routing`` checks ran on it, with the revision's configuration pointed at that database and GDS (``--only``, so
the verdict is PARTIAL by design)::

    FAIL  lvs          6 of 7 items passed, 158 s
            fail shorts: 2 shorts: VDD to gen_bank[1].u_write_queue/u_merge_select/_059_,
              clknet_4_12__leaf_gen_bank[2].u_write_queue/gen_entry[0].entry_clk to gen_bank[3].u_write_queue/u_merge_select/_060_
    FAIL  routing      4 of 7 items passed, 821 s
            fail rules/Short/M2: 1 ... fail rules/Short/M3: 1 ... fail shorts: 2 shorts ...
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  drc          3 of 3 items passed, 1221 s
            note: the deck ran on 41 of the die's 204 windows; --seed draws others
            note: 17925 markers lie in 13 rules that stock blocks break too, and are not judged

So the two shorts at cells of the patch are the only faults that sign-off finds in round 4's layout. Its routing
check holds the clock nets to the layer's spacing, as the kit's deck does, and not to the tree's double spacing.
The deck read 41 windows of 204, drawn by sign-off, so a fault in the other windows would not show in this run.

Judging the router's markers
----------------------------

The stage now judges the markers of a round with held nets regular before it counts them (``judge_markers``). A
marker that names no net routed by any round of the stage lies between the base's wires, as the check already
judged its own markers. A metal spacing marker at a net under a non-default rule whose box is at least the layer's
own minimum spacing in both directions meets the kit's rule and misses only the clock tree's double spacing. Both
kinds go to reports of their own (``5_eco_route_old_N.rpt``, ``5_eco_route_ndr_N.rpt``) and are not counted; the rest
stay in ``5_eco_route_drc_N.rpt`` and count. Round 4 wrote its record and its list of violations before the stage
judged markers, and counted every held net as rerouted (the encoding comparison above). Before round 5 the three
were brought by hand to what the stage now writes: a last line of the record set its list of rerouted nets to round
3's (1,223) and the 353 that round 4 changed (1,382 in all), and ``judge_markers`` on round 4's database and
report, with that list, rewrote the report and the list of violations. Of round 4's 1,128 markers, 729 lie between
old wires (440 of the router's, the clock nets' markers against the supply rails and within their own pins on
wires that no round changed, and 289 of the check's, among them all 282 that the base has), 380 of the router's are
at the clock tree's double spacing only, and 19 count (7 pairs of nets): the two shorts, one M3 spacing of
``select[6]`` against a clock root, two corner spacings and two nets' notches (``net3293`` on M2, ``_0419_`` on
M3).

Round 5
-------

Round 5 started from round 4's database three times (``ECO_FIRST_ROUND=5``). The first start read round 4's list
of violations as round 4 had written it, before the judging, and took 400 nets to route again, most of them at
markers between old wires; it was stopped before its route and the list brought to the judged one (above).

The second start routed 68 nets: the seven pairs of round 4's counted markers, the stuck ``net3529``, and the nets
of the cells that it moved off the two shorts. As the stage then did, every new cell on a net of a short moved 20
sites aside and two rows toward the middle, 11 of them on ``_059_`` of bank 1's merge select alone. The router went
1,424, 886, 886, 841, 824, 805, 800, 800 over its iterations (90 minutes at 14 threads), and the judging counted
66 of its 835 markers (440 between old wires, 329 at the clock tree's double spacing only): 25 shorts, nearly all
between a net of the moved cells and a held wire in the two places where they moved (bank 3's merge select near
(66, 56) um and bank 1's near (67, 87) um), and the notch of ``net3293`` again. Setup at SS read +4.2 ps on its
wires and hold at FF +6.7 ps. Moving every new cell of a short's nets had put them under held wires, which the
router cannot move. The stage was stopped at the start of round 6.

So from the round on which held nets are regular, the stage now routes both nets of a short again and moves no cell
for it, since the router can then move either wire; only a short against a net that no round routes again (a
supply or a clock net) moves a cell, the new one whose pin lies within 1 um of the short. The third start ran
that code from round 4's database (106 minutes): it moved 3 new cells (one at the clock short, two at the supply
short), routed 18 nets, and the router went 1,054, 849, 843, 826, 823, 819, 819. The judging counted 13 of 828
markers (440 between old wires, 375 at the double spacing only): the clock short was gone, the supply short of
``_059_`` was back in the same place (a 3 nm overlap of its M3 wire with a VDD via's M3 pad at (66.33, 87.21) um,
on the wire and not at a pin, so the moves did not reach it), three new shorts against held signal wires
(``sram_read_data[350]`` on M6, ``sram_read_data[329]`` and ``u_read_stage/_0765_`` on M2), the notch of ``net3293``
(8 nm within its own M2 shapes, where a via's pad meets its wire) and one corner spacing. Setup at SS was +5.3 ps,
hold at FF +6.7 ps, and no pin over the slew limit.

Round 6
-------

Two changes followed from round 5 (commit 5e23eed). A short against a supply now gets an obstruction on its layer,
a pitch wider than the marker, for the next route, in place of cell moves. And the stage counts only shorts and
metal spacing between two nets: the router's other rules (end-of-line keep-out and spacing, corner spacing,
minimum width, and spacing within one net) go to ``5_eco_route_rules_N.rpt``, since the signed-off base breaks
them 314 times (the check on ``lane_r5`` above, 44 of them spacing within one net) and sign-off's routing check on
round 4's layout failed only its two shorts. Round 6 starts from round 5's database with the four shorts' nets
released, the supply short obstructed, and the notch's and the corner spacing's nets routed again as well.

Round 6 routed 11 nets in 106 minutes at 14 threads; the router went 993, 844, 836, 829, 824, 824, 824. The
judging counted 4 of 830 markers (442 between old wires, 375 at the double spacing only, 9 of the base's kinds),
which are two, each reported by the router and again by the check:

* the supply short of ``_059_`` is gone, but ``_059_`` now shorts the held net ``gen_bank[1].u_write_queue/_0000_``
  on M3 at (66.89, 87.12) um;
* the obstruction, a pitch wider than the old short, lay over the held wire of ``gen_entry[0].mask[1]`` on M3,
  which the router reported as a short against the obstruction. The obstruction is taken away after the route,
  so that marker does not stand in the layout; the stage now lists such markers apart (commit c23ff33).

The three shorts against held signal wires of round 5 are gone. Setup at SS is +5.3 ps, TT +86.5 ps and FF
+127.7 ps on round 6's wires, hold +10.8, +12.3 and +6.7 ps, and no pin is over the slew limit. The frozen-check
figures of the stage after round 6 are 633 cells added, 45 resized, none of the base's cells moved and 117 removed
of 39,906 placed cells (bound 688 moved), and 1,384 nets routed again. A first start of round 7 was stopped with
the session, before its route.

Round 7
-------

Round 7 (``make lane-eco1-stage ECO_FIRST_ROUND=7``) started from round 6's database and routed both nets of the
short, ``gen_entry[0].mask[1]`` (the obstruction's marker) and ``net3529``: 4 nets, in 114 minutes at 14 threads.
The router went 867, 829, 830, 824, 821, 819, 819, and the check of the routed nets found 823 markers, of which
the stage counted 6: three shorts, each reported twice, all on M3 within 0.6 um of round 6's short:

* ``write_data[87]`` against ``_0000_`` at (66.85, 87.12) um, both nets of the base;
* ``VDD`` against ``gen_entry[0].mask[1]`` at (66.33, 87.19) um;
* ``_059_`` against ``newer_cover[5]`` at (66.38, 86.97) um, both new nets of the merge select.

Timing on round 7's wires was that of round 6. Rounds 5, 6 and 7 have thus each left shorts at one spot, the
output pin of the base cell ``gen_bank[1].u_write_queue/_2660_`` (AOI211x1, net ``_0000_``). A look at the
database (an OpenROAD session on round 7's database, cells and pins within 2 um) found the cause there: the cell
stands in the lane's column of logic between the SRAMs, a row above the lane's clock root buffer
``clkbuf_0_clk``, whose trunk runs north and south beside it on the tree's double spacing, and among the eco1 merge
select's new cells of bank 1, which the edit placed beside their loads. The cells cover 77% of the 2 um window
there, against 35 to 50% in the windows east of it, and ``_059_`` (11 sinks), ``newer_cover[5]`` and
``gen_entry[0].mask[1]`` cross the row on M3 to new cells on either side of it. Routing the same nets again cannot
make room, and the fixed step of 20 sites used before put moved cells into other crowded rows.

Round 8
-------

A round with held nets regular now moves the new cells whose pins lie within 1 um of a short between two signal
nets, when the round before the last also left a short within 2 um of it, to the least crowded 2 um window within
4 um of the cell (cells, macros, the area outside the rows and earlier picks counted as covered), at least 2 um from
every short, the nearest of the windows within 10 points of the least. The legalizer then places the cell on the
nearest free sites, with every other cell fixed. A clock short's cell goes the same way in these rounds. The stage
may run two more rounds for it (10 in all). Tried on round 7's database, the four cells' own windows are 74 to 86%
covered and the chosen one 16 to 19%.

Round 8 started from round 7's database: ``_126_``, ``_124_``, ``_091_`` and ``_128_`` of bank 1's merge select moved
toward windows 2.3 to 4.1 um north-east, and the legalizer placed them at most 0.5 um from there; the supply short
got its obstruction; 17 nets were routed (the moved cells' nets, both nets of each short and ``net3529``). The
route took 143 minutes at 14 threads, beside a trial of the top's eco2 stage at a lower priority
(``top_eco2``), and the router went 1,055, 864, 838, 820, 819, 819, 819, 819 over its eight iterations.

The check of the routed nets found 825 markers: 440 between old wires, 372 at the clock tree's double spacing
only, 5 of the base's kinds, 6 against the route's own obstructions and 2 counted, which are one short, reported
twice:

* ``gen_entry[3].mask[2]`` against ``_022_`` (the moved ``_128_``'s input) on M3 at (68.84, 88.70) um, at the
  moved cells' new place, 2.4 um from round 7's shorts.

The old spot is clear: none of round 7's three shorts is left, and the markers there are against the route's
obstructions only. Timing on round 8's wires: setup at SS +5.1 ps, TT +86.3 ps and FF +127.5 ps; hold +10.8,
+12.3 and +6.7 ps; no pin over the slew limit. The stage's frozen-check figures stay 633 cells added, 45 resized,
none of the base's cells moved and 117 removed of 39,906 placed (bound 688), and 1,386 nets have been routed again.

Sign-off on round 8's layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Round 8's database was finished as the stage would (``do-6_report do-gds`` in a variant of its own, ``eco1r8``, in
the build only) and read by ``signoff run`` with ``--only drc,lvs,routing,frozen,goals`` on a copy of
``chert_lane-eco1``'s configuration naming that variant (a partial run, so no sign-off; 28 minutes at ``-j 4``):

==========  =======  ==========================================================================================
check       verdict  what it found
==========  =======  ==========================================================================================
drc         PASS     0 judged violations on the 41 of 204 windows that it drew (17,939 markers of the kinds
                     that stock blocks break too)
lvs         FAIL     6 of 7 items; the one short, ``gen_entry[3].mask[2]`` to ``_022_``
routing     FAIL     4 of 6 items; the same short on M3 at (68.84, 88.70) um, and no other router violation
frozen      PASS     5 of 5 items: 633 cells added, 45 resized, 117 removed, 0 moved; 1,433 nets routed again
goals       ERROR    ``cells_moved`` 0 within its bound of 688; the locked limit on the die's area has no figure
                     in a run without the ``size`` check
==========  =======  ==========================================================================================

Sign-off thus sees in round 8's layout the one short that the stage counts and nothing of the markers that it
lists apart, among them the 6 against the route's obstructions. Its count of nets routed again (1,433) is larger
than the stage's (1,386), since it counts every net whose wires differ from the start's.

Round 9
-------

Round 9 (``make lane-eco1-stage ECO_FIRST_ROUND=9``) started from round 8's database and routed both nets of the
short (it is not within 2 um of an earlier one, so no cell moved) and ``net3529``: 3 nets, in 99 minutes (5,943 s)
at 14 threads, beside the clean-clone run at the lowest priority. Timing before the route was round 8's, and the
repairs found nothing to do. The router went 862, 815, 813, 810, 810, 810, 810, 810 over its eight iterations.

The check of the routed nets found 810 markers: 440 between wires that no round routed and 370 at a net's
non-default spacing and at least the layer's own, and none counted. So the round left no router violation, no
negative slack and no pin over the slew limit, and the stage went on to its finish: the flow's final report and
GDS (``6_final.odb``, ``6_final.gds`` of variant ``eco1``). Timing on round 9's extracted wires: setup at SS
+5.0 ps, TT +86.2 ps and FF +127.4 ps; hold +10.8, +12.4 and +6.7 ps; no pin over the slew limit. The stage's
frozen-check figures: of 39,906 placed cells, 633 added, 45 resized, none of the base's moved (bound 688) and 117
removed; 1,386 nets routed again.

Sign-off of revision eco1
-------------------------

``signoff run signoff/chert_lane-eco1.toml -j 5 --record``, a whole run on the stage's final database (``6_final.odb``
of variant ``eco1``, sha256 ``e148f495...``) and GDS, with the lane's eco1 hand-off views rebuilt and compared
(``handoff/eco1``), from 07:16 to 07:38 (1,285 s)::

    SIGNOFF PASS chert_lane-eco1: 30 passed; not applicable: antenna, levels, faults, record

==============================  =========================================================================
figure                          value
==============================  =========================================================================
setup, func, SS / TT / FF       +4.8 / +88.8 / +127.9 ps (worst at SS: ``rst_n`` to
                                ``u_control/source_write[13]``)
hold, func, SS / TT / FF        +10.7 / +14.7 / +6.7 ps
setup, shift, SS / TT / FF      +5,604.8 / +5,688.8 / +5,727.9 ps
hold, shift                     as in func
IR drop                         VDD 0.58%, VSS 0.64% (limit 1%)
frozen                          ports, pins, pin order, outline and clock tree unchanged; 633 cells added,
                                45 resized, 117 removed, 0 moved (goal: at most 688); 1,433 nets routed again
drc                             0 judged violations on 41 of 204 windows (17,937 markers in the 13 rules that
                                stock blocks break too)
power                           108.9 mW
==============================  =========================================================================

Setup at SS reads 0.3 ps under the stage's own reading on round 9's wires (+5.0 ps), within the stage's agreement
of 2 ps. The DRC deck ran on 41 of the die's 204 windows that sign-off drew, so the other windows were not read by
it; the routing and lvs checks read the whole layout.

Function checks
---------------

``signoff run signoff/chert_lane-eco1.toml --only lock,design,bench,coverage,mutants`` (a partial run, so no
sign-off) passed all five on the eco1 sources: the bench's 15 items, coverage and the mutants check, with no
surviving mutant reported.

Open
----

* The stage's rounds ran the code of several commits, each round started again from the one before
  (``ECO_FIRST_ROUND``), so a run of the committed stage from round 1 need not take the same path; the clean-clone
  run (``runs/release.rst``) is that run.
* The clock tree's double spacing: 370 markers at round 9 (372 at round 8) where a new wire runs at the layer's minimum spacing
  beside a clock wire. The kit's deck and sign-off's routing check hold clock nets to the kit's spacing, so they
  are not faults by sign-off's rules, but they are a weakness against the tree's own rule (more coupling on the
  clock than the tree was built for). Timing reads the extracted coupling as grounded capacitance; no crosstalk
  analysis ran.
