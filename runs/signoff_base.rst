signoff_base
============

Sign-off of the base revision again, on the final databases of ``lane_r5`` and ``top_r5``, after the hand-off views
of that revision were committed under ``handoff/base`` and each level's configuration got ``[[rebuilt]]`` entries
for them. The databases did not change, so every figure is that of ``lane_r5`` and ``top_r5``. The reports of
those two runs had been removed from ``build/signoff`` before this run.

================  ================================================  ========  =============================
level             command                                           time      verdict
================  ================================================  ========  =============================
``chert_lane``    ``signoff run signoff/chert_lane.toml -j 4``      30 min    **SIGNOFF PASS**, 30 checks
``chert_rf``      ``signoff run signoff/chert_rf.toml -j 6``        79 min    **SIGNOFF PASS**, 31 checks
================  ================================================  ========  =============================

The ``rebuilt`` check passed 7 items at each level (abstract, three timing models, two constraint files and the pin
table), and the ``record`` check matched ``runs/signoff.csv`` (17 and 18 items). The top ran after the lane, whose
run its ``levels`` check reads.

===================  ==========================  ==========================
figure               ``chert_lane``              ``chert_rf``
===================  ==========================  ==========================
setup func SS        +8.4 ps                     +31.0 ps
setup func TT, FF    +89.4, +130.3 ps            +186.4, +276.3 ps
hold SS, TT, FF      +11.0, +12.4, +6.0 ps       +9.8, +13.5, +6.1 ps
===================  ==========================  ==========================

Shift hold equals func hold at every corner. ``make handoff-base`` then built the rest of the hand-off from these
runs' parasitics, and its flat timing of both levels read setup func +24.6, +178.5 and +263.1 ps and hold func
+8.2, +17.8 and +6.1 ps at SS, TT and FF, as in ``top_r5``. The three corners' parasitics are one extraction,
since the kit has one set of extraction rules, so the SPEF files of a level are the same at every corner.
