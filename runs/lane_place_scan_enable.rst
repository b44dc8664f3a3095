Lane placement: scan enable timed at the core clock
===================================================

The first placement of ``chert_lane`` (detailed placement, SS, mode ``func`` with the flow SDC) ended at a worst
setup slack of -1283 ps and a total of -5062 ns. Every failing path started at ``scan_en``:

.. code-block:: text

   Startpoint: scan_en (input port clocked by core_clk)
   Endpoint: u_collector/opnd_data[12]$_DFF_P_
       600.00  600.00 v input external delay
    16   21.69   34.65   51.15  656.97 v input466/Y (BUFx12_ASAP7_75t_R)
    62   75.23   62.87   61.83  719.67 v load_slew3559/Y (BUFx24_ASAP7_75t_R)
    ...  (a chain of about twenty BUFx16f and BUFx24 repeaters, 60 to 80 ps each)

The flow SDC leaves ``scan_en`` free, so that shift paths through gated branches keep their hold repair. It was
therefore timed as a functional input at 1 GHz into the SE pins of about 8,000 scan flops and 58 clock gates, and
the repair tool built a buffer chain for it.

Fix. In the flow SDC alone, ``scan_en`` paths get a multicycle path of 10 for setup and 9 for hold, because the
enable switches only in mode ``shift``, whose clock is ten times slower. The sign-off SDCs hold ``scan_en`` by case
analysis in both modes, so the exception never reaches sign-off.

=================  ===========  ==========
figure             before       after
=================  ===========  ==========
worst setup slack  -1283 ps     +54 ps
total negative     -5062 ns     0
=================  ===========  ==========
