top_eco1
========

Revision eco1 of the top: the top's final base database (``top_r5``) with its four lanes on the eco1 lane's
abstract and views, ``make top-eco1`` into the variant ``eco1``. The top's own logic, cells and wires are those of
the base, and the lane's pins, size and obstructions are unchanged (``FLW-0954``: 4 lanes on the final abstract;
obstructions unchanged). The revision's synthesis runs on the eco1 sources for the equivalence check, the database
goes to the flow's final report and GDS (the GDS merged with the eco1 lane's); the stage, synthesis included,
took about 8 minutes at 4 threads.

The first start stopped (``ODB-0431``): the top's timing ECO had already put the lanes on a library named
``chert_lane_final``, the name that the hook gave the eco1 abstract's library too, so ``read_lef`` kept the old
one and the hook tried to remove the master in use. The eco1 top now names its library ``chert_lane_eco1``, and the
hook stops on a library name that exists (commit b639647).

Sign-off
--------

``signoff run signoff/chert_rf-eco1.toml -j 8 --record``, a whole run on ``6_final.odb`` of variant ``eco1``
(sha256 ``4c0a2092...``) and its GDS, after the whole run of ``chert_lane-eco1`` (the levels check reads its
report), with the eco1 hand-off views of both levels rebuilt and compared (``handoff/eco1``), from 07:38 to 08:42::

    SIGNOFF PASS chert_rf-eco1: 31 passed; not applicable: antenna, faults, record

==============================  =========================================================================
figure                          value
==============================  =========================================================================
setup, func, SS / TT / FF       +31.0 / +186.4 / +276.3 ps
hold, func, SS / TT / FF        +9.8 / +13.5 / +6.1 ps
setup, shift, SS / TT / FF      +954.6 / +968.4 / +975.1 ps
hold, shift                     as in func
IR drop                         VDD 1.84%, VSS 1.92% (limit 2%)
frozen                          ports, logic, pins, pin order, outline and clock tree unchanged; 0 cells
                                added, resized, removed or moved (goal: at most 482 moved); 0 nets routed
                                again
levels                          ``chert_lane-eco1`` says PASS; 125,747 cells in all levels
drc                             0 judged violations on 245 of 1,222 windows (91,673 markers in the 16 rules that
                                stock blocks break too)
power                           487.6 mW
==============================  =========================================================================

The top's worst slacks equal the base's (``top_r5``) to 0.1 ps; sign-off times the top against the lane's views. The DRC deck ran on 245 of the die's 1,222 windows that sign-off drew.
Flat timing of both levels is in the hand-off (``make handoff-eco1``) and in the figures table
(``handoff/figures.rst``).
