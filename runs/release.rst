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

The lane's base thus rebuilds exactly from the repository at its fixed thread count. The whole run takes about 17
hours by the records of its stages (``lane_r3`` took 223 minutes to GDS, the top's route 137 minutes, and each
level's ECO and sign-off one to two hours), so it cannot end within one working day.
