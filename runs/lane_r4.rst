lane_r4
=======

The timing ECO in its placement mode on the routed base of ``lane_r3`` (``make lane-eco``, 6 threads, 43 min), into
the variant ``eco``, which is the lane's final database. Placement, clock tree and routing of ``lane_r3`` stand;
only the ECO's cells were placed and only their nets routed.

Cause
-----

``lane_r3`` missed hold by 9.6 to 13.4 ps on 8 to 14 input ports into ``u_constant_sets`` and had 5 pins over the
slew limit. Both needed new cells on the routed database, and the stage's incremental route had not finished
before: the detailed router, given a routed block, routed every net again.

Fix
---

* The router sees only the nets whose pins changed. Every other net is held as a special net with its own wiring
  for the route and gets its wire back after it.
* A router violation that the router cannot clear against held wires goes to the next round. An ECO cell at the
  violation moves 20 sites aside and two rows toward the core's middle, and its nets are routed again. In the
  first tries, routing the held neighbours again instead left more violations (2,765 from 699 nets) and took
  setup at SS to -90 ps.
* Rounds continue while a router violation, a slew pin or negative slack is left, up to six.

Rounds
------

=====  ======  ====================================================================  ==========
round  time    changes                                                               violations
=====  ======  ====================================================================  ==========
1      11 min  26 cells one or two flavours slower, 3 nets over the slew limit       1
               repaired (3 buffers), 6 nets routed
2      12 min  25 hold buffers on the extracted wires, 1 buffer moved off the        3
               violation, 46 nets routed
3      8 min   3 hold buffers moved off violations, 6 nets routed                    1
4      7 min   1 hold buffer moved again, 2 nets routed                              0
=====  ======  ====================================================================  ==========

Of 39,878 placed cells (with taps), 28 were added, 26 changed flavour, none moved and none was removed; 50 nets were
routed again. The first round agreed with sign-off's own run on the base within 0.2 ps at every corner
(hold -21.5 ps at SS in the session, -21.6 ps in sign-off). The session's figures on the final wiring: setup
+8.4 ps at SS, hold +11.1, +12.4 and +6.2 ps at SS, TT and FF, no pin over the slew limit.

Round 5
-------

The whole run on round 4's database (``signoff run signoff/chert_lane.toml -j 7``) passed every check but
routing, which found 3 corner-spacing markers on M3 between hold-buffer nets (``net8101``, ``net8110``,
``net8113``) and held wires. The router had reported none: it checks a held net as a special one and skips corner
spacing against it. A fifth round, run by hand with the stage's flow command on round 4's database and those three
pairs as its violations, moved the three hold buffers 20 sites and two rows and routed their 6 nets again; its
check of the routed nets with every wire in place (``drt::check_drc``, now part of the stage) found nothing. The
final report and GDS followed with the flow's ``do-6_report do-gds``.

Sign-off
--------

``signoff run signoff/chert_lane.toml -j 8 --record`` on the final database (17 min): SIGNOFF FAIL, 27 checks
passed, failed routing.

===================  ==========================  ==========================
figure               ``lane_r3``                 ``lane_r4``
===================  ==========================  ==========================
setup func SS        +8.5 ps                     +8.3 ps
setup func TT, FF    +89.3, +130.4 ps            +89.4, +130.3 ps
setup shift SS       +5.61 ns                    +5.61 ns
hold SS              -9.6 ps, 8 endpoints        +7.0 ps
hold TT              -10.5 ps, 9 endpoints       +11.7 ps
hold FF              -13.4 ps, 14 endpoints      +6.0 ps
slew over 0.32 ns    5 pins at SS                none
clock insertion SS   346 ps                      346 ps
skew, clock slew     69 ps, 53.4 ps              70 ps, 53.4 ps
port skew            31 ps                       31 ps
IR drop              0.64%                       0.64%
power                108.8 mW                    108.8 mW
routing check        pass                        3 corner-spacing markers
DRC                  0 (17,052 stock markers)    0 (17,055 stock markers)
===================  ==========================  ==========================

Shift hold equals func hold at every corner.

What is still open
------------------

The routing check still finds 3 corner-spacing markers on M3: ``net8113`` against ``u_read_stage/net2962`` at the
same place as before (91.935, 50.730 um), and ``net8101`` and ``net8110`` against other neighbours after their
buffers moved. The stage's own check had passed them, so its boxes (each routed net's pins, 1 um wider) or its
session's state differ from sign-off's check, which reads the routing back from DEF and checks the die in tiles.
That difference is the next thing to find; until then the lane is not signed off. Scan shift, flat timing and
``make check-layout`` were not run again on this database.
