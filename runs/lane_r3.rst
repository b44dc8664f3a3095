lane_r3
=======

The lane rebuilt from placement by the committed flow (``make lane-finish``, 8 threads, from the synthesis and
floorplan of ``lane_final``, which are unchanged), then the timing ECO by flavour (``make lane-eco``,
``ECO_PLACEMENT=0``, 4 threads) into the variant ``eco``, which is the lane's final database. The top's views,
GDS merge and sign-off read it.

Cause
-----

In ``lane_eco``, ten of the 14 pins over the slew limit were input buffers that global placement had pulled up to
100 um away from their north ports, and hold missed at FF by 2.4 ps on a port path after a flow that repaired
hold with a 6 ps margin.

Fix
---

* Every port buffer goes next to its pin after global placement, in the hook that the top uses
  (``flow/common/global_place.tcl``, ``port_buffers.tcl``): 1,003 buffers moved.
* Hold repair aims at 14 ps and setup repair at 10 ps. Repair keeps 10% under the slew and load limits.

Flow
----

=====================  ============  ==========================================================
stage                  time          result
=====================  ============  ==========================================================
global placement       4 min 10 s    1,003 port buffers next to their pins, 4 chains of 1,988
clock tree             4 min 51 s    4,102 hold buffers (2,628 in ``lane_final``), setup +11.2 ps
global route           13 min 9 s    301 hold buffers, setup +2.6 ps, no overflow
detailed route         3 h 23 min    15,812, 2,512, 1,919, 90, 13, 13, 0 violations by pass
final report           3 min 28 s    setup +8.8 ps, 17 hold endpoints below 0 (worst -21.7 ps)
timing ECO             6 min 41 s    26 cells one or two flavours slower, hold -21.5 to -9.4 ps at SS
=====================  ============  ==========================================================

The ECO session's own figures after the swaps (-9.4 ps at SS, -13.3 ps at FF) agree with sign-off's (-9.6 and
-13.4 ps) within 0.2 ps on this database.

Sign-off
--------

``signoff run signoff/chert_lane.toml -j 6 --record`` (21 min 46 s): SIGNOFF OPEN, 26 checks passed, open
slack and electrical.

===================  ==========================  ==========================
figure               ``lane_eco``                ``lane_r3``
===================  ==========================  ==========================
setup func SS        +5.2 ps                     +8.5 ps
setup func TT, FF    +62.2, +84.7 ps             +89.3, +130.4 ps
setup shift SS       +5.61 ns                    +5.61 ns
hold SS              +8.7 ps                     -9.6 ps, 8 endpoints
hold TT              +3.7 ps                     -10.5 ps, 9 endpoints
hold FF              -2.4 ps, 2 endpoints        -13.4 ps, 14 endpoints
slew over 0.32 ns    14 pins at SS, 1 at TT      5 pins at SS
clock insertion SS   341 ps                      346 ps
skew, clock slew     68 ps, 53.7 ps              69 ps, 53.4 ps
port skew            26 ps                       31 ps
IR drop              0.59%                       0.64%
power                108.6 mW                    108.8 mW
utilization          45.3%                       46.3%
SLVT, placed         28.8%                       28.7%
cells, placed        33,309                      33,545 (36,174 final)
DRC                  0 (16,654 stock markers)    0 (17,052 stock markers)
===================  ==========================  ==========================

Shift hold equals func hold at every corner. Utilization is ``make check-layout`` on the final database, and the
cell counts and SLVT share are ``make check-cells`` (29,835 cells synthesized, 32.7% SLVT). Scan shift passes
through the 4 chains of the final netlist (139 s).

What is still open
------------------

Every hold miss is an input port into ``u_constant_sets`` (``cst_data`` to ``gen_set[0]`` and ``gen_set[1]``).
With the port buffer next to its pin, the path is the buffer and one wire (33 ps at FF), and the set's gated clock
arrives 36 ps after the mean arrival that the port budget counts from. Repair saw the wire on placement and
global-route estimates, about 25 ps slower than it routed, so it stopped short. A delay cell at each endpoint
needs the ECO stage's placement mode, whose incremental route did not yet finish.

The five slew pins are one write queue's entry flop (``gen_bank[0].u_write_queue/gen_entry[3].data[104]`` and the
net of ``data[2]``'s QN) and two constant-set D pins, 321 to 352 ps, which a stronger driver or a buffer mends,
also only with a new route.

The detailed route took 3 h 23 min at 8 threads and up to 18 GB, most of it in the first three passes.
