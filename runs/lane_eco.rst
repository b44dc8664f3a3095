Lane timing ECO
===============

The timing ECO stage on the routed lane (``make lane-eco``, ``flow/common/eco_timing.tcl``, 4 threads), from
``base/6_final.odb`` and its SPEF to the variant ``eco`` under ``build/chert_lane``. The variant is the lane's final
database from this run on: the top's views, its GDS merge and the lane's sign-off read it.

Cause
-----

The first version of the stage repaired with ``repair_timing`` on placement estimates, because after
``read_spef`` the resizer stopped with EST-0104 (inconsistent parasitics state), and ``insert_buffer`` stops the same
way. Those estimates do not match the extracted wires. With a hold margin of 12 ps they found 1,186 endpoints
short, where the SPEF has 11, and inserted over 960 buffers with one endpoint still at -1.3 ps, after which
``global_route -end_incremental`` stopped on congestion (GRT-0116).

Fix
---

The stage now decides every change on the routed database's own SPEF, read for each corner, and changes only
threshold flavours (R, L, SL), whose pin shapes are the same, so no wire changes and the router does not run.

* setup: the cells with the most delay on failing SS paths go one flavour faster, until no endpoint is below 3 ps.
* hold: cells on failing FF paths go up to two flavours slower, and a change is undone where setup would fall
  below 3 ps.
* slew: the driver of each pin over the limit goes one flavour faster.

191 of 38,147 cells changed flavour (4 faster for setup, 187 slower for hold), none was inserted or moved. The
stage took 309 s, and its final report and GDS about 10 minutes. The lane's abstract written from the result is
the same file as the one written from ``base``.

Sign-off
--------

``signoff run signoff/chert_lane.toml -j 4 --record`` on the variant (37 min): SIGNOFF OPEN, 25 checks passed,
open slack and electrical, both listed in ``signoff/pending``.

===================  ==========================  ==========================
figure               ``lane_final`` (base)       ``lane_eco``
===================  ==========================  ==========================
setup func SS        -17.0 ps, 46 endpoints      +5.2 ps
setup func TT, FF    +47.8, +76.9 ps             +62.2, +84.7 ps
setup shift SS       +5.58 ns                    +5.61 ns
hold SS, TT          -0.2, -4.2 ps               +8.7, +3.7 ps
hold FF              -6.9 ps, 11 endpoints       -2.4 ps, 2 endpoints
slew over 0.32 ns    15 pins at SS, 1 at TT      14 pins at SS, 1 at TT
IR drop              0.59%                       0.59%
power                108.6 mW                    108.6 mW
===================  ==========================  ==========================

Shift hold equals func hold at every corner. The two hold endpoints left are ``cst_data[9]`` into
``u_constant_sets/gen_set[0].set_data[9]``, a port-to-register path with no cell left to slow. Ten of the 14 slew
pins are input buffers that global placement pulled away from their north ports, so the port's own wire is long.
Both need a cell inserted or moved and a new detailed route.

Not done
--------

The stage's second mode (``ECO_PLACEMENT=1``) adds delay buffers at the hold endpoints and moves those input
buffers towards their ports. It was run once, to 26 delay buffers and 10 moved buffers with 65 nets unwired, but
its detailed route was stopped at 10% of the first pass after 45 minutes, because the router's first pass covers
the whole lane however few nets changed. It has no result. Inside the ECO session the slack after the swaps reads
-972 ps at SS, while the re-extracted database and sign-off read +5.2 ps, so the setup guard of the hold swaps
rests on a figure that is wrong in that session, and only sign-off's +5.2 ps shows that it held. The session loads
the slow and fast corners only.
