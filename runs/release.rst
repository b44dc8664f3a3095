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

