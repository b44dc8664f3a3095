release
=======

``make signoff`` from a clean clone of commit 26d7b27, with the flow's own thread counts (8 for the lane, 4 for the
top), started at 07:04 beside the other runs of the day at a lower priority. After the lane's base was done, the
clone was brought to commit 6800ee0 in place and ``make signoff`` started again there. 6800ee0 holds the base's
timing ECOs at the 6 threads that made ``lane_r5`` and ``top_r5``, where 26d7b27 would have run them at 8. The
lane's flow files did not change between the two commits, and make found the lane's base up to date apart from its
GDS merge. The run was stopped with the day's other runs during the lane's timing ECO.

====================  ==================================================================================
stage                 result
====================  ==================================================================================
lane synthesis to     36 minutes
global route
lane detailed route   3 h 54 min at the lower priority. The router's violation counts after each of its
                      seven iterations (15,812, 2,512, 1,919, 90, 13, 13 and 0) equal those of
                      ``lane_r3``'s base route
lane base to GDS      ``6_final.v`` and ``6_final.def`` equal ``lane_r3``'s byte for byte. ``6_final.spef``
                      differs, and was not compared further
lane timing ECO       started, not finished
the rest              not reached: the lane's views, the top, the revisions, sign-off and the hand-off
====================  ==================================================================================

On the next day the clone was brought to commit 42364f8 in place, and ``make signoff`` started again at 12:50 at
the lower priority, beside the lane's eco1 round 4. It was stopped at 16:44, in the first round of the top's timing
ECO, to leave the machine's memory to that round.

====================  ==================================================================================
stage                 result
====================  ==================================================================================
lane timing ECO       three rounds, as in ``lane_r5`` (26 cells slower by flavour, then 25 hold buffers).
                      ``6_final.v``, ``6_final.def`` and ``6_final.odb`` equal ``lane_r5``'s byte for
                      byte; the GDS differs
lane views            equal the build's views of ``lane_r5`` apart from their generated-file line, and
                      the abstract equals ``handoff/base/chert_lane.lef``
top base to GDS       done. The router's counts (5,912, 582, 254, 7 and 0) differ from ``top_r3``'s
                      (6,403, 672, 227, 6 and 0), since ``top_r3`` was laid out against ``lane_r3``'s
                      views and this run reads those of ``lane_r5``
top timing ECO        started, stopped in its first round
====================  ==================================================================================

The lane's base thus rebuilds exactly from the repository at its fixed thread count. The whole run takes about 17
hours by the records of its stages (``lane_r3`` took 223 minutes to GDS, the top's route 137 minutes, and each
level's ECO and sign-off one to two hours), so it cannot end within one working day.

From commit 1b9a813 on, ``make signoff`` keeps a flow stage whose committed sources and start databases have the
same content as at its last whole run (checksums under ``build/stamps``), so a stopped run goes on at the stage where
it stopped; before, the phony ECO stages ran again at every start. From commit 560d84e on, an ECO stage under
``make signoff`` also keeps the rounds that ended with the stage's checksum, and the checksums read only the
layout's sources, the route and view stages without the ECO stage's files. The lane's eco1 stage took nine rounds
of up to two hours each, so without this a run that a stop ends would never pass it.

Fourth run
----------

The clone was brought to commit 560d84e in place, and ``make signoff`` started at the lowest priority beside the
lane's eco1 round 9; it was stopped a minute later and started again at 05:35 on commit 119bf01 (a change of the
ECO stage). The kernel stopped its second round of the lane's timing ECO at 06:03, out of memory beside the eco1
round's route (22 GB), at the check of routed nets, which on the lane's base takes 19 GB in one box. It started
again at 08:35, after the top's eco1 sign-off.

====================  ==================================================================================
stage                 result
====================  ==================================================================================
lane base to GDS      kept: its sources are those of the third run's, and its stamp was written on the
                      first start
lane timing ECO       on commit 119bf01: round 1 (26 cells slower by flavour, 6 nets routed) as in
                      ``lane_r5``, kept by its checksum at the second start; round 2 (25 hold buffers, 46
                      nets routed) as in ``lane_r5``. The run was then stopped and the clone brought to
                      commit aa2ebec (changes of the ECO stage), and started again at 09:37: the base's
                      stamp kept it, and the timing ECO ran its three rounds anew (their checksum had
                      changed). Its ``6_final.v``, ``6_final.def`` and ``6_final.odb`` equal ``lane_r5``'s
                      byte for byte
lane views, top       the lane's views written; the top's base flow at its detailed route at 11:07,
                      stopped there with the day's runs
====================  ==================================================================================


Fifth start
-----------

On 12-27 the clone was brought to commit b053225 (records only since aa2ebec) and ``make signoff`` started at 11:44
at normal priority, the machine being otherwise idle. At 11:47 it was started again on commit 9e0303c, under
which the top's base and timing ECO run beside the lane's eco1 stage (each at its own fixed thread count, eco1's
output in ``build/logs/signoff-flow-lane-eco1.log``). The stamps kept the lane's base, timing ECO and views.

