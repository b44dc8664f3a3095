Lane placement
==============

``make lane-place`` (NUM_CORES=8) took the lane from RTL to detailed placement in about 12 minutes: synthesis 2,
floorplan 2.5, global placement 3.4, resizing 2.1 and detailed placement 2.1. ``make check-cells`` counts
29,835 standard cells at first synthesis (19,252 without buffers and inverters, 7,952 flops, 58 clock gates,
16 SRAMs) and 33,309 after placement, 3,448 of them taps. SLVT is 32.7% of the synthesized cells and 28.7% of the
placed ones.

The core is 110.16 x 144.72 um in a 112.32 x 146.88 um die. Four component columns of 27.54 um each hold the
bank pairs (banks 0 and 2 in MY on the west, banks 1 and 3 in R0 on the east, with a 10.8 um pin channel between
them). The logic strip below the macros is about 53 um tall. Placed utilization is 47.7% of the 10,324 um2 free
area, and the strip alone reaches about 61%.

Worst placed paths (SS, ``func``):

.. code-block:: text

   rst_n (600 ps budget) -> input buffer -> 66-fanout buffer -> AND5 -> u_control/next_entry    +54 ps
   u_control/capture_slot -> OR4 -> OAI21 -> write-queue compare -> merge select -> bypass_data  +86 ps
   SRAM read (240 ps with the derate) -> read register                                          +520 ps
   into the SRAM address pins                                                                   +206 ps

The read stage, the plan's critical path, has 520 ps to spare. The tightest paths are the reset input's fan-out
and the bypass compare, which can be decoded a cycle earlier if the clock tree and routing take their margin.

Open. The utilization will grow with the clock tree and hold buffers, to an estimated 52 to 54%, so the outline
must be set again at RTL freeze (about 160 um of height). Two clock-tree trials stopped with RSZ-0060 after about
7,000 hold buffers. With the SRAM clock pins on the register leaves the SRAM clock arrived 151 ps late and hold at
the SRAM write-data pins failed by 139 ps. With the SRAMs on the tree builder's macro tree, hold still failed by up
to 73 ps on scan hops between gated and ungated branches, which led to stitching each chain in the order of the
clock-gate branches.
