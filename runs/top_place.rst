Top placement
=============

``make top-place`` (NUM_CORES=4) placed ``chert_rf`` with the abstract of the placed lane (LEF, and one Liberty a
corner, each written in an openroad session of its own). The block is 468.72 x 238.68 um. The four lanes stand
abreast on the south edge at a pitch of 118.8 um, which leaves channels of 6.48 um, and the top band above them is
91.8 um tall. The constant file SRAMs stand at the band's west end and the return buffer SRAMs side by side in its
north-east corner, so no macro lies in the path of the east-west buses in the band's south half.

The top counts 13,890 standard cells at first synthesis (9,554 without buffers, inverters and ties, 4,517 flops,
93 clock gates) and 24,472 after placement, 7,514 of them taps. SLVT is 16.0% synthesized and 7.3% placed. The
cell area is 2,921 um2 of the 37,396 um2 of rows in the band.

.. code-block:: text

   stage 3_place, constraints chert_rf_func.sdc, placement parasitics
   setup worst slack, slow     -33.3 ps
   setup total negative, slow    -77.1 ps
   hold worst slack, fast     -255.6 ps

The worst setup paths of this run were the ``scan_in`` ports that pass through the top into lanes 0 and 3, which
were placed far from those lanes' scan pins. Moving each lane's chain ports next to its scan pins, in a later
run whose flow settings are not yet part of the repository, gave +140.9 ps with TNS 0, so that figure is not
claimed here. Hold is repaired only after the clock tree, so the hold figure is not a result yet. Setup is within
the 50 ps allowed at this stage.