====================  ==================================================================================
stage                 result
====================  ==================================================================================
top base to GDS       detailed route from its start, 2 h 25 min at 4 threads (14.1 GB): the router's counts
                      (5,912, 582, 254, 7 and 0) equal the third run's. Stamped at about 14:20
top timing ECO        round 1: 31 cells faster and 16 slower by flavour, 12 nets routed, 12 router
                      violations. Rounds 2 to 6 left 4, 5, 4, 6 and 4 violations, all M2 shorts in the
                      operand strip between lanes 2 and 3 (y = 168.93 um): two slew buffers that round 1
                      had put there (``wire14329`` and ``wire14332``, BUFx2 on nets into lane 3) were
                      stepped 20 sites along the row each round, and the shorts with them, against
                      the strip's held M2 wires. Stopped in round 7 at 15:30
lane eco1 stage       rounds 1 to 3 at 8 threads with held nets special: 718, 483 and 355 nets routed,
                      393, 277 and 297 router violations, 31, 41 and 37 minutes; round 4, the first
                      with held nets regular (14 threads, 22 GB), was stopped with the run at 15:30
====================  ==================================================================================

Commit ecc33fa changed the top's timing ECO: from round 2 on, its held nets stay regular and both nets of a
violation are routed again, as in revision eco2's stage on the same strip; round 1 is unchanged. The same commit
writes each lane view to a folder of its own and keeps the old file, with its date, where the content is the same,
and the top stages count the lane's final database in place of its GDS, which carries the date it was written: the
top's flow goes by the dates of the lane's views, and in the fourth start a lane ECO run again to the same database
had sent the top back to synthesis. Since the ECO stage's files changed, the lane's timing ECO and eco1 stage start
again from round 1 (the stamps keep no round made under other stage code). ``make signoff`` started again on
ecc33fa at 15:30.

====================  ==================================================================================
stage                 result (start on ecc33fa at 15:30)
====================  ==================================================================================
lane base             kept: its recipe ran again (the flow's files changed) and the flow found every step
                      up to date
lane timing ECO       three rounds anew (26 cells slower by flavour, 25 hold buffers, 9 nets routed),
                      16:15. ``6_final.v``, ``6_final.def`` and ``6_final.odb`` equal ``lane_r5``'s byte
                      for byte once more
lane views            written again, each equal to the old one, which kept its date
top base              kept: the flow found synthesis to route up to date and merged the GDS again
top timing ECO        round 1 as in the start before (31 faster, 16 slower, 12 nets, 12 router
                      violations, 796 s); round 2, the first with held nets regular (8 threads, 17 GB),
                      routing 31 nets at 17:09
lane eco1 stage       round 1 as in the start before (718 nets, 393 router violations, 1,934 s); round 2
                      under way at 17:09
====================  ==================================================================================

Still to run: the rest of the top's timing ECO, the lane's eco1 stage from round 2 (rounds 1 to 9 took 31 to 99
minutes each in the build), the tops of eco1 and eco2, the five sign-off runs, the own checks and the hand-off. The
runs end with the day's stop; the stamps and round checksums keep what has finished.


Sixth start
-----------

On 12-27 the machine had been replaced, and its build folder was empty. A new clean clone of commit 91e516b (records
only since ecc33fa) started ``make signoff`` at 17:27 at normal priority, on an otherwise idle machine (15 cores of
an AMD EPYC, 47 GB). When the lane's views were stamped at 19:02 the run was stopped and started again on commit
eb0510c, under which each revision's sign-off runs start as soon as its databases stand (the base's after the
top's timing ECO, beside the lane's eco1 stage); eb0510c changes no source of the layout, and the stamps kept the
lane's three stages.

====================  ==================================================================================
stage                 result
====================  ==================================================================================
lane base to GDS      synthesis to global route in 12 minutes, with the figures of ``lane_r3`` (1,003 port
                      buffers placed, 4,102 hold buffers at the clock tree and 301 at global route, setup
                      +2.57 ps after global route); detailed route 60 minutes at 8 threads (18.6 GB). The
                      router's counts after its seven iterations (11,569, 2,078, 1,680, 55, 13, 13 and 0)
                      differ from those that the earlier machine printed for the same route (15,812, 2,512,
                      1,919, 90, 13, 13 and 0)
lane timing ECO       three rounds with ``lane_r5``'s figures (26 cells slower by flavour, 25 hold buffers,
                      6, 46 and 9 nets routed). Its ``6_final.odb`` and ``6_final.v`` have the checksums that
                      ``handoff/base/manifest.tsv`` lists for ``chert_lane.odb`` and ``chert_lane.v``: the
                      lane's final base database is ``lane_r5``'s byte for byte on this machine too, whatever
                      counts its router printed on the way
lane views            written at 19:02; the abstract equals ``handoff/base/chert_lane.lef`` apart from its
                      generated-file line
top base to GDS       detailed route 60 minutes at 4 threads (13.9 GB), counts 4,226, 310, 133, 7 and 0
                      (5,912, 582, 254, 7 and 0 on the earlier machine); stamped at 20:22
