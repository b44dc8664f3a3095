top_r3
======

The top rebuilt from its floorplan by the committed flow (``make top-finish``, 8 threads, from the synthesis of
``chert_rf_next``, which is unchanged), with the clock scheme of ``top_clock`` trial D, the SRAM grid, the planned
``scan_en`` tree and the lane views' input slew limit. Its lanes are the views of the lane before its rebuild
(``lane_eco``) up to the detailed route. Its final stage and GDS merge ran on the routed database
(``make do-finish do-gds``) after the rebuilt lane (``lane_r3``) and its views were in place: the make chain had
started the top again from synthesis once the lane's views were newer, and was stopped in global placement before
it overwrote a database that the route used (its log of global placement is that of the stopped run).

Fixes in this run
-----------------

* Clock (``runs/top_clock.rst``): lanes off the net during the tree, an H trunk to their pins, eight BUFx12 at
  the register tree's root, each SRAM on a buffer of its own fed two stages ahead of its leaf.
* Grid: SRAM straps of M5 and M6, band M7 pairs every 5.4 um, every rail within 5.4 um of a strap of its net
  (checked at the grid stage).
* ``scan_en``: a tree of 217 regions and 258 buffers (worst slew 119.7 ps at placement), in place of 5 buffers
  and repair.
* Lane views: every data input limited to 320 ps of slew.
* Feed points: the chip's M8 lines every 22.5 um on each net (``TOP_FEED_PITCH``), since with every lane at its
  own power the grid dropped 2.97% VDD and 3.53% VSS at 45 um in a trial of sign-off's solver steps at global
  route, and 1.84% and 1.92% at 22.5 um. The feed points are a sign-off input and leave the layout as it is.

Flow
----

=====================  ============  ==========================================================
stage                  time          result
=====================  ============  ==========================================================
clock tree             3 min 46 s    lanes 196.8 ps late before, 1.7 ps early after 8 root buffers; 3,129 hold buffers
global route           6 min 59 s    208 hold buffers, setup +14.6 ps, no slew pin, no overflow (13.55%)
detailed route         1 h 23 min    6,403, 672, 227, 6, 0 violations by pass, 15.8 GB
final report           7 min 52 s
=====================  ============  ==========================================================

Hold buffers fell from 4,223 and 301 (``chert_rf_next``) to 3,129 and 208. Placed cells 27,829 with 8,034 taps.

Sign-off
--------

``signoff run signoff/chert_rf.toml -j 8 --record --only`` every check but DRC (22 min), after the lane's whole
run. SIGNOFF FAIL: 21 passed; failed ir and lvs only on pending rows with no miss left under them (since
removed); open macros, slack, clocks, electrical and levels. DRC ran as ``signoff run --only drc`` on its own
(67 min at -j 5): PASS, 0 judged violations on 245 of the die's 1,222 windows, and 91,277 markers in 16 rules
that stock blocks break too.

===================  ============================  ============================
figure               ``top_strip``                 ``top_r3``
===================  ============================  ============================
setup func SS        +23.3 ps                      +31.0 ps
setup func TT, FF    +179.3, +269.0 ps             +190.3, +277.5 ps
setup shift SS       +954.9 ps                     +954.6 ps
hold SS              +1.6 ps                       -5.1 ps, 1 endpoint (scan_in[2])
hold TT              -4.4 ps, 11 endpoints         +6.0 ps
hold FF              -9.8 ps, 107 endpoints        +4.8 ps
clock arrival SS     600 ps (mean)                 502 ps (mean)
skew                 141 ps                        101 ps
clock-pin slew TT    80.9 ps, 5 pins               97.2 ps, 6 pins
port skew            61 ps, 4 registers            50.3 ps, 1 register
slew over 0.32 ns    19 pins at SS, 25 at FF       5 pins at SS, 1 at TT and FF
IR drop              2.46% VSS, lanes at 0 W       1.92%, lanes at their own power
power                52.8 mW (lanes at 0 W)        487.3 mW
LVS                  7 shorts                      passes
DRC                  0 judged                      0 judged (91,277 stock markers)
macros               12 LEF differences            12 LEF differences
===================  ============================  ============================

Flat timing
-----------

``make flat-timing`` on both final netlists and their sign-off SPEF, one sta session a corner and mode (9 min):

=======  =====  ==========  =========
corner   mode   setup (ps)  hold (ps)
=======  =====  ==========  =========
SS       func   +24.61      -7.19
SS       shift  +954.57     +4.49
TT       func   +181.07     +12.27
TT       shift  +968.42     +12.27
FF       func   +262.49     +2.87
FF       shift  +975.11     +2.87
=======  =====  ==========  =========

The lanes' registers against the top's mean arrival (502.2 ps at SS, 376.1 ps at TT, 304.6 ps at FF):

=======  ==========  ==========  ==========  ==========
corner   u_lane0     u_lane1     u_lane2     u_lane3
=======  ==========  ==========  ==========  ==========
SS       -2.93       +11.29      +1.65       -6.66
TT       +6.01       +19.08      +10.38      +2.80
FF       +10.92      +23.09      +15.16      +8.15
=======  ==========  ==========  ==========  ==========

Every lane is within 30 ps of the top at every corner, against 73 to 113 ps early in ``top_strip``. The one
hold miss is the top's own: ``scan_in[2]`` into the first flop of the return headers' chain, which sign-off reads
at -5.1 ps. The lanes' own port misses do not appear in flat timing, where their inputs come from the top's
registers.

Own checks
----------

Scan shift passes through the 20 chains of the final netlists (446 s). ``make check-cells``: 13,889 cells
synthesized, 27,829 placed with taps, SLVT 20.1% synthesized and 11.5% placed. ``make check-layout``: lane
utilization 46.3%, channels 6.48 um.

What is still open
------------------

* Hold at ``scan_in[2]`` (-5.1 ps at SS), the lane inputs' slew (five broadcast pins into ``u_lane3``), port
  skew on one register (0.3 ps over) and clock-pin slew on one leaf of the intake: each wants a cell inserted,
  resized or moved with a new route, the ECO stage's placement mode.
* The lanes come out 8 to 23 ps later against the top at FF than at SS; the balance at SS is within the 30 ps, but
  not by much at FF for lane 1.
* The lane's LEF of ``lane_r3`` differs from the one that the top was laid out against in its implant
  obstructions, so the macros check is open until the top is laid out again against the lane's final views.
