Top at the frozen outline
=========================

The top at the frozen outline (block 468.72 x 254.88 um), built with the flow of commit 8f44b2e at 4 threads
(``make top-grt``, ``build/chert_rf``): synthesis through global route against the lane's views written after the
lane's clock tree (``build/chert_lane_views_cts``), then detailed route. Synthesis through global route and the
congestion map took 30 min 23 s.

Clock tree
----------

The four SRAM clock pins were taken off the net before the tree and hung on the nearest ungated leaf of the
register tree after it (``flow/chert_rf/pre_cts.tcl``, ``post_cts.tcl``), at 6 to 44 um from the leaf buffer. The
tree is of BUFx12, and each lane's ``clk`` pin is on the builder's macro tree, reached early by the lane's
insertion delay in its view (268 ps at SS after the lane's tree).

After the tree and the constraints' second reading, repair found no setup violation. Hold repair found 3,772
endpoints (worst -115.9 ps at the constant SRAMs' ``wd_in``) and inserted 2,440 buffers, with the HB delay cells
allowed. It left -7.3 ps at ``opnd_data[466]``: each ``opnd_`` port is a do-not-touch stub on its lane pin, so no
repair reaches it.

Global route
------------

No overflow on any layer, 13.2% of the resource, M7 at 0.26%, 522,464 um of wire. The band's south edge, where the
buses drop into the lanes' north pins, is the busiest part (1,652 gcells above 90%, see
``chert_rf_congestion.png``). Repair after it left setup +7.3 ps at SS and hold -14.3 ps at FF, again on the
``opnd_`` stubs, after 108 more hold buffers.

A flat run of stand-ins of both levels after global route (``make flat-timing`` on global-route parasitics) put the
lanes' registers 13 to 46 ps after the top's at every corner, and missed hold by 13.0 ps at FF from
``u_constant_file`` into ``u_lane0/u_constant_sets``. The routed lane's insertion delay is 347 ps at SS, 79 ps
above the view that this tree was balanced to. The flow therefore now builds the top's tree on the routed lane's
views (commit f0b1fff), which has not run yet.

Detailed route
--------------

The first detailed route reached no violation after three optimization passes (6,219 markers after the first pass,
4,176, 163, 0), in 2 h 11 min, and then stopped with ``Design has unrouted nets`` before writing its database. Each
``opnd_`` port of the top lies on its lane pin on M5 (seen on ``opnd_data[5]``), so the router has nothing to draw
for these 1,596 stubs. ``flow/chert_rf/operand_wires.tcl`` gives each a wire inside the shared pin shape after
detailed route, and the route was run again from the same global-route database at 8 threads (``build/chert_rf``,
ORFS ``finish`` with the post-tree lane views). It again reached no violation after the third optimization pass, in
about 1 h 30 min, and passed the completeness check. Extraction in the final report then stopped on those wires
(ODB-0420, a wire inside a pin), so ``flow/chert_rf/operand_wires_remove.tcl`` takes them out before it, and the
lane's GDS was added to the merge.

Final report
------------

=================================  ==================================================================
figure                             value (flow's final report, extracted, post-tree lane views)
=================================  ==================================================================
router violations                  0
setup, SS                          met (WNS 0, TNS 0)
hold, FF                           -8.85 ps, ``u_lane1`` to ``opnd_data[466]``
clock latency                      552 ps at the top's registers, 174 ps at ``u_lane2/clk``
IR drop (flow's own analysis)      0.57%, fed over every top strap, not the sign-off's feed points
=================================  ==================================================================

.. image:: chert_rf_final.png
   :width: 600

The routed database and GDS (``6_final.odb``, ``6_final.gds``, with the lane's GDS merged) exist, but no
``signoff run`` of the top was made in this run, so none of these figures is a sign-off figure. The lane views of
this top are the post-tree ones, so its hold at the lane ports rests on the 268 ps insertion, not the routed 347 ps.

Partial sign-off
----------------

``signoff run signoff/chert_rf.toml -j 8 --only timing`` (8 min 28 s, PARTIAL by its nature) timed the routed top
against the routed lane's views (``build/chert_lane_views``).

==============  ==============================================================================================
check           figure
==============  ==============================================================================================
slack           setup met: func SS +32.9 ps, TT +209.3 ps, FF +284.5 ps; shift SS +920.8 ps, TT +947.9 ps, FF
                +960.1 ps. Hold -4.0 ps at FF in both modes (2 endpoints, ``u_intake/intake_data[61]`` to the
                constant SRAM's ``wd_in[125]``), +0.5 ps at SS, +3.9 ps at TT
clocks          port skew 77 ps at SS against 50 ps (30 of 1,022 port registers, worst
                ``u_intake/intake_data[51]``), 66 ps at TT; clock-pin slew 76.7 ps at TT against 60 ps (9 pins);
                latency 487 ps, skew 143 ps at SS
electrical      119 input-buffer pins over the 0.32 ns slew limit at SS (worst ``input44/A``, 0.447 ns), 3 at TT;
                one output over its capacitance limit (``place7378/Y``, 94.0 fF against 92.2 fF)
parasitics      the 1,596 ``opnd_`` stubs have no parasitics, since their wires were taken out before extraction
==============  ==============================================================================================

Whole sign-off
--------------

``signoff run signoff/chert_rf.toml -j 4`` (1 h 55 min, 1 h 55 min of it DRC on 245 of 1,222 windows) then judged
the same database and GDS with every check, both modes and every corner, against the routed lane's views. The
verdict was FAIL. Ten checks failed only on pending rows written before they had run (gatesim, equiv, rtl,
crossings, placement, grid, routing, antenna, power, drc), and those rows were removed. The real misses:

==============  ==============================================================================================
check           figure
==============  ==============================================================================================
structure       16 constant outputs, ``cfg_data[16]`` to ``[31]``, which no configuration register reaches (now
                listed under ``[[allow]]`` with that reason)
macros          ``lef/chert_lane``: 12 differences from the LEF that the layout was made with (obstructions on the
                implant and Vt layers and others), because placement read the post-tree lane abstract
lvs             5 shorts between the top's ``cst_data`` nets and the lane's own ``rd_src_swizzle`` and
                ``rd_dst_mask`` metal at the lanes' north pins, which that abstract did not block
ir              VSS 2.73% (19.1 mV) against 2.0%, at the band's lowest row over ``u_lane0`` (2.3, 164.16); VDD met.
                The band's M5 straps start one row above that row's VSS rail, which is fed only along its length
parasitics      the 1,596 ``opnd_`` stubs, as above
electrical      as above, and ``port_buffers``: 1,596 ``opnd_`` ports meet the lane's pins with no buffer between
slack, clocks   as above
levels          the lane's run (``lane_final``) has not passed
record          no row of the top in ``runs/signoff.csv`` (the run was made without ``--record``)
==============  ==============================================================================================

DRC found no violation of a judged rule (75,979 markers in 15 rules that stock blocks break too). Router
violations 0, 482,641 um of wire, 214,531 vias. Power 51.0 mW on the workload (35.3 mW in the SRAMs and lanes as
their views state). The bench's figures held: 1,536 operand bits a cycle and a latency of 9 cycles.

Own checks
----------

=====================  ==========================================================================================
check                  result
=====================  ==========================================================================================
flat timing            FAIL. Both levels' sign-off netlists and parasitics in one sta session a corner and mode
                       (``make flat-timing``): setup func SS -16.93 ps (inside the lane, as in ``lane_final``),
                       TT +181.0, FF +255.7; shift SS +920.8, TT +947.9, FF +960.1. Hold func and shift SS +16.3
                       (shift +24.2), TT +10.9, FF -9.96 ps. The lanes' registers see the clock 9 to 38 ps after
                       the top's at SS and 16 to 44 ps at FF, against 30 ps. The 1,596 ``opnd_`` drivers have no
                       parasitics, so the check cannot judge them either
scan shift             PASS, 20 chains of 1,129 to 1,988 flops, with the lane netlist linked in (698 s)
layout                 PASS, lane utilization 45.3%, channels 6.48 um (``make check-layout``)
cells                  PASS, 13,889 synthesized (9,554 logic), 24,726 placed, SLVT 20.1% synthesized and 13.5%
                       placed
=====================  ==========================================================================================
