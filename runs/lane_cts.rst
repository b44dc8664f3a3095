Lane clock tree and global route
================================

Two clock-tree runs of the lane stopped in hold repair with RSZ-0060 (the hold-buffer limit). The second, with the
SRAMs on the tree builder's macro tree, started repair with 7,973 failing endpoints (worst -95 ps at an SRAM
``write_data`` pin) and stopped after 7,029 buffers at -73 ps on ``u_control/tag_stage[2]/SI``.

Cause. Chains were stitched by location alone, while most of the 59 clock branches (58 clock gates and the
ungated root) spread over the whole partition. Nearly every scan hop therefore joined two branches, with no logic
between a flop's output and the next scan input to absorb the skew between them. The tree was also built of
BUFx24 cells only.

Fix. ``flow/common/scan_stitch.tcl`` groups the scan flops by the net on their clock pin, orders the branches by
centroid and stitches each branch by location, which leaves at most one cross-branch hop per branch. The four
chains stay at 1,988 flops each. The tree uses BUFx12 (``CTS_BUF_LIST``) with the clock wires estimated on M5, and
the lane's hold margin is 6 ps. The SRAMs stay on the builder's macro tree: their clock arrives within 6 ps of the
register mean at SS, where hanging them on register leaves had made them 151 ps late. Both changes went into one
run, so their shares of the gain are not separated.

=============================  =====================  ===================
figure                         before                 after
=============================  =====================  ===================
hold endpoints at repair       7,973 (worst -95 ps)   922 (worst -61 ps)
hold buffers                   7,029, stopped         3,304, closed
hold after tree, SS / FF       -73 ps                 +10.7 / +4.1 ps
setup after tree, SS           not reached            -0.4 ps (TNS -0.4)
clock arrival, SS              not reached            334 to 463 ps (113 ps spread)
=============================  =====================  ===================

Global route then showed no overflow on any layer (42% of the routing resource, M3 the fullest at 57%, 435 mm of
wire), and repair after it reached +0.5 ps setup and +6.0 ps hold with 59 more buffers, with no antenna violation.
Utilization after the tree is 51.1% by the flow's count, above the 46% target, mostly from the hold buffers at the
SRAM write-data pins. Detailed route was stopped unfinished at 90% of its first pass (10,158 markers in that pass),
so there is no routed database, GDS or sign-off timing of the lane yet.

These runs used ``LANE_WORK_HOME=build/chert_lane_cts``, 8 threads: floorplan through the tree 14 min 50 s, global
route 11 min 42 s.
