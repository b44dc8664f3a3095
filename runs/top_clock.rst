top_clock
=========

Trials of the top's clock scheme, each from the placed database of the committed flow (run ``chert_rf_next``,
synthesis through placement, 4 threads) through the clock tree and global route. The lanes are those of run
``lane_eco`` (insertion 346.9 ps at SS and 204.5 ps at FF from their timing views). Arrivals are read in an
openroad session with one corner loaded, placement parasitics and propagated clocks.

Cause
-----

The tree builder puts the four lanes' clk pins and the 94 clock gates on a macro tree and the 1,443 ungated
registers on a register tree, and balances them with chains of delay buffers. With the lanes on the net, it added
up to seventeen BUFx12 in series on each side to meet the lanes' insertion delay. The lanes were then padded with
three or four more buffers each, so every register of both levels saw the clock about 700 ps after the port at SS
and launch and capture shared only the first stage or two. The 5% derate on the unshared part cost about 65 ps of
hold at SS on most paths (``scripts/hold_classes.tcl`` with every derate at 1.0 cut the endpoints under the 15 ps
margin from 3,479 to 2,167). The SRAMs hung on the nearest leaf arrived 85 ps after the registers that feed them.

Fix
---

* The lanes' clk pins leave the net with the SRAMs' before the tree is built (``flow/chert_rf/pre_cts.tcl``).
* The lanes get an H of three BUFx12 from the port (``flow/chert_rf/clock_trunk.tcl``): one at the port, one
  over the middle of the lanes, one over each pair driving both its pins. The four pins are symmetric under the
  port, so they arrive within 1.5 ps of each other.
* Buffers are added at the register tree's root until the lanes' registers are no later than the top's mean at
  SS (five in trial D, which stopped at half a buffer; the committed rule adds a sixth).
* Each SRAM gets a BUFx12 at its pin fed from the tree two stages ahead of its nearest ungated leaf
  (``flow/chert_rf/post_cts.tcl``).

Results
-------

================================  =================  ====================  ====================  ================  ==============  ============  =================
trial                             insertion SS (ps)  lanes vs top SS (ps)  lanes vs top FF (ps)  setup at GR (ps)  hold bufs tree  hold bufs GR  endpoints < 15 ps
================================  =================  ====================  ====================  ================  ==============  ============  =================
A, committed flow                 723                -13.5 to +17.6        not read              -1.0              4,223           301           3,479
B, H trunk, SRAMs on leaves       583                -11.1                 +5.8                  +25.1             3,659           178           2,822
C, B with repeaters every 60 um   630                -1.6                  not read              not run           3,756           not run       not read
D, B with SRAMs two stages ahead  562                +10.0                 +18.2                 +20.0             3,187           212           2,310
================================  =================  ====================  ====================  ================  ==============  ============  =================

Insertion is the mean arrival at the top's registers. "Lanes vs top" is the lanes' pin arrival plus their
insertion, less the top registers' mean; trial A gives the range of the four lanes at global route. Trial C put
the lanes' pins 57 ps later than B: each stage of BUFx12 costs more than the wire that it shortens.

Endpoints under the 15 ps hold margin before repair, at SS or FF, by class (``scripts/hold_classes.tcl``, hold
buffers removed from the tree stage's database):

==========  =========  =========  =========
class       A          B          D
==========  =========  =========  =========
scan        568        561        558
ports       1,089      1,036      1,028
srams       792        792        292
function    1,030      433        432
lanes       0          0          0
total       3,479      2,822      2,310
==========  =========  =========  =========

The ports class is the cost of the input budget of 0 ps at the registers' mean arrival: each input reaches its
register through its port buffer in about 30 ps, and the capture register's clock path carries the 5% derate.
The scan class misses mostly the margin, not zero (40 of 558 below 0 in D). One hold buffer on ``scan_en`` served
4,615 of the 5,615 endpoints that port buffers served in trial A.

The same count on the tree stage of run ``top_r3`` (its ``4_1_cts.odb``), from which the signed-off base of
``top_r5`` descends, gives 2,324 endpoints: scan 526, ports 995, SRAMs 268, function 535 and lanes 0. The tree
stage's own repair found 2,316. The function class is larger than in trial D at the same median skew (61.7 ps
against 62.6 ps) because its data paths are shorter (median 41.6 ps against 55.0 ps), and 457 of its endpoints are
below 0. The count read the views of ``lane_r5``, since the ``lane_eco`` views that the tree stage read are no
longer kept. The final base (``6_final.odb`` of variant ``eco``) contains 3,338 hold buffers, all HB4xp67: 3,129
from the tree stage, 208 from global route and 1 from the timing ECO, which added no delay cell. They are 13.8% of
its 24,182 placed cells without taps, against 18.7% (4,524 of 24,188) in ``chert_rf_next`` at global route.

Not checked
-----------

These trials stopped at global route. Their arrivals rest on placement parasitics and the ``lane_eco`` views; the
flat timing run of the routed levels is the judge of the 30 ps match at SS, TT and FF.
