top_r4
======

The timing ECO in its placement mode on the routed base of ``top_r3`` (``make top-eco``, 4 threads, 65 min), into
the variant ``eco``, which is the top's final database. Placement, clock tree and routing of ``top_r3`` stand.
The stage ran on the lane views of ``lane_r3``. The views of ``lane_r4`` came out with the same abstract, and
sign-off times the top on them. The GDS merge ran once the lane's final GDS existed.

Cause
-----

``top_r3`` missed hold by 5.1 ps at SS on one scan input, had one port register 0.3 ps over the port-skew bound,
six clock pins of one intake staging leaf at up to 97.2 ps of slew, five broadcast inputs of ``u_lane3`` over the
slew limit, and lanes whose master carried the obstructions of the lane before its rebuild.

Fix
---

* The lanes take the master of the lane's final abstract (``flow/chert_rf/lane_abstract.tcl``, pins and size
  checked equal): the obstructions of the implant layers and M1 to M6 end 0.2 um further west.
* The leaf drivers of three port registers more than 47 ps after the mean clock arrival go to SLVT
  (``gen_writeback[3].u_writeback/result_data[26]`` among them), and one more in the second round.
* The clock pins of the intake's staging leaves over 54 ps at TT get a BUFx12 next to them: 6 and 5 pins in the
  first round, 2 in the second. The leaf buffer had stood 106 um from its six flops.
* Slew repair of the broadcast nets into ``u_lane3``, twice: the first round's buffers were timed without wires
  and came out over the limit once routed.
* Hold on the extracted wires of the round before, 2 hold buffers.

Rounds
------

=====  ======  ====================================================================  ==========
round  time    changes                                                               violations
=====  ======  ====================================================================  ==========
1      17 min  3 leaves to SLVT, 2 clock buffers, 5 slew nets repaired, 14 nets      1
               routed
2      20 min  1 leaf to SLVT, 1 clock buffer, 5 slew nets repaired, 2 hold          3
               buffers, 26 nets routed
3      19 min  the 138 nets near the violations routed again                         0
=====  ======  ====================================================================  ==========

The third round of this run routed every net whose guides came within 0.5 um of a violation again. The committed
stage moves an ECO cell off a violation instead (``lane_r4``); this run predates that change. Of 32,214 placed
cells (with taps), 10 were added, 5 changed flavour and none moved; 159 nets were routed again. The first round
agreed with sign-off's run on ``top_r3`` within 0.3 ps at SS and FF and 2.6 ps at TT, where the session's single
reference register for the port budgets differs from sign-off's.

Sign-off
--------

``signoff run signoff/chert_rf.toml -j 6 --record --only`` every check but DRC (25 min), on the lane views of
``lane_r4``, while the lane's last ECO round ran: SIGNOFF FAIL, 26 passed, failed routing and levels. DRC runs as
``signoff run --only drc`` on its own, on the top's GDS merged with the lane database before its last round, and
had not finished when this record was written, so DRC of the top is not judged here.

===================  ============================  ============================
figure               ``top_r3``                    ``top_r4``
===================  ============================  ============================
setup func SS        +31.0 ps                      +31.0 ps
setup func TT, FF    +190.3, +277.5 ps             +186.5, +276.3 ps
setup shift SS       +954.6 ps                     +954.6 ps
hold SS              -5.1 ps, 1 endpoint           +9.5 ps
hold TT, FF          +6.0, +4.8 ps                 +13.5, +6.1 ps
port skew SS         50.3 ps, 1 register           46.7 ps
clock-pin slew TT    97.2 ps, 6 pins               52.0 ps
slew over 0.32 ns    5 pins at SS                  none
macros               12 obstruction layers differ  pass
routing              pass                          18 corner-spacing markers
IR drop              1.92%                         1.92%
power                487.3 mW                      487.3 mW
===================  ============================  ============================

Shift hold equals func hold at every corner. LVS, gate simulation, equivalence, clocks, electrical, IR and the
rest pass.

What is still open
------------------

The 18 markers are corner spacing on M2 and M3, nearly all along the lanes' north pins (y 168 to 171 um), between
nets that the third round routed again and their neighbours. The router checks a held net as a special net and
skips corner spacing against it, so it reported none. The committed stage checks its routed nets again with every
wire in place (``drt::check_drc``) and moves or routes again what it finds in a further round; the top's ECO has not
been run with it. The levels check read the lane's run before the lane's last round, and DRC has not run on the GDS
merged with the final lane.
