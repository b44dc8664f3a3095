Lane hold repair with the kit's delay cells
===========================================

The five-entry lane ends global route at 50.6% of its free core against the 46 +/- 2% target (release run, seventh
start, ``runs/release.rst``). Its cell list there shows why: 8,549 BUFx2 (623 um²), most of them hold buffers, where
the four-entry lane had 5,841. The platform's list of cells not to use bars every cell with ``xp`` in its name, the
weak gates and with them the kit's delay cells HB1xp67 to HB4xp67. Hold repair could therefore only string BUFx2,
about 13 ps each at FF for 0.073 um², where HB4xp67 gives about 33 ps for 0.102 um² (the kit's FF Liberty, LVT, 10 ps
input slew, smallest load). From commit 8970565 the lane's clock-tree and global-route stages
(``flow/common/hold_cells.tcl``, sourced by the tree stage's hook and as the global-route stage's first hook)
replace the platform's ``*xp*`` pattern by the names it matches less the four delay cells, and free those.

Three runs of the lane from synthesis to global route, each at 4 threads in a clone of its own, side by side on this
machine on 12-28, all from the RTL of the release run (commit 26bf708 for the baseline):

==============================  ====================  ====================  ====================
figure                          baseline (26bf708)    delay cells           delay cells, clock
                                                      (8970565)             wires on M5 and M6
==============================  ====================  ====================  ====================
hold buffers at the tree        2,631                 934                   934
global route, extra iterations  30, no overflow       14, no overflow       30, 376 overflows
                                                                            (GRT-0116), stopped
hold endpoints at global route  1,141                 318, 10 buffers,      not reached
                                                      +9.6 ps left
setup at global route (flow     not read              -36.5 ps, 1 endpoint  not reached
SDC)                                                  (constant-set ICG
                                                      ENA)
standard cells and taps         6,126 um², 50.6%      5,958 um², 49.2%      not reached
global route stage              36 min 50 s           10 min 41 s           33 min 42 s
==============================  ====================  ====================  ====================

The baseline repeats the release run's figures exactly (2,631 buffers at the tree, 1,141 hold endpoints, 6,126 um²),
at 4 threads where the release run had 8.

In the run with the delay cells the tree stage's repair put in 3,457 HB4xp67 (352.8 um², all RVT) and left 1,501
BUFx2 (109.4 um²). The delay cells take 168 um² off the lane and more than halve the global route's time, since the
hold buffers no longer crowd the channels, but 49.2% is still over the 48% bound. The hold repair that is left is
itself the next target: 3,457 delay cells of about 33 ps each.

The third run also put the lane's clock wires on M5 and M6 (``MIN_CLK_ROUTING_LAYER``), to keep them out of the M4
SRAM pins in the channels. Global route then failed with 376 overflows, so that setting is not kept.

What the remaining hold repair mends was read with ``scripts/hold_classes.tcl`` on the delay-cell run's tree
database (``4_1_cts.odb``), with its 3,091 hold cells removed again, placement parasitics and the 14 ps margin:
1,776 endpoints under the margin at SS or FF, by the class of their worst path (skew is the capture clock's
arrival less the launch clock's, in ps):

==========  =========  ========  ========  ========  ======  ======  ======
class       endpoints  below 0   worst SS  worst FF  skew    data    hold
==========  =========  ========  ========  ========  ======  ======  ======
scan        639        11        -43.4     -34.8     13.7    30.3    5.0
ports       295        245       -71.5     -52.9     75.8    28.6    4.9
srams       549        444       -50.1     -53.5     59.4    83.6    50.0
function    293        0         +19.3     +1.5      34.5    49.4    5.1
==========  =========  ========  ========  ========  ======  ======  ======

The SRAM inputs need 50 ps of hold, and their clock arrives about 59 ps after that of the registers that drive
them, so most of their 549 endpoints need two delay cells; the 248 port-to-register endpoints see the capture
clock's 76 ps of latency against the port's minimum input delay. These two classes, not the scan hops, are where
the lane's hold cells go, and an earlier SRAM clock on the lane's macro tree is the next change to try.
