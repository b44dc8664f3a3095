top_eco2
========

Revision eco2 of the top: the range check and the sticky flag (STATUS bit 5) as an ECO on the top of revision eco1.
The eco1 top does not exist yet, since it waits for the eco1 lane (``lane_eco1``), so the stage has only been tried.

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

Function checks of revision eco2
--------------------------------

``signoff run signoff/chert_rf-eco2.toml --only lock,design,bench,coverage,mutants`` (a partial run, so no sign-off)
passed all five: the bench's 15 items, the eco2 range-check runs among them, and the mutants check. Its three
surviving mutants are the base's own, in logic that eco2 does not change (Design review, R3-8); none is in the
range check.