top timing ECO        round 1 as in the fifth start (31 cells faster and 16 slower by flavour, 12 nets, 12
                      router violations, 400 s). Round 2, the first with held nets regular (8 threads, up
                      to 18.5 GB), was stopped three times by the router for want of a pin access point
                      (DRT-1231) on nets that no round had touched, each in its 2nd iteration, about 25
                      minutes in: the SI and SE pins of ``gen_writeback[2].u_writeback/wr_data[109]`` and
                      ``[124]`` (nets ``net13409`` and ``scan_enable_region_188_net``), then the SI pins of
                      ``u_return_buffer/u_headers/gen_entry[38].entry[3]`` and ``[47].entry[3]`` (nets
                      ``_0490_`` and ``_0351_`` of that unit). The stage took each such net's wiring away
                      and routed again; its fourth route passed the 2nd iteration and stood at 660
                      violations in its 8th of 16 iterations at 23:05 (1,065, 667, 667, then 660 from the 4th)
lane eco1 stage       rounds 1 to 3 as in the fifth start (718, 483 and 355 nets routed; 393, 277 and 297
                      router violations) in 775, 1,110 and 920 s; round 4, the first with held nets regular,
                      375 nets and 4 violations in 3,832 s; round 5, 5 nets and 2 violations in 3,114 s;
                      round 6, 3 nets and no violation in 3,617 s. The stage ended after round 6 (22:53),
                      three rounds fewer than the build's nine, which ran under five versions of the
                      stage's code. On round 6's wires setup at SS is +5.1 ps and hold at FF +6.6 ps. Of
                      its 828 markers none counts: 446 lie between wires that no round routed and 382 are
                      new wires at the layer's own spacing beside clock wires whose rule asks for double
                      (the weakness that the build's round 9 had with 370). The eco1 views were written,
                      and the stage stamped
====================  ==================================================================================

At 23:10 the top's timing ECO was in its round 2, and the runs ended with the day's stop. The stamps keep the lane's
base, timing ECO, views and eco1 stage and the top's base, and the top's round 1 is kept by its checksum. Still to
run: the rest of the top's timing ECO, the base's sign-off runs after it, the tops of eco1 and eco2 with eco1's
sign-off runs beside the latter, eco2's sign-off, the own checks, the eco2 scan shift and the hand-off. A start of
the stage again deletes its list of nets without an access point, so the top's round 2 will meet the same three
stops again (about 75 minutes) before its fourth route.

Seventh start
-------------

On 12-28 the machine had been replaced again and the build folder was empty. The RTL changed this day (five-entry
write queues, commits 27f73ff and 28a13c8, design review WQ-1), so every stage runs anew. A clean clone of 27f73ff
started ``make signoff`` at 05:50 and was stopped in the lane's detailed route at 06:25, when trial syntheses showed
that its netlist (write queue entries and bypass registers holding their complement) put the lane at 41.0% SLVT. A
clean clone of 28a13c8 started again at 06:28 with an empty build folder, at normal priority, beside CI runs and
trial syntheses.

====================  ==================================================================================
stage                 result
====================  ==================================================================================
lane synthesis        29,207 cells (29,835 with four entries), 8,524 flops, 62 clock gates, SLVT 29.6%;
                      4,450 um² of standard cells (4,202 with four entries)
lane placement        42.6% in CI's global placement (target 40.9 +/- 2%); SLVT 25.8% placed
lane clock tree       2,631 hold buffers from 1,788 endpoints
lane global route     no overflow, but only after 30 extra iterations (25 minutes): the last overflow lay
                      in the pin channels at the foot of the lower SRAM row (y 71 to 77 um), among SRAM
                      read and write data and write-queue nets. Repair left setup at -19.0 ps (flow SDC,
                      2 endpoints, ``u_constant_sets/gen_set[0].u_set_gate`` ENA) and hold at -44.3 ps as
                      the resizer counts it with its 14 ps margin, on the scan input of ``gen_bank[2].u_write_queue/
                      bypass_data[54]`` after 1,141 hold endpoints. Standard cells and taps 6,126 um²,
                      50.6% of the free core area (45.3% at the same stage with four entries,
                      ``lane_final``); 42,293 cells, of which 17,105 buffers and inverters
====================  ==================================================================================

The lane's global route is where the fifth entry costs most. A trial of the four-entry lane (commit 955ffe8) to
global route on this machine, at 3 threads for placement and 4 after it, shows what changed. Its global route took
68 seconds and repair found 412 hold endpoints and added 301 hold buffers, and it ended at 46.3% with setup +2.57 ps.
The five-entry lane took 30 extra iterations, found 1,141 hold endpoints and ended 4.3 points higher.

==============  =====================  =====================
cells at        four entries           five entries
global route    (trial, 955ffe8)       (release run)
==============  =====================  =====================
SDFHx1          7,952, 2,898.5 um²     8,524, 3,107.0 um²
BUFx2           5,841, 425.8 um²       8,549, 623.2 um²
INVx1           8,508, 372.1 um²       5,475, 239.5 um²
BUFx12          1,353, 315.6 um²       1,456, 339.7 um²
==============  =====================  =====================

The collector's complement removed 3,033 inverters (133 um²), the fifth entry added 572 flops (208 um²), and 2,708
more BUFx2 (197 um²) are mostly hold buffers, placed after the congested global route. The lane's final
utilization will therefore miss its 46 +/- 2% target unless the hold buffering and the channel congestion at the
foot of the lower SRAM row come down. That is the next work on the lane; the run goes on meanwhile to find the rest.

The run went on from the global route:

====================  ==================================================================================
stage                 result
====================  ==================================================================================
lane detailed route   0 violations after seven iterations (18,040, 2,754, 1,798, 78, 6, 6 and 0), 435,073
                      um and 470,905 vias, 1 h 32 min at 8 threads beside the day's other runs; stamped at
                      09:06. Final standard cells and taps are those of the global route (50.6%)
lane timing ECO       sign-off's own timing of the routed base: setup -12.9 ps at SS, hold -37.9 ps at FF
                      and -21.2 ps at TT. Round 1 swapped 7 cells' flavours and routed 14 nets (4 router
                      violations, 655 s); round 2 added 25 hold buffers and routed 53 nets (16 router
                      violations, 988 s) and left setup -14.0 ps at SS and hold -38.4 ps at FF
