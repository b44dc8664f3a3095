top_eco2
========

Revision eco2 of the top: the range check and the sticky flag (STATUS bit 5) as an ECO on the top of revision eco1
(``top_eco1``), ``make top-eco2`` into the variant ``eco2``. Two trials on the base top came first (below); the
stage then ran on the eco1 top.

Trial on the base top
---------------------

``make top-eco2`` ran in a work folder of its own with the top's final base database (``top_r5``) in place of the
eco1 top, sign-off's parasitics and report of that database, the base lane's views and held nets as regular nets from
round 1 (``ECO_HOLD_REGULAR_ROUND=1``), at 4 threads and a lower priority, beside the lane's eco1 round 4. Its first
round agreed with sign-off within 2.6 ps (setup at TT) and applied the edit::

    [INFO FLW-0979] eco2: 44 cells added; u_intake/status\[5\]$_SDFF_PN0_ on clknet_leaf_20_clk_regs, after u_intake/status\[0\]$_SDFF_PN0_ in scan chain 0
    [INFO FLW-0961] 100 nets to be routed again
    [INFO FLW-0975] 27179 routed nets held by their wires, 100 nets to route

Timing before the route was that of the base (setup +31.0, +189.0 and +276.0 ps at SS, TT and FF, hold +9.6, +13.9
and +6.1 ps). The router reached 514 violations at 60% of its first iteration after 21 minutes, and the trial was
stopped there to leave the machine's memory to the lane's round 4, which the kernel had stopped once with the
trial beside it. Nothing of the route, the timing after it or the scan shift was read.

Second trial on the base top
----------------------------

``make top-eco2`` ran again the same way (work folder of its own, the base top's final database in place of the eco1
top, sign-off's parasitics and report of it, the base lane's views) at the stage's own 8 threads, from 03:02 beside
the lane's eco1 round 8, first at a lower priority and alone from 04:45. The first round agreed with sign-off as
before and placed the same 44 cells, and 100 nets were routed with 27,179 held by their wires.

The router's first route reached 831 markers after its first iteration and 628 after its second, then stopped in its
third on a scan-enable pin of an existing flop without an access point (``DRT-1231`` at
``u_return_buffer/u_headers/gen_entry[4].entry[15]$_DFF_P_/SE``). The stage routed that pin's net
(``scan_enable_region_173_net``) again with the others and started the route anew, which reached 830 and 628 markers after
its first two iterations. Each iteration took 15 to 25 minutes; the route peaked at 18.4 GB. The trial was stopped
with the session's runs, so no marker of it was judged and no timing after its route was read.

What it shows for the eco2 stage on the eco1 top: a route of seven iterations takes two to three hours at 8 threads,
and beside a round of the lane's eco1 stage (22 GB) it leaves about 7 GB of the machine's memory.

Stage on the eco1 top
---------------------

``make top-eco2`` ran on the eco1 top's final database (sha256 ``4c0a2092...``), with sign-off's parasitics and report
of it (``--only parasitics,slack``), the eco1 lane's views, held nets regular from round 1 and 8 threads, from 07:37
to 09:36, beside the top's eco1 sign-off and the clean-clone run at the lowest priority. The second trial's route
had stopped on the scan-enable net ``scan_enable_region_173_net`` (no access point at an existing flop's SE pin), so
the stage now names it (``ECO_STUCK_NETS``), and round 1 took its wiring away before the route (commit 119bf01).

Round 1 agreed with sign-off (setup +31.0, +189.0 and +276.0 ps at SS, TT and FF; hold +9.6, +15.8 and +6.1 ps) and
applied the edit as in the trials::

    [INFO FLW-0979] eco2: 44 cells added; u_intake/status\[5\]$_SDFF_PN0_ on clknet_leaf_20_clk_regs, after u_intake/status\[0\]$_SDFF_PN0_ in scan chain 0
    [INFO FLW-0975] 27178 routed nets held by their wires, 101 nets to route

The route of 101 nets took 1 h 42 min (seven iterations: 835, 628, 626, 619, 619, 619, 619 markers; peak 17.6
GB) and passed the third iteration, where the second trial had stopped. The check of the routed nets and the
judging found 619 markers, all between wires that no round routed, and none counted. Timing on round 1's extracted
wires: setup +31.0, +189.0 and +275.9 ps, hold +9.5, +15.6 and +6.1 ps. Round 1 took 6,546 s.

Round 2 repaired on those wires and found nothing to do, so it routed no net (168 s). From commit bcf276b the
stuck net loses its wiring only in a round that routes other nets; before, it would have been routed again alone,
at the cost of a whole route. Round 2 judged a router report that a start of the stage on 12-25 had left in the
reports folder (3 markers between wires that no round routed, none counted); from commit aa2ebec each round empties
its report before its route. The stage then finished the database and GDS (``6_final.odb``, ``6_final.gds`` of
variant ``eco2``) and wrote the scan chains with the new flop (``scan_chains.tsv``). Its frozen-check figures: of
32,224 placed cells, 44 added, none resized, moved or removed; 101 nets routed again.

Sign-off of revision eco2
-------------------------

``make top-eco2-scan-shift`` shifted every chain through the eco2 netlists (20 chains, top chain 0 at 1,130 flops,
one longer than in base and eco1; 1,162,432 flop states compared, 0 errors, 452 s). Then ``signoff run
signoff/chert_rf-eco2.toml -j 8 --record``, a whole run on ``6_final.odb`` of variant ``eco2`` (sha256
``f7b2f7a5...``) and its GDS, with the eco2 hand-off views rebuilt and compared (``handoff/eco2``), from 09:53 to
10:50::

    SIGNOFF PASS chert_rf-eco2: 31 passed; not applicable: antenna, faults, record

==============================  =========================================================================
figure                          value
==============================  =========================================================================
setup, func, SS / TT / FF       +31.0 / +188.7 / +275.9 ps
hold, func, SS / TT / FF        +10.0 / +15.9 / +6.1 ps
setup, shift, SS / TT / FF      +954.6 / +968.4 / +975.1 ps
hold, shift                     as in func
IR drop                         VDD 1.84%, VSS 1.92% (limit 2%)
frozen                          ports, pins, pin order, outline and clock tree unchanged, the new flop's
                                clock pin under ``except``; 44 cells added, none resized, removed or moved
                                (goal: at most 482 moved); 235 nets routed again
levels                          ``chert_lane-eco1`` says PASS
drc                             0 judged violations on 245 of 1,222 windows (91,673 markers in the 16 rules that
                                stock blocks break too)
==============================  =========================================================================

Sign-off counts 235 nets routed again where the stage counts 101, since it counts every net whose wires differ
from the eco1 top's. The DRC deck ran on 245 of the die's 1,222 windows that sign-off drew.

Function checks of revision eco2
--------------------------------

``signoff run signoff/chert_rf-eco2.toml --only lock,design,bench,coverage,mutants`` (a partial run, so no sign-off)
passed all five: the bench's 15 items, the eco2 range-check runs among them, and the mutants check. Its three
surviving mutants are the base's own, in logic that eco2 does not change (Design review, R3-8); none is in the
range check.
