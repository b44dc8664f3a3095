Top with the operand strip
==========================

The top after its first whole sign-off (``top_final``), built with the flow of commit c9cd0e5 in
``build/chert_rf``: floorplan and placement at 4 threads, clock tree and global route at 8, detailed route and
finish at 8 (2 h 23 min in all, 1 h 40 min of it detailed route). The block is 468.72 x 259.2 um. The lane is the
timing ECO's (``lane_eco``), whose views and GDS the top reads.

Changes
-------

Each fix answers a line of ``top_final``'s sign-off.

=====================================================  ==========================================================
``top_final`` line                                     change
=====================================================  ==========================================================
``port_buffers``: 1,596 ports with no buffer;          a 4.32 um strip under the lanes, ``opnd_`` ports on the
``parasitics``: 1,596 nets without parasitics          south edge straight under their lane pins, a BUFx2 port
                                                       buffer between them
``slew``: 119 input-buffer pins, worst 0.447 ns        every port buffer placed next to its pin after global
                                                       placement (``flow/chert_rf/port_buffers.tcl``), port
                                                       buffering told to use BUFx2 (it had taken HB3xp67)
``port_skew`` 77 ps, clock-pin ``slew`` 76.7 ps        the tree builder buffers branches every 60 um itself
``capacitance``: ``place7378/Y`` 94.0 fF               repair with 10% slew and load margins
``hold`` -4.0 ps at FF                                 hold margin 15 ps
``lvs`` shorts, ``macros`` LEF differences             the routed lane's LEF from floorplan on
=====================================================  ==========================================================

Port buffering put 1,014 BUFx2 on the inputs and 1,632 on the outputs, and 2,623 of them were moved next to
their pins. The last change did not take effect in this run. Its synthesis database (``1_synth.odb``) had been
written before the change, when the top still read the post-tree lane abstract, and the floorplan takes the
lane's master from that database. The layout was therefore again made against that abstract, whose obstructions
keep 1.08 um off the lane's edges, where the routed lane's reach to 0.133 um.

Placement, tree and global route
--------------------------------

Placed: 26,571 cells, setup +88.7 ps at SS on placement parasitics. After the tree, repair fixed 85 setup
endpoints and inserted 3,894 hold buffers (3,187 endpoints at the 15 ps margin). Global route: no overflow on
any layer, 13.02% of the resource, 540,114 um, the band's south edge again the busiest part
(``chert_rf_strip_congestion.png``). Repair after it inserted 564 hold buffers and left setup +6.8 ps and hold
+15.0 ps on global-route parasitics, with 8 slew misses. Detailed route: 6,383 markers after the first pass, then
713, 198 and 0.

.. image:: chert_rf_strip.png
   :width: 600

Sign-off
--------

``signoff run signoff/chert_rf.toml -j 8 --record`` (1 h 9 min, most of it DRC on 245 of 1,222 windows), both
modes at every corner, against the ECO lane's views. The verdict was FAIL: structure and parasitics failed only
on pending rows that no longer had a miss under them, and record on a row for a run without ``--record``. Those
rows were removed. 20 checks passed, among them parasitics, placement, grid, routing, crossings, power and DRC (no
judged violation, 79,124 markers in 16 rules that stock blocks break too).

==============  ==============================================================================================
check           figure
==============  ==============================================================================================
slack           setup met: func SS +23.3 ps, TT +179.3 ps, FF +269.0 ps; shift SS +954.9 ps, TT +968.6 ps, FF
                +975.3 ps. Hold, func and shift alike: SS +1.6 ps, TT -4.4 ps (11 endpoints), FF -9.8 ps (107
                endpoints, ``gen_writeback[0].u_writeback/forward_data[127]`` to ``wr_data[127]``)
clocks          port skew 61 ps at SS against 50 ps (4 of 1,022 port registers); clock-pin slew 80.9 ps at TT
                against 60 ps (5 pins); latency 600 ps, skew 141 ps at SS
electrical      slew over 0.32 ns at 19 pins at SS (worst ``gen_writeback[0].u_writeback/_1263_/Y``, 0.379 ns)
                and 25 at FF (``scan_en`` at ``u_group_table``, 0.331 ns). Every port has its buffer, and no pin
                is over its load limit