====================  ==================================================================================

Two trials of the five-entry lane to global route, each at 3 threads for the whole lane, tried the two floorplan
settings that act on the congested channels. With the logic strip 4.32 um taller (``LANE_STRIP_HEIGHT`` 72.52) the
global route ended with 112 overflows (GRT-0116), and with the channels' placement density at 0.4
(``LANE_CHANNEL_DENSITY``) with 27. The clock tree stage placed 5,070 and 5,437 hold buffers in them. Neither
setting is kept. The release run's own placement, at 8 threads, cleared its overflow only in the last of the
global route's 30 extra iterations, so the five-entry lane routes at the edge of its capacity, and the next
attempt has to take cells or wires out of the pin channels rather than move the SRAM rows.

Eighth start (not made)
-----------------------

Later on 12-28 the machine had been replaced again and the build folder was empty. No release run was started:
trials of the lane to global route (``runs/lane_hold_cells.rst``) led to commit 8970565, which changes the lane's
clock-tree and global-route stages, and the lane's utilization is still over its bound, so the next release run
starts after the lane's next change.

Ninth start
-----------

On 12-28 the build folder of the trials had survived, and trials from it (``runs/lane_clock_area.rst``) led to
commit b24a9bf: complemented write queues, three multiplexer cells kept out of SLVT and the lane's clock tree on
leaf clusters of 30 sinks without dummy loads. The release run started from a clean clone of b24a9bf at 18:56 with
``make signoff`` (8 threads for the lane), in a build folder of its own. Its stages and figures follow as they stand.

====================  ==================================================================================
stage                 result
====================  ==================================================================================
lane synthesis        25,971 cells, SLVT 33.5%, 9,800.0 um² by the synthesis report
lane clock tree       1,666 hold endpoints at the first repair; 46.72% of the free core after the stage
lane global route     no overflow after 7 extra iterations; repair left setup -11.1 ps (flow SDC, 2
                      endpoints, constant-set clock gate ENA) and hold -8.4 ps as the resizer counts it
                      with its 14 ps margin. Standard cells and taps 5,708.2 um², 47.14% of the free core,
                      of which 3,147 HB4xp67 (321.2 um²) and 1,348 BUFx12 (314.5 um²); SLVT 24.3%
lane detailed route   0 violations after eight iterations (18,125, 3,399, 2,869, 125, 9, 7, 7 and 0),
                      415,370 um and 417,837 vias, 69 minutes at 8 threads; stamped at 20:32. Final
                      standard cells and taps are those of the global route (47.14%)
lane timing ECO       sign-off's own timing of the routed base: setup -32.2 ps at SS (60 endpoints,
                      -564 ps in all, port paths into the constant sets and their clock gates' enables),
                      hold +2.4 ps at SS, -1.0 ps at TT and -21.1 ps at FF (5 endpoints, write-queue
                      entry to bypass register). The stage's first session stopped at its agreement test:
                      its port budgets took a reference register 3.1 ps earlier at SS than sign-off's, so
                      setup read 3.1 ps and hold 3.5 ps apart, over the 2 ps bound. Commit 13d0673 lets
                      the lane's stages agree within 4 ps and aim 6 ps for setup; the run was started
                      again, the lane's routed base standing by its stamp. Rounds 1 and 2 swapped the
                      flavours of 116 and 36 cells, added 8 hold buffers and routed 24 and 25 nets again;
                      round 3 started from hold -3.0 ps at FF in the session but setup -29.0 ps at SS on the
                      same port paths, where no swap helps. The run was stopped in round 3; commit
                      f7b4ffb lets the lane's ECO repair setup with the resizer, and the run was started
                      again at 21:23, the ECO from its first round. Round 2 resized 16 cells for setup
                      and added 8 hold buffers (session after it: setup -18.4 ps at SS on one endpoint,
                      hold -3.0 ps at FF); round 3 resized 1 cell, added 13 hold buffers and routed 36
                      nets again (10 router violations), after which the session read setup -24.5 ps at
                      SS (-41.1 ps in all) and hold +5.5 ps at FF. Setup was not converging, and the run
                      was stopped in round 4 at 22:30 for the end of the day
