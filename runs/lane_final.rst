Lane to GDS at the frozen outline
=================================

The first full run of the lane, from the synthesized netlist of ``lane_place`` through floorplan, placement, clock
tree, global and detailed route, fill and the final report with extraction, to GDS (``make lane-finish``, 8
threads, ``build/chert_lane``). It ran at the frozen outline, 110.16 x 160.92 um of core with a 68.2 um logic
strip, which replaced the 144.72 um core after ``lane_cts`` measured 53.5% of the free area at global route.

.. image:: chert_lane_final.png
   :width: 400

Figures by stage
----------------

=================================  ==================================================================
stage                              figure
=================================  ==================================================================
global placement                   utilization 40.2% (4,870 um² of 12,109 um² free)
clock tree                         2,628 hold buffers (from 753 endpoints, worst -57 ps at
                                   ``write_data[4]``), hold +6.0 ps at the 6 ps margin, setup +3.7 ps
global route                       no overflow on any layer, 38.2% of the resource, 449,698 um;
                                   66 more hold buffers; setup -0.19 ps at a clock gate's ENA,
                                   hold met; utilization 45.3%
detailed route                     0 violations after the 6th stubborn-tiles pass (11,164 after
                                   the first pass, 2,102, 1,598, 47, 21, 21, 13, 5), 384,290 um,
                                   399,793 vias, 3 h 12 min
final report (extracted, SS/FF)    setup -17.0 ps (TNS -513 ps), ``u_control/capture_active`` to
                                   ``gen_bank[0].u_write_queue/bypass_data[69]``; hold -7.6 ps at
                                   FF, ``cst_data[9]`` to ``u_constant_sets/gen_set[0].set_data[9]``
final database                     utilization 45.3% (5,483 um² of cells and taps over 12,109 um²)
clock insertion (view, SS)         268 ps after the tree, 347 ps from the routed database
=================================  ==================================================================

The whole run took 3 h 43 min, of which detailed route took 3 h 12 min. The logic strip is placed at 55 to 81% in
10 um bins (global-route database), against 20 to 30% in the pin channels between the SRAM columns, and most
router markers of the early passes were M2 end-of-line keep-outs and M3 spacing in the strip. The strip's density
is the first suspect for the long route.

Cells (``make check-cells``, synthesized netlist and final database): 19,252 logic cells in both, 7,952 flops, 58
clock gates, SLVT 25.7% of the final cells without fill. The scan shift simulation passed through all four chains
of 1,988 flops on the final netlist (``make scan-shift LEVEL=chert_lane``, 106 s).

Clock insertion grew by 79 ps from the tree to the routed database. The top in ``top_final`` was balanced to the
post-tree figure, which is why the top's clock tree now reads the routed lane's views.
