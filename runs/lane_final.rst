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

Sign-off
--------

``signoff run signoff/chert_lane.toml -j 4`` on the final database took 29 min and said FAIL. Apart from the
pending rows that it asked to remove, because nothing failed under them (they have been removed), three checks
failed, and each is now a row of ``signoff/pending``.

==============  ==============================================================================================
check           figure
==============  ==============================================================================================
slack           setup -17.0 ps at SS in ``func`` (46 endpoints, -520 ps in all), TT +47.8 ps, FF +76.9 ps;
                hold -6.9 ps at FF, -4.2 ps at TT, -0.2 ps at SS in both modes (11 endpoints at FF, from the
                input port ``cst_data[9]``); shift setup +5.58 ns
electrical      15 input-buffer pins over the 0.32 ns slew limit at SS (worst ``input288/A``, 0.390 ns), one at TT
record          no row in ``runs/signoff.csv`` yet, since the run was made without ``--record``
==============  ==============================================================================================

Among the checks that pass: no router or DRC violation (16,654 markers in rules that stock blocks break too,
which the command does not judge), IR drop 0.59% (4.2 mV), clock latency 341 ps and skew 68 ps at SS, clock-pin
slew 53.7 ps, port skew 26 ps, 108.6 mW on the workload (93.5 mW of it in the SRAMs), bench, coverage, mutants,
equivalence and crossings.

The timing ECO stage (``make lane-eco``) was started on this database. Its repair on the extracted parasitics
stopped with EST-0104 (inconsistent parasitics state), so it now repairs on placement estimates, which read setup
+0.4 ps and hold +6.0 ps after only 2 hold buffers. Those estimates are not the sign-off's, so the stage as it
stands does not aim at the misses above, and its reroute and a sign-off of its result were not finished.