====================  ==================================================================================

What is left on the lane is setup at SS on the port paths into the constant sets. The budgets give an input
600 ps after the registers' mean clock arrival (about 420 ps at SS). The sets' clock gates sit on the builder's
macro tree and their clock arrives at about 255 ps, so ``cst_valid`` reaches a gate's enable through an input
buffer and an AND gate that drives a long wire (172 ps of slew at the enable) with 113 ps left for the whole
path; the ports ``cst_data`` reach the set registers, near the mean, over long wires too (-31.6 ps in sign-off).
The ECO's resizer does not insert buffers on these wires, and flavour swaps do not help. The next change acts on
the placement of the constant sets against their ports or on the buffering of these nets before routing, and the
lane's run starts again from the stage that it changes.

``chert_lane_ninth_units.png`` shows the routed base of this start by unit, drawn by ``scripts/layout_picture.py``
(``--units``) from a DEF written of its ``6_final.odb``. The constant sets sit in the middle of the logic strip,
about 100 um below the north-edge ports ``cst_valid`` and ``cst_data`` that feed them, across the SRAM rows.

Tenth start
-----------

On 12-29 the ninth start's clone and build folder had survived. Sign-off's timing of the ninth start's routed base
(``build/chert_lane/eco_signoff``) shows two causes on the constant sets' port paths:

- The enables of the two clock gates ``u_constant_sets/gen_set[k].u_set_gate``: their AND gates (and set 0's
  inverter on ``cst_tag``) sat at the north-edge ports, 124 to 128 um from the gates, so an AND2x2 drove the long
  wire (30 fF) at 172 ps of slew, 228 ps at the enable. That also raises ICGx1's setup time at SS from about 57 ps at
  a sharp edge to 92 ps. In the timing ECO the resizer resized these cells but could not buffer their nets on the
  extracted wires (RSZ-0075, makeBufferedNet failed), so three rounds ended at -24.5 ps there.
- ``cst_data`` into set 0: set 0's registers are clocked 30 ps before the mean at SS (362 ps against 392 ps by the
  sinks sign-off reports) and set 1's 15 ps after it (407 ps), and each bit's port net carries one HB4xp67 hold
  buffer (about 105 ps at SS) for both sets. Set 1 needs it (hold at FF down to +2.0 ps), while set 0's paths missed
  setup by up to 31.6 ps with 90 to 110 ps of hold to spare.

A probe on the routed base with placement estimates moved set 1's AND gate next to its clock gate, the port buffers
before it at BUFx12f, and took that enable from -15.4 to +30.2 ps at the slow corner; a buffer after the AND gate
gave +5.6 ps there and made set 0's enable, whose AND gate the flow had already sized to AND2x6, worse (-29.6 ps).
Commit b13dc6b therefore lets the timing ECO move the cells that alone drive a failing clock gate's enable next to
the gate, with the port buffer before them at least a BUFx6f (``ECO_GATE_REACH``, ``ECO_GATE_DRIVER``). The clone
was brought to it in place and ``make signoff`` started at 03:45; the first round stopped on a Tcl error in the new
walk (fixed in commit 5b91895), and the run started again at 03:51. The lane's routed base stood by its stamp (the
ECO's files are not among its sources), and the ECO ran from its first round.

