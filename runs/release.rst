release
=======

``make signoff`` from a clean clone of commit 26d7b27, with the flow's own thread counts (8 for the lane, 4 for the
top), started at 07:04 beside the other runs of the day at a lower priority. It was stopped with the day's other
runs while the lane's detailed route was in its seventh iteration, about four hours in.

==================  ====================================================================================
stage               result
==================  ====================================================================================
lane synthesis to   done, in 36 minutes
global route
lane detailed       the router's violation counts after each of its first six iterations (15,812, 2,512,
route               1,919, 90, 13 and 13) equal those of ``lane_r3``'s base route
the rest            not reached: the lane's timing ECO and views, the top, the revisions, sign-off and the
                    hand-off
==================  ====================================================================================

Equal counts at every iteration so far suggest that the lane's base rebuilds exactly from the repository at a
fixed thread count, but nothing past the sixth iteration was compared. The whole run is about 17 hours by the
records of its stages (``lane_r3`` took 223 minutes to GDS, the top's route 137 minutes, and each level's ECO and
sign-off about one to two hours), so it cannot end within one working day.
