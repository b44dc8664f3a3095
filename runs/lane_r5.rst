lane_r5
=======

The timing ECO in its placement mode on the routed base of ``lane_r3`` (``make lane-eco``, 6 threads), into the
variant ``eco``, which is the lane's final database. It replaces ``lane_r4``, whose database sign-off's routing
check failed on 3 corner-spacing markers.

Cause
-----

The stage checked its routed nets again with ``drt::check_drc`` in the session of the route. That check still saw
the held nets as special ones, although their wires were back, and so skipped corner spacing against them, as the
router does. Run afresh on ``lane_r4``'s final database, the same check with a box around each marker found all
three (and the DEF round trip that sign-off makes was not needed for it). Routing the held neighbour of a marker
again did not help either: in a first try ``u_read_stage/net2933``, a long old net, came out of such a route with 12
new corner-spacing markers against other held wires.

Fix
---

* The routed nets are checked in an OpenROAD session of their own, on a copy of the round's database, in boxes
  around each routed net's pins and wires (``flow/common/eco_check.tcl``). What it finds counts as the round's
  router violations.
* In the next round the route runs with an obstruction on every marker of the earlier rounds, one pitch wider, and
  only the stage's own nets are routed again. A cell on a corner-spacing marker stays where it is, since the
  marker lies on its route and a move routes the whole net anew.
* Rounds may go up to eight.

Rounds 1 and 2 were made under commit 9c80d4c, whose code for those two rounds is that of the committed stage (no
corner-spacing marker came out of round 1, and round 2 reads round 1's markers only), and round 3 under 550cef3.

Rounds
------

=====  ======  ====================================================================  ==========
round  time    changes                                                               markers
=====  ======  ====================================================================  ==========
1      13 min  26 cells one or two flavours slower, 3 nets over the slew limit       1 (short)
               repaired (3 buffers), 6 nets routed
2      21 min  25 hold buffers on the extracted wires, 1 buffer moved off the        6 (3 shorts, 3
               short, 46 nets routed                                                 corner spacing)
3      11 min  3 hold buffers moved off shorts, 9 nets routed around 7               0
               obstructions
=====  ======  ====================================================================  ==========

Markers are those of the router and of the check after it, each counted once. Of 39,878 placed cells (with taps), 28 were added, 26 changed flavour, none moved and none was removed; 50 nets were
routed again. The first round agreed with sign-off's own run on the base within 0.2 ps at every corner.

Sign-off
--------

``signoff run signoff/chert_lane.toml -j 6 --record`` on the final database (22 min): **SIGNOFF PASS**, 28 checks
passed, none failed.

===================  ==========================  ==========================
figure               ``lane_r4``                 ``lane_r5``
===================  ==========================  ==========================
setup func SS        +8.3 ps                     +8.4 ps
setup func TT, FF    +89.4, +130.3 ps            +89.4, +130.3 ps
setup shift SS       +5.61 ns                    +5.61 ns
hold SS, TT, FF      +7.0, +11.7, +6.0 ps        +11.0, +12.4, +6.0 ps
slew over 0.32 ns    none                        none
clock insertion SS   346 ps                      346 ps
skew, clock slew     70 ps, 53.4 ps              70 ps, 53.4 ps
port skew            31 ps                       31 ps
IR drop              0.64%                       0.64%
power                108.8 mW                    108.8 mW
routing check        3 corner-spacing markers    pass
DRC                  0 (17,055 stock markers)    0 (17,053 stock markers)
===================  ==========================  ==========================

Shift hold equals func hold at every corner. DRC ran on 41 of the die's 204 windows, as sign-off draws them.

The lane's views were written again from this database (``make lane-views``). Their abstract is unchanged; the
timing of the inputs into ``u_constant_sets`` moved with the hold buffers there (hold at ``cst_data[15]`` 58.3 ps at
FF, 88.9 ps in the views of ``lane_r4``).