====================  ==================================================================================
stage                 result
====================  ==================================================================================
lane timing ECO       round 1: 75 cells faster and 41 slower by flavour; ``u_constant_sets/_770_``,
                      ``_771_`` and ``_772_`` moved 124 to 128 um next to their clock gates, ``input390``
                      (``cst_valid``) from BUFx2 to BUFx6f; after its route the session read setup -16.9 ps
                      at SS (-35.6 ps in all; the ninth start's round 1: -30.3 and -83.6 ps), hold -3.2 ps
                      at FF. Round 2: setup repair resized 14 cells, 8 hold buffers; setup +6.2 ps at SS,
                      hold -3.0 ps at FF after its route. Round 3: 15 hold buffers; setup +6.2 ps at SS,
                      hold +5.5 ps at FF, every corner met in the session. The routes between held special
                      nets left 9, 11, 11 and 21 router violations in rounds 1 to 4 (shorts and corner
                      spacing, each round at other nets), so the stage went on; it was stopped at 05:19 at
                      the start of round 5
====================  ==================================================================================

Commit fcf146a lets the lane's timing ECO route as the top's stage and the lane's eco1 stage do: from round 2 on the
held nets stay regular nets with their wires (8 threads), and both nets of each violation are routed again. The run
started again at 05:20, the ECO from its first round, since its checksum had changed.

====================  ==================================================================================
stage                 result
====================  ==================================================================================
lane timing ECO       round 1 as before (the same moves and swaps, setup -16.9 ps at SS after its route, 9
                      router violations). Round 2 with held nets regular: the same repairs as in the first
                      run's round 2; its first route of 59 nets started from 1,209 router markers over the
                      whole lane and stood at 471 after its first optimization iteration, unchanged through
                      the ninth, in about an hour at 8 threads; a second route of 60 nets followed
====================  ==================================================================================

Eleventh start
--------------

On 12-29 the machine had been replaced and the build folder was empty. A clean clone of commit 2ca8864 started
``make signoff`` at 14:42 (8 threads for the lane's base), on an otherwise idle machine. Commit 9f1e5f1 came into
the clone in place before the lane's timing ECO began. It changes only that stage: routes with held nets regular run
at 14 threads and stop at the seventh iteration (the markers of the tenth start's round 2 stood at 471 from the
fourth iteration on), the lane allows ten rounds, and the net ``u_collector/_0380_``, at the D pin of
``u_collector/gen_entry[5].gen_source[2].data[97]`` that stopped the tenth start's round 2 for want of an access
point (DRT-1231), is routed again up front.

====================  ==================================================================================
stage                 result
====================  ==================================================================================
lane base to GDS      synthesis to global route in 18 minutes (9,800.0 um² by the synthesis report, 3,147
                      HB4xp67, setup -11.1 ps after repair at the constant set 0 clock gate's enable in
                      the flow, as in the ninth start); detailed route 70 minutes at 8 threads (16.8 GB),
                      counts 18,125, 3,399, 2,869, 125, 9, 7, 7 and 0, those of the ninth start; stamped
                      at 16:14
sign-off of the base  setup -32.2 ps at SS, hold +2.4 ps at SS, -1.0 ps at TT and -21.1 ps at FF, the ninth
                      start's figures. The ECO session agreed within 3.5 ps (4 ps allowed)
lane timing ECO       round 1 as in the tenth start: 75 cells faster and 41 slower by flavour, ``_770_``,
                      ``_771_`` and ``_772_`` moved 124 to 128 um next to their clock gates, ``input390``
                      to BUFx6f, 10 clock-pin buffers, 30 nets routed with 9 router violations; setup
                      -16.9 ps at SS and hold -3.2 ps at FF on its wires (856 s). Round 2: 2 cells faster
                      and 35 slower by flavour, 2 clock-pin buffers, setup repair resized 14 cells; the
                      session then read setup +6.2 ps at SS and hold +6.2 ps at FF before the route. Its
                      60 nets (``u_collector/_0380_`` among them) routed at 14 threads in 37 minutes
                      (peak 21.6 GB), the router's counts 1,206, 479, 476 and 471 from the fourth
                      iteration on. The check of the routed nets then ran in one box in a session of its
                      own beside the round's, grew to 30.7 GB and was killed for want of memory at 17:12
                      (``child killed: kill signal``), which ended the run
====================  ==================================================================================

Commit f84d6d5 has the lane's check of routed nets run in tiles of 30 um, as the lane's eco1 stage does. The clone
was brought to it and ``make signoff`` started again at 18:38. The lane's base stood by its stamp, and the ECO ran
from its first round, since its checksum had changed.

====================  ==================================================================================
stage                 result (start on f84d6d5 at 18:38)
====================  ==================================================================================
lane timing ECO       round 1 as before (938 s). Round 2 made the same repairs as before, plus 8 hold
                      buffers, and routed its 60 nets with the router's counts as before (1,206, 479, 476
                      and 471 from the fourth iteration on). The check of the routed nets in tiles of 30
                      um and the judging read 471 markers: 458 between wires that no round routed, 13 at a
                      clock net's double spacing that meet the layer's own, and none counted. On round 2's
                      wires setup is +6.2 ps at SS (TT +68.8, FF +96.5) and hold +5.1 ps at SS, +2.2 ps at
                      TT and -2.4 ps at FF (3 endpoints, -6.4 ps in all); no pin is over the slew limit.
                      Round 2 took 2,695 s and was kept by its checksum at 19:38. Round 3 began with the
                      hold repair at FF
====================  ==================================================================================

Round 3 ran on after those records were committed: 15 cells slower by flavour and 12 hold buffers, 25 nets routed,
3,020 s. On its wires the session read setup +6.2, +68.8 and +96.5 ps and hold +6.6, +9.8 and +6.2 ps at SS, TT
and FF, every corner met, with no pin over the slew limit; the judging counted 4 of its 475 router markers, so
round 4 followed, and the day's stop ended the run at its start. The lane had no final database of the current
RTL, and the lane's views, the top, eco1 and eco2 had not started.

Twelfth start
-------------

On 12-30 the machine had been replaced again and the build folder was empty. A clean clone of commit 2a4ff51
started ``make signoff`` at 00:55, on an otherwise idle machine. At 01:00, during the lane's synthesis, the run was
stopped and started again on commit b2cb852, under which the lane's stages leave the top's own RTL, constraints and
flow files out of their checksums (the files that write the lane's views stay in those of the views and the eco1
stage), so that a later change of the top keeps the lane's base, timing ECO rounds and eco1 rounds. The flow found
the lane's steps that had ended up to date.

A trial of the top in the checkout's own build folder, beside the run, took the lane's views from the release
run's placed lane (``3_3_place_gp.odb``, its tree estimated in the view session), with the routed abstract of
``handoff/base`` in place of the placed lane's, whose obstructions reach 0.25 um past the lane's north edge and
stopped the top's floorplan check of rail feeds (FLW-0947, one rail along the lanes' north edge); the pins of the
two abstracts are the same. The top's tree then stopped on ODB-0373: the tree builder clones a clock gate whose
sinks lie far apart (here ``u_intake/u_staging_gate``, one clone of 64 sinks) and joins the clone's SE pin to the
gate's scan enable net, which the scan enable tree marks dont_touch. Commit 644cc17 lifts the mark on the 27 scan
enable nets of clock gates for the tree builder alone and sets it again after it; the clone came into the release
clone in place at 01:55, before any stage of the top. With it, the trial's top (26,832 cells placed, 8,034 of them
taps) reached global route with no overflow, setup +0.7 ps at the flow's slow corner and hold +9.1 ps (the flow
aims at 15 ps), and routed with no violation in 60 minutes at 4 threads (counts 6,114, 526, 269, 1 and 0,
13.9 GB). Sign-off on that trial database, without the lock, function, power, drc, lvs and project checks, passed
size, placement, structure, grid, equiv (the clone included), crossings, parasitics, corners, routing, macros,
exceptions, constrained and sdc, and failed slack (setup -7.7 ps at SS on 2 endpoints, hold -53.1 ps at FF on 300,
most into the lanes' data pins, whose hold the placed lane's views only estimate), clocks (port skew 53.4 ps
against 50 ps on 54 of 1,024 port registers) and electrical (9 pins over the slew limit). These are the kinds of
miss that the top's timing ECO repairs; the release run's top reads the routed lane's views instead.

