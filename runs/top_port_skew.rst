top_port_skew
=============

Trials of the top's clock tree against sign-off's port skew bound: every register on a port path within 50 ps (5%
of the period) of the mean clock arrival of all registers, at every corner. Sign-off of commit c24b0b6 from a
clean checkout read 60.5, 54.0 and 51.2 ps at SS, TT and FF on the top's final database
(``u_intake/intake_data[27]``, 39 of 1,023 port registers over), and that is what these trials set out to mend.

Trials A to D ran the top's own flow from its placement (``make top-grt``, then ``make top-finish``, 4 threads) in
the checkout's build folder, with the lane views of ``handoff/base`` in place of the release run's routed lane,
whose views did not exist yet; the pins and outline of the two lanes are the same. The trials' GDS stop at the merge,
which needs the lane's GDS, so sign-off ran on each trial's final database alone, with ``--only`` the checks named.
The offsets by leaf come from an OpenROAD session that measures each register's latency with sign-off's own
``clock_arrival`` procedures (``/opt/signoff/sdc.tcl``) on the sign-off SDC of mode ``func``; the session is a
diagnostic outside the repository, and the figures that decide are sign-off's.

=====  ========  ===============================================================================================
trial  commit    result
=====  ========  ===============================================================================================
A      c24b0b6   after the tree (placement parasitics): the 39 intake port registers at the band's west end
                 (leaves ``clkbuf_leaf_0``, ``_1``, ``_2`` and ``_125``) 107 to 120 ps after the mean at SS. They hang on
                 ``clkbuf_4_0__f_clk_regs`` at x = 176 um through ``wire10456``, a buffer that the clock-net repair
                 put at the near end of a 130 um branch after the tree was balanced: one stage more than their
                 peers and the long wire. By the global-route estimate they stood 77 to 88 ps late
B      first     the repair buffer fed from ``clknet_1_0_0_clk_regs``, two levels above its driver, with the
       form      constant file SRAMs' buffers placed after it: those then took their feed two levels above the new
       of        branch and hung their 160 um wires on ``clknet_1_0_0``; the intake registers stayed 117 ps late
       56959ba   after the tree, and the step was moved after the SRAM buffers
C      56959ba   after the tree the intake leaves 60 to 69 ps late by placement parasitics (worst at FF), by the
                 global-route estimate +34.7 ps. Routed with 0 violations (6,510, 570, 216, 1, 0). Sign-off's
                 clocks check: port skew 68.8, 59.1 and 54.0 ps at SS, TT and FF, 322 of 1,022 port registers
                 over, now on ``u_return_buffer/beat_data[197]``; the intake leaves at most +34.3 ps. The return
                 buffer's and writeback 3's port registers sit under ``clkbuf_3_7_0_clk_regs``, whose net also
                 carried the return SRAMs' 80 and 115 um feed wires (25.3 fF): 41.0 ps through that buffer,
                 58.4 ps through ``clkbuf_4_15__f`` and 48.6 ps through the leaf, 184 ps from ``clkbuf_0_clk_regs``
                 against 117 ps for an early leaf
D      7b0da90   the SRAMs of each feed net on a tap buffer of their own beside the net's driver, fed from its
                 input. At global route, by the global-route estimate (which read the intake leaves of trial C
                 within 0.4 ps of sign-off's routed figure and the return buffer's within 2.4 ps): no port
                 register over 47 ps at any corner, the worst +44.1 ps at SS
                 (``u_intake/constant_write_address[3]``), the return buffer's leaves +37.4 to +41.3 ps and the
                 intake's +36.0 ps (FF); no overflow; 3,232 hold buffers in the tree stage against 3,299 in
                 trial C; the flow's setup slack +10.6 ps against +2.6 ps. The constant SRAMs' clock came 66 ps
                 and the return SRAMs' 25 to 30 ps after the registers' mean at SS
=====  ========  ===============================================================================================

Trial D then routed with 0 violations (6,391, 481, 195, 6 and 0 markers over its iterations). Sign-off's
parasitics, slack and clocks checks on its final database:

==============================  ==========================================================================
item                            trial D
==============================  ==========================================================================
port skew, func, SS / TT / FF   45.4 / 40.2 / 37.6 ps, 0 of 1,022 port registers over 50 ps (worst
                                ``u_return_buffer/beat_data[255]`` at SS, ``[197]`` at TT and FF); the
                                same in mode shift against its 500 ps bound
clock-pin slew at TT            fail: 93.0 ps against 60 ps on 9 of 4,517 pins, the registers of
                                ``u_intake``'s staging clock (``constant_write_address[3]`` worst), as in
                                trial C (73.0 ps); the top's timing ECO buffers such pins
setup slack, SS / TT / FF       +34.1 / +194.9 / +281.2 ps
hold slack, SS / TT / FF        fail: -9.0 / -9.5 / -13.5 ps, 1, 1 and 4 of 12,362 endpoints (scan input of
                                ``u_return_buffer/u_headers/gen_entry[45].entry[6]`` worst), which the
                                top's timing ECO repairs
==============================  ==========================================================================

The picture is trial D's clock tree (``scripts/layout_picture.py`` on its final DEF, with the lane abstract of
``handoff/base``; a generated file).

.. image:: chert_rf_port_skew_clock.png

Trials A to D rest on the lane views of ``handoff/base``. The release run's top reads the routed lane's views of
the current RTL (``runs/release.rst``, thirteenth start), and there the tree came out otherwise:

=====  ========  ===============================================================================================
trial  commit    result
=====  ========  ===============================================================================================
E      7b0da90   the release run's own top base, on the lane's final views. The clock-net repair had buffered a
                 branch of the clock gates' tree, not the intake's, and the repair-buffer rule fed that buffer
                 from the ``clk`` port; the intake leaves hung straight on ``clkbuf_4_0__f_clk_regs`` 121 um and
                 more away. At global route, by the global-route estimate: 42 port registers over 50 ps, the
                 intake leaves 61.5 to 66.7 ps after the mean at SS. The run was stopped at 08:52
F      c00acdb   the rule now looks at the register tree's leaves: a leaf further than twice the buffer
                 distance (120 um) from its driver gets a buffer beside that driver, fed from two levels above
                 the driver's input. Run in the checkout's build folder from a copy of trial E's placed top,
                 with the same lane views: 4 intake leaves of ``clkbuf_4_0__f_clk_regs`` moved onto a buffer fed
                 from ``clknet_0_clk_regs``. At global route, by the global-route estimate: no port register over
                 47 ps at any corner, the worst +34.6 ps at SS (``u_return_buffer/beat_data[174]``), no overflow,
                 the flow's setup slack +16.8 ps, 3,316 hold buffers in the tree stage. A first form with the
                 buffer distance itself (60 um) as the bound also took single leaves of four other level-4
                 buffers 60 to 70 um out, whose wire costs less than a stage, and was stopped at the tree
=====  ========  ===============================================================================================

Trial F's rule is the one that the release run's top runs since 09:19 (``runs/release.rst``, thirteenth and
fourteenth starts). Sign-off read the top's port skew there at 44.5 ps on the routed base (parasitics, clocks and
slack checks alone) and at 44.5 ps again on the final database after the timing ECO, in a whole run that passed
the clocks check with no port register over 50 ps at any corner. The top's timing ECO
also moves a port register's leaf by one flavour toward the mean where it lies more than 47 ps from it, and puts
its clock-slew buffers for port registers beside their drivers (commit 6dba7d6).
