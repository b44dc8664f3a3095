top_r5
======

The timing ECO in its placement mode on the routed base of ``top_r3`` (``make top-eco``, 6 threads), into the
variant ``eco``, which is the top's final database. It replaces ``top_r4``, whose routing check found 18
corner-spacing markers. The stage is that of ``lane_r5``: routed nets checked again in a session of their own, and
an obstruction on every earlier marker for the route.

The stage ran on a copy of the lane views of ``lane_r4`` (``TOP_ECO_LANE_VIEWS``), and so did sign-off's run on the
base that its first round must agree with, because ``lane_r5`` ran beside it. The views of ``lane_r5`` have the same
abstract, and sign-off times the top on them. Round 1 was made under commit 9c80d4c and rounds 2 to 4 under
550cef3; round 1 reads no earlier violation, so its code is that of the committed stage. The GDS merge read the
final GDS of ``lane_r5``.

Rounds
------

=====  ======  ====================================================================  ==========
round  time    changes                                                               markers
=====  ======  ====================================================================  ==========
1      17 min  3 port-register leaves to SLVT, 2 intake clock buffers, 2 cells       11
               slower, 5 slew nets repaired, 14 nets routed
2      15 min  1 leaf to SLVT, 1 clock buffer, 5 slew nets repaired, 1 hold          6
               buffer, 15 nets routed around 9 obstructions
3      12 min  1 clock buffer, 6 nets routed                                         1
4      7 min   2 nets routed                                                         0
=====  ======  ====================================================================  ==========

Of 32,214 placed cells (with taps), 10 were added, 5 changed flavour and none moved; 18 nets were routed again
(159 in ``top_r4``). Markers are those of the router and of the check after it, each counted once; 8 of round
1's were on one slew-repair net beside a lane pin (end-of-line rules). The first round agreed with sign-off's run on ``top_r3`` within 0.3 ps at SS and FF and 2.6 ps
at TT, where the session's single reference register for the port budgets differs from sign-off's.

Sign-off
--------

``signoff run signoff/chert_rf.toml -j 10 --record`` on the final database, after ``lane_r5``'s whole run
(50 min): **SIGNOFF PASS**, 29 checks passed, none failed. The routing check alone
(``--only routing``) had run first, to see whether the pending row could go.

===================  ============================  ============================
figure               ``top_r4``                    ``top_r5``
===================  ============================  ============================
setup func SS        +31.0 ps                      +31.0 ps
setup func TT, FF    +186.5, +276.3 ps             +186.4, +276.3 ps
setup shift SS       +954.6 ps                     +954.6 ps
hold SS, TT, FF      +9.5, +13.5, +6.1 ps          +9.8, +13.5, +6.1 ps
port skew SS         46.7 ps                       46.7 ps
clock-pin slew TT    52.0 ps                       52.0 ps
insertion SS, skew   not read                      502 ps, 131 ps
slew over 0.32 ns    none                          none
routing              18 corner-spacing markers     pass
DRC                  not judged                    0 judged (91,284 stock markers, 245 of 1,222 windows)
IR drop              1.92%                         1.92%
power                487.3 mW                      487.3 mW
levels               lane not signed off           pass
===================  ============================  ============================

Shift hold equals func hold at every corner.

Own checks on the final databases
---------------------------------

Flat timing of both levels' final netlists and sign-off parasitics (``make flat-timing``, one sta session a corner
and mode) meets its targets. The lanes' registers see the clock within -6.6 to +11.3 ps of the top's registers at
SS, +2.8 to +19.1 ps at TT and +8.2 to +23.1 ps at FF.

======  ============  ============  ============  ============
corner  setup func    hold func     setup shift   hold shift
======  ============  ============  ============  ============
SS      +24.6 ps      +8.2 ps       +954.6 ps     +18.8 ps
TT      +178.5 ps     +17.8 ps      +968.4 ps     +17.8 ps
FF      +263.1 ps     +6.1 ps       +975.1 ps     +6.1 ps
======  ============  ============  ============  ============

``make scan-shift`` passes at both levels on the final netlists (4 lane chains of 1,988 flops; 20 chains at the
top, the lanes' among them). ``make check-layout`` gives a lane utilization of 46.3% and channels of 6.48 um.
``make check-cells`` on the final databases gives an SLVT share of 24.5% in the lane and 10.3% at the top, and
``make xcheck`` passes. Hold-buffer counts by class were not taken again on this database.