====================  ==================================================================================
stage                 result (start on b2cb852 at 01:00)
====================  ==================================================================================
lane base to GDS      the ninth and eleventh starts' figures: detailed route counts 18,125, 3,399, 2,869,
                      125, 9, 7, 7 and 0; stamped at 02:36
lane timing ECO       the session agreed with sign-off's timing of the base within 3.5 ps. Round 1 as
                      in the eleventh start (75 cells faster and 41 slower by flavour, 3 cells next to
                      clock gates, 30 nets routed with 9 router violations, 905 s). Round 2 as there (3
                      faster and 35 slower by flavour, 14 cells resized, 8 hold buffers, 60 nets routed,
                      0 counted router violations; setup +6.2 ps at SS and hold -2.4 ps at FF on its
                      wires, 2,813 s), kept by its checksum at 04:03
                      Round 3 as in the eleventh start (15 cells slower by flavour, 12 hold buffers, 25
                      nets routed; setup +6.2, +68.8 and +96.5 ps and hold +6.6, +9.8 and +6.2 ps at SS,
                      TT and FF on its wires; 4 of 475 router markers counted, on the nets of
                      ``u_collector/entry_data[1821]`` and ``[1049]`` against ``net6993`` and ``net6411``),
                      2,875 s. Round 4 routed those 5 nets again in 2,841 s: 471 markers, 458 between
                      wires that no round routed and 13 at a clock net's double spacing that meet the
                      layer's own, 0 counted; timing as after round 3, no pin over the slew limit. The
                      stage ended after round 4 (34,462 cells placed, 34 added, 181 resized and 5 moved
                      by the ECO) and was stamped at 05:18
lane views            written from the ECO's database and stamped at 05:19
top base              from 05:19 at 4 threads against those views: the tree lifted dont_touch on 25 scan
                      enable nets of clock gates; global route at 05:35 with no overflow, no setup
                      endpoint below 0 ps and hold +7.8 ps after 280 hold buffers (the flow aims at 15
                      ps); detailed route under way when the session ended
lane eco1 stage       started beside the top at 05:19. Sign-off's timing of the lane's final base, which
                      the stage reads first (parasitics and slack alone), passed: setup +4.2 ps, hold +3.9 ps. The stage then stopped
                      at its netlist patch: ``scripts/eco_patch.py`` found the revision's synthesized
                      ``chert_lane_control`` unlike the base's (the same cells in other pairings: an
                      inverter and buffer on other nets, OA22 inputs swapped) and refuses a revision
                      that differs outside its changed modules. The control module's RTL is the same in
                      both; eco1 adds a module and changes two others, and synthesis of the whole lane
                      then mapped the control module differently. The stage must take the unchanged
                      modules' netlists from the base before it can run on the current RTL
====================  ==================================================================================

