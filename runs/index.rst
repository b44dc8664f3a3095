Runs
====

Every run below was made by the make targets of this repository at a fixed thread count (8 for the lane, 4 for the
top, and 6 for both levels' timing ECOs from ``lane_r4`` on). Timing is at SS (0.63 V, 100 C) for setup and FF for hold, in mode ``func``, with placement parasitics, so
the placement figures are before the clock tree, and every figure rests on the typical-only SRAM views
(estimates). From ``lane_final`` on, timing is at sign-off with extracted parasitics where the stage says so.

==========================  =============  ==========  ==========  ============  ========  =====  =====================
run                         stage          WNS (ps)    TNS (ps)    hold (ps)     overflow  DRC    area
==========================  =============  ==========  ==========  ============  ========  =====  =====================
`lane_place_scan_enable`_   placement      -1283       -5061581    not read      n/a       n/a    lane 112.32 x 146.88
`lane_place`_               placement      +54         0           9 endpoints   n/a       n/a    lane 112.32 x 146.88
`top_place`_                placement      -33.3       -77.1       -255.6        n/a       n/a    block 468.72 x 238.68
`lane_cts`_                 global route   +0.5        0           +6.0          0         n/a    lane 112.32 x 146.88
`lane_final`_               sign-off       -17.0       -520        -6.9          0         0      lane 112.32 x 163.08
`top_final`_                sign-off       +32.9       0           -4.0          0         0      block 468.72 x 254.88
`lane_eco`_                 sign-off       +5.2        0           -2.4          n/a       0      lane 112.32 x 163.08
`top_strip`_                sign-off       +23.3       0           -9.8          0         0      block 468.72 x 259.2
`top_clock`_                global route   +20.0       0           not read      0         n/a    block 468.72 x 259.2
`lane_r3`_                  sign-off       +8.5        0           -13.4         0         0      lane 112.32 x 163.08
`top_r3`_                   sign-off       +31.0       0           -5.1 (SS)     0         (1)    block 468.72 x 259.2
`lane_r4`_                  sign-off       +8.3        0           +6.0          n/a       0      lane 112.32 x 163.08
`top_r4`_                   sign-off       +31.0       0           +6.1          n/a       (2)    block 468.72 x 259.2
`lane_r5`_                  sign-off       +8.4        0           +6.0          n/a       0      lane 112.32 x 163.08
`top_r5`_                   sign-off       +31.0       0           +6.1          n/a       0      block 468.72 x 259.2
`signoff_base`_             sign-off       +8.4        0           +6.0          n/a       0      lane and block
`lane_eco1`_                sign-off       +4.8        0           +6.7          n/a       0      lane 112.32 x 163.08
`top_eco1`_                 sign-off       +31.0       0           +6.1          n/a       0      block 468.72 x 259.2
`release`_                  lane sign-off  +4.4        0           +4.0          n/a       0      lane 112.32 x 163.08
`release`_                  top sign-off   +29.4       0           +7.8          n/a       0      block 468.72 x 259.2
`lane_hold_cells`_          global route   -36.5       -36.5       +9.6          0         n/a    lane 112.32 x 163.08
`lane_clock_area`_          global route   +10.3       0           +14.0         0         n/a    lane 112.32 x 163.08
`top_eco2`_                 sign-off       +31.0       0           +6.1          n/a       0      block 468.72 x 259.2
`top_port_skew`_            sign-off       +34.1       0           -13.5         0         n/a    block 468.72 x 259.2
==========================  =============  ==========  ==========  ============  ========  =====  =====================

.. _lane_place_scan_enable: lane_place_scan_enable.rst
.. _lane_place: lane_place.rst
.. _lane_hold_cells: lane_hold_cells.rst
.. _lane_clock_area: lane_clock_area.rst
.. _top_place: top_place.rst
.. _top_port_skew: top_port_skew.rst
.. _lane_cts: lane_cts.rst
.. _lane_final: lane_final.rst
.. _top_final: top_final.rst
.. _lane_eco: lane_eco.rst
.. _top_strip: top_strip.rst
.. _top_clock: top_clock.rst
.. _lane_r3: lane_r3.rst
.. _top_r3: top_r3.rst
.. _lane_r4: lane_r4.rst
.. _top_r4: top_r4.rst
.. _lane_r5: lane_r5.rst
.. _top_r5: top_r5.rst
.. _signoff_base: signoff_base.rst
.. _lane_eco1: lane_eco1.rst
.. _top_eco1: top_eco1.rst
.. _release: release.rst
.. _top_eco2: top_eco2.rst

The first clock-tree trials of the lane stopped with RSZ-0060 (the hold-buffer limit); `lane_cts`_ records the
cause and the fix. The ``lane_cts`` hold figure is at FF after repair at global route. The ``release`` rows give the release run's final databases of
the base of the current RTL, after each level's timing ECO, as whole sign-off runs of them in its fifteenth start
read them: SIGNOFF PASS at both levels, with hold at SS for the lane and at FF for the top.
The ``top_port_skew`` row is that record's trial D of the top's clock tree, routed on the lane views of
``handoff/base``, as sign-off's parasitics, slack and clocks checks alone read it (port skew 45.4 ps at SS).

DRC at the top ran as a sign-off run of its own: (1) 0 judged violations; (2) on the GDS merged with the lane
before its last ECO round (``top_r4``). The routing check found 3 corner-spacing markers in ``lane_r4`` and 18 in ``top_r4``.
``lane_r5`` and ``top_r5`` are whole runs that pass every check, DRC included, and ``signoff_base`` passed them again
with the hand-off views compared (the lane's figures in its row; the top's are those of ``top_r5``). The
``lane_eco1`` row is the whole sign-off run of revision eco1 on the stage's database after its ninth round. The ``top_eco1`` and ``top_eco2`` rows are the whole sign-off runs of revisions eco1 and eco2 of the top.

Every sign-off row is a whole ``signoff run`` in both modes at every corner. ``top_final`` was first judged by
``--only timing`` and then by a whole run, whose misses its record lists. Flat timing of both levels, which the
command does not make, is in the records: ``top_strip`` misses hold by 53.9 ps at SS there.

Pictures
--------

``make pictures`` draws both levels from their final databases with ``scripts/layout_picture.py`` and writes the
pictures below, which are generated files. ``PICTURE_LANE_DB`` and ``PICTURE_TOP_DB`` name the databases, by
default each level's timing ECO variant, here ``lane_r5`` and ``top_r5``. Fill and decap cells are left out, and macros, the
lanes in the top among them, are drawn as named outlines.

==========================  ==============  ==========================================================================
picture                     run             shows
==========================  ==============  ==========================================================================
``chert_lane_units.png``    `lane_r5`_      cells by unit, with port, repair and clock buffers kept apart
``chert_lane_clock.png``    `lane_r5`_      clock wires (ungated and gated), clock buffers, gates and dummy loads
``chert_lane_power.png``    `lane_r5`_      supply rails, via patches and straps, coloured by layer
``chert_rf_units.png``      `top_r5`_       cells by unit, with port, repair and clock buffers kept apart
``chert_rf_clock.png``      `top_r5`_       clock wires (ungated and gated), clock buffers, gates and dummy loads
``chert_rf_power.png``      `top_r5`_       supply rails, via patches and straps, coloured by layer
==========================  ==============  ==========================================================================
