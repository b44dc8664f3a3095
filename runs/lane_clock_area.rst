Lane area: complemented write queues and the clock tree's clusters
==================================================================

With the kit's delay cells for hold (``runs/lane_hold_cells.rst``, commit 8970565) the five-entry lane still ended
global route at 49.2% of its free core against the 46 +/- 2% target. Commit b24a9bf takes it to 46.7% in a trial
with three changes, each read from the cell list of that run's databases:

- the write queues' flops hold the complement of their data (RTL), so the inverter that synthesis places behind each
  of them folds into the logic;
- the multiplexers of those queues keep their AO221, AO222 and OR3 cells out of SLVT (the lane flow's list of cells
  not to use), which holds the synthesized SLVT share under the 35% bound;
- the lane's clock tree takes leaf clusters of up to 30 sinks within 80 um and no dummy loads
  (``CTS_ARGS`` in the lane's configuration).

All runs below were made on this machine on 12-28 by the lane's ORFS stages, each in a work folder of its own.
Utilization is the flow's count: standard cells and taps over the free core of 12,108.9 um², without the 16 SRAMs.
Timing is the flow's own (flow SDC, placement or global-route parasitics, SS for setup and FF for hold), not
sign-off's.

Where the area went
-------------------

The delay-cell run's global-route database holds 5,958 um² of cells. Besides the 3,107 um² of scan flops, the
largest items were 3,457 HB4xp67 delay cells (352.8 um²), 1,455 BUFx12 clock buffers (339.4 um², of which 40 were
the tree builder's delay buffers) and 5,296 INVx1 (232 um²). Of the 5,195 inverters that synthesis left in the placed
lane, 3,198 sit behind a flop of a write queue and drive logic: the kit's scan flop has only an inverting output,
and the queues' entries and bypass registers (847 flops a bank) kept their data uninverted, where the collector
entries, output register and constant sets already hold the complement.

Clock-tree trials
-----------------

The tree stage alone (tree, repair, the post-tree hook), 3 threads each, from the delay-cell run's placed lane
(commit 8970565, the RTL before b24a9bf). Hold endpoints are those that the first repair after the tree found under
its 14 ps margin; the cell figures are at the stage's end.

==================================================  ==============  =========  ==========  =========  ===========
tree settings                                       tree buffers    hold       delay       cells and  setup after
                                                                    endpoints  cells       taps       repair (ps)
==================================================  ==============  =========  ==========  =========  ===========
builder's own clusters (10 within 50 um), BUFx12    1,455 BUFx12    1,788      3,088       48.84%     +6.1
clusters of 30                                      1,348 BUFx12    1,574      2,623       48.16%     +12.4
clusters of 20                                      1,374 BUFx12    1,532      2,563       48.15%     -9.0
clusters of 30 within 80 um                         1,348 BUFx12    1,570      2,624       48.15%     +10.5
clusters of 40 within 100 um                        1,333 BUFx12    1,611      2,874       48.33%     -15.3
30 within 80 um, no dummy loads (kept)              1,339 BUFx12    1,509      2,707       47.95%     +5.5
30 within 80 um, BUFx8                              1,492 BUFx8     1,646      2,601       47.64%     +8.5
30 within 80 um, BUFx6f                             1,434 BUFx6f    1,849      2,593       47.18%     -3.5
30 within 80 um, BUFx12, BUFx8 and BUFx4f           994 + 352       1,602      2,983       48.37%     +6.5
==================================================  ==============  =========  ==========  =========  ===========

The setup figure of the last column is the worst slack after the stage's first setup repair, in every run at a
constant-set clock gate's enable; the mixed buffer list then left -12.9 ps at an SRAM write-data pin after hold
repair.

Clock arrival at the sinks (late, SS, placement parasitics, mean with the lowest and highest, ps), by the branch that
feeds them:

==============================  ======================  ======================  ======================
tree settings                   registers behind a      ungated registers       SRAMs
                                clock gate (8,046)      (478)                   (16)
==============================  ======================  ======================  ======================
builder's own                   415.5 (360.8 to 444.5)  428.3 (390.4 to 444.9)  425.6 (393.2 to 470.0)
30 within 80 um, no dummy       401.9 (348.2 to 437.7)  403.4 (392.3 to 426.3)  419.0 (365.3 to 440.7)
30 within 80 um, BUFx8          452.5 (365.6 to 485.6)  468.4 (455.6 to 494.6)  470.9 (407.1 to 526.5)
30 within 80 um, BUFx6f         449.4 (334.0 to 501.1)  453.2 (440.3 to 480.5)  455.4 (379.4 to 503.8)
==============================  ======================  ======================  ======================

The kept settings cut the tree by 116 buffers and bring the clock 7 to 25 ps earlier on average with about the same spread.
The smaller buffers save more area but make the tree later and wider, and the BUFx6f tree leaves setup unmet, so
the tree stays on BUFx12. Clusters of 20, or of 40 within 100 um, leave setup unmet too.

Two settings aimed at the SRAM inputs' hold (``runs/lane_hold_cells.rst``) were tried first and are not kept:

- The builder balances its macro tree (SRAMs and clock gates) against the register tree with delay buffers, 40 of
  them here (six at the root of the ungated tree, five ahead of most SRAM branches). Its ``-delay_buffer_derate``
  at 0 and at 0.01 left all 40 in place; the option's test in the tool's command is malformed and never true, and
  setting the builder's value directly before the tree gave the same 40.
- ``-no_insertion_delay`` removes them, but then the gated registers' clock arrives at 404.7 ps on average against
  299.5 ps for the ungated registers and 305.8 ps for the SRAMs, and the first hold repair found 3,139 endpoints
  and put in 1,722 buffers where it had put in 934.

Complemented write queues
-------------------------

Synthesis of the lane, on the RTL of commit b24a9bf's parent and with the write queues complemented:

=======================================  ===============  ===============  ===============  ===============
figure                                   8970565          complemented     complemented,    complemented,
                                                                           AO221 and AO222  AO221, AO222
                                                                           not SLVT         and OR3 not SLVT
                                                                                            (kept)
=======================================  ===============  ===============  ===============  ===============
cells                                    29,207           25,971           25,971           25,971
INVx1                                    5,392            3,235            not counted      not counted
area (synthesis report)                  9,953.9 um²      9,771.7 um²      9,785.6 um²      9,800.0 um²
SLVT share                               29.6%            40.9%            37.0%            33.5%
=======================================  ===============  ===============  ===============  ===============

Complemented, the queues' multiplexers map to AO221x1, AO222x2 and OR3x1, which synthesis took in SLVT
(1,016, 404 and 528 more of them than before) along with 521 more SLVT inverters. The lane's check of cell counts
judges the synthesized and the placed netlist against the 35% bound, so the three cells are barred in SLVT in the
lane's flow (``FLOW_DONT_USE``); synthesis then maps the same cells in LVT and RVT.

The lane's functional checks (``signoff run signoff/chert_lane.toml --only lock,design,bench,coverage,mutants``)
passed on the complemented RTL, and both revisions' patches apply to it.

Global route
------------

From one placement of the complemented lane (synthesized without the SLVT bar), the tree stage and global route at
4 threads each, side by side:

================================  =====================  =====================  =====================
figure                            builder's own tree     30 within 80 um, no    30 within 80 um, no
                                                         dummy loads (kept)     dummy loads, BUFx8
================================  =====================  =====================  =====================
hold endpoints after the tree     1,929                  1,690                  1,761
global route, extra iterations    5, no overflow         4, no overflow         6, no overflow
hold endpoints at global route    474                    411                    114
setup after global-route repair   -21.4 ps (constant-    +10.3 ps               +5.0 ps
                                  set clock gate ENA)
hold after global-route repair    +14.0 ps               +14.0 ps               +14.0 ps
standard cells and taps           5,786.2 um², 47.79%    5,659.5 um², 46.74%    5,560.7 um², 45.92%
SLVT share, taps left out         30.7%                  30.8%                  31.0%
global-route stage                11 min 52 s            10 min 49 s            10 min 48 s
================================  =====================  =====================  =====================

The kept tree settings are the only ones that meet setup at global route with the flow's 10 ps margin, at 46.7%.
The SLVT bar, which adds about 28 um² (0.2 points) at synthesis, and the tree settings have not been run together
to global route in a trial: the release run's ninth start (``runs/release.rst``) is their first run.