At the end of the session the run was in the top's detailed route, and the stop ended it. The stamps keep the
lane's base, timing ECO and views for a next start in the same build folder. The lane has a final database of the
current RTL (timing met in the ECO's own session at every corner), which no whole sign-off run has read yet; the
top's base and timing ECO, eco1 and eco2 have not finished, and eco1 cannot start until its netlist patch is
mended.

Thirteenth start
----------------

On 12-31 the machine had been replaced again and the build folder was empty. A clean clone of commit c24b0b6
started ``make signoff`` at 05:19. Sign-off of that commit from a clean checkout on other machines had reached the
base's sign-off at both levels and failed there on port skew and on the record: the lane's port skew 50.6 ps at SS
(``u_collector/output_data_n[58]``, 7 of 1,525 port registers over 50 ps), the top's 60.5, 54.0 and 51.2 ps at SS,
TT and FF (``u_intake/intake_data[27]``, 39 of 1,023 over), and ``runs/signoff.csv``, which held the four-entry
RTL's figures: the lane's synthesized cells (25,971 against 29,835), timed endpoints (36,370 against 34,074) and
wire length (415,360 um against 388,846 um), and the top's cell area (3,364.7 um² against 3,471.8 um²) and setup
slack (+2.1 ps against +31.0 ps).

The lane's base routed as in the earlier starts (detailed route counts 18,125, 3,399, 2,869, 125, 9, 7, 7 and 0,
61 minutes at 8 threads) and was stamped at 06:39. Sign-off's parasitics and clocks checks alone on that routed
base read port skew 35.1 ps; they failed only on clock-pin slew (119.5 ps at TT against 60 ps, 66 pins of
``gen_bank[0].u_write_queue``), which the timing ECO's clock-slew buffers take. So the lane's port registers
left the base within the bound, and the timing ECO moved them. Its first round on c24b0b6 put 19 of
``u_collector``'s output registers, whose clock pins were over the slew bound, behind a new buffer on their leaf's
net, which is one stage more for port registers, and its port skew step found 1,125 port registers where sign-off
counts 1,525: it took a path's last pin as the start of a path to an output, which with the clock propagated is
the clock port, so no output register was ever seen. Commit 6dba7d6 takes the start path's pin, counts every
start of an output's paths, and feeds a clock-slew buffer whose pins include a port register from its driver's
input, beside the driver. The run was stopped during that first round and started again on 6dba7d6 at 06:50; the
lane's base stayed by its checksum. The round then found 1,527 port registers and put three clock-slew buffers
beside their drivers (``clkbuf_leaf_8_clk_regs``, ``clkbuf_leaf_2_u_collector/output_clk`` and
``clkbuf_leaf_12_u_constant_sets/gen_set[0].set_clk``), and round 2 split the collector's new buffer once more
beside it.

The top's two clock-tree changes, 56959ba and 7b0da90, came from trials in the checkout's build folder
(``runs/top_port_skew.rst``) and came into the release clone before any stage of the top.

====================  ==================================================================================
stage                 result (start on c24b0b6 at 05:19, on 6dba7d6 from 06:50)
====================  ==================================================================================
lane base to GDS      detailed route counts 18,125, 3,399, 2,869, 125, 9, 7, 7 and 0 as in the ninth,
                      eleventh and twelfth starts, 61 minutes at 8 threads; stamped at 06:39
lane timing ECO       the session agreed with sign-off's timing of the base within 3.5 ps. Round 1: 75
                      cells faster and 41 slower by flavour, 3 cells next to clock gates, 10 clock-slew
                      buffers (3 of them beside their drivers), 33 nets routed with 9 router
                      violations. Round 2: 8 faster and 34 slower, 12 resized, 11 hold buffers, one more
                      clock-slew buffer beside the collector's new one, 61 nets routed, 480 markers and 0
                      counted. Round 3: 1 hold buffer, 3 nets routed, 480 markers and 0 counted; setup
                      +6.3, +68.1 and +96.1 ps and hold +6.9, +10.1 and +6.2 ps at SS, TT and FF on its
                      wires, no pin over the slew limit. The stage ended after round 3 (34,462 cells
                      placed, 25 added, 169 resized and 5 moved) and was stamped at 08:33
lane views            written from that database and stamped at 08:35
lane sign-off         a whole ``signoff run signoff/chert_lane.toml -j 4 --record`` on the final database
                      (in the release clone, beside the run, 885 s): every check passed but rebuilt, which
                      compares the hand-off views that ``make signoff`` writes later in the run and that
                      did not exist yet (lock had no lock folder to compare in that clone; it passes in
                      the checkout). Setup +4.4 ps at SS, hold +4.0 ps at SS (+6.2 ps at FF), port skew
                      35.8 ps, clock-pin slew within 60 ps at TT, DRC and LVS clean, IR drop within its
                      limit. The run wrote the lane's figures to ``runs/signoff.csv``: 25,971 synthesized
                      cells, 36,370 timed endpoints, 415,357 um of wire, 5,604.4 um² of cells
lane eco1 stage       stopped at its netlist patch as in the twelfth start
top base, first       on 7b0da90 from 08:35 against the lane's views: the repair-buffer rule of 56959ba
                      met a tree unlike the trials' (``runs/top_port_skew.rst``, trial E), and 42 port
                      registers stood over 50 ps at global route. The run was stopped at 08:52
top base, second      on c00acdb, from the tree at 09:19, with the top's results from the tree on taken
                      away, since the flow's own steps go by dates and would have kept the old tree
====================  ==================================================================================