macros          ``lef/chert_lane``: 12 obstruction layers differ from the layout's lane master (see Changes)
lvs             7 shorts between top nets and the lane's own ``rd_src_swizzle`` and ``rd_dst_addr`` metal at the
                lanes' north pins, within the 1.08 um that the post-tree abstract left open
ir              VSS 2.46% (17.2 mV) against 2.0% at the band's lowest row over ``u_lane0`` (3.4, 168.48); VDD met
levels          the lane's run is OPEN (read by ``--only levels`` after the lane's run had ended; inside the
                whole run the item read that no run had judged the GDS, because the lane's run was still writing
                its folder when the top's began)
==============  ==============================================================================================

Power 52.8 mW on the workload. The bench's figures held (1,536 operand bits a cycle, latency 9).

Own checks
----------

=====================  ==========================================================================================
check                  result
=====================  ==========================================================================================
flat timing            FAIL. Setup func SS +27.7 ps, TT +225.7, FF +298.1; shift SS +954.9, TT +968.6, FF +975.3.
                       Hold func SS -53.9 ps, TT -23.1, FF -20.9; shift SS -14.2, TT -4.4, FF -9.0. The lanes'
                       registers see the clock 73 to 113 ps before the top's at SS (33 to 55 ps at FF for lanes 0
                       and 3), against 30 ps. The top's register tree grew by 113 ps at SS from ``top_final``
                       (mean arrival 600 ps against 487 ps), since the builder now buffers every 60 um, while the
                       lanes' branches kept their arrival, so the branch to each lane must be balanced against
                       the register tree after the tree is built
scan shift             PASS at both levels: 20 chains at the top with the lane netlist linked in (597 s), 4 in the
                       lane (143 s)
layout                 PASS, lane utilization 45.3% on the ECO database, channels 6.48 um, lanes abreast at 4.32 um
cells                  PASS, top 13,889 synthesized and 26,571 placed, SLVT 12.3% placed; lane 29,835 and 33,514,
                       SLVT 28.8% placed (25.3% on the final netlist)
=====================  ==========================================================================================

A timing ECO on this top (``make top-eco``, the lane's method) changed the flavour of 123 cells and left hold at FF
at -9.8 ps (TNS from -400 to -279 ps), because the worst write-back pairs have no cell left to slow. It was not
taken: these endpoints need delay cells and a new route.

For the next run
----------------

Two fixes follow from these figures. Neither has been through a whole run.

* ``flow/chert_rf/lane_branches.tcl``, after the tree and before the constraints' second reading, puts BUFx12
  clock buffers in front of each lane's ``clk`` pin until the lane's registers (the pin's arrival plus the lane's
  insertion delay from its slow view, 346.9 ps) come within half a buffer of the top registers' mean at SS. Run on
  this top's tree database at placement estimates, it found the lanes 32 to 69 ps early, added 1 to 3 buffers a
  lane, and left them between 9.3 ps late and 6.1 ps early. Routing added about 40 ps more to the top's side in
  this run, which a balance at placement estimates does not see.
* The band's first row over the lanes is left out (``flow/chert_rf/macros.tcl``). On the floorplan of the next run
  the lowest band rail is then VDD at 168.75 um, which the VDD straps reach from 168.73 um. The VSS straps start
  at 169.0 um, on the next VSS rail. The SRAMs' pins (2.16% on VSS) are not addressed.

A run of the committed flow from synthesis (``build/chert_rf_next``, 8 threads) reached global route in this
session. Its lane master has the routed abstract's obstructions (0.133 um from the lane's edges). After the tree,
the balance found the lanes 54 to 81 ps early and added 3 or 4 buffers a lane. At global route, with that stage's
parasitics, the lanes' registers lie between 13.5 ps after and 17.6 ps before the top registers' mean (722.8 ps at
SS), against 73 to 113 ps early at ``top_strip``'s sign-off. No overflow (13.21%), setup -1.0 ps (TNS -1.1 ps)
and hold +15.0 ps on global-route parasitics, 6 slew misses, and 4,223 and 301 hold buffers after the tree and
after global route. Its detailed route was not started.
