Run range_check on revision eco1

Run range_check of revision eco2 was run on the RTL of revision eco1 (build/eco1/src/rtl from make eco1-sources),
with the eco2 testbench and case files from make eco2-sources, built by Verilator 5.046 with the flags of the
sign-off bench check. It fails at the first STATUS read that follows an out-of-range instruction:

    test range_check: 611 cycles at 1.000 ns
    MISMATCH range_check cycle 190: cfg_data expected 00000020, got 00000000
    MISMATCH range_check cycle 202: cfg_data expected 00000020, got 00000000
    stopping after 8 mismatches
    BENCH FAIL

Cycle 190 is the response to the STATUS read that enters right after an instruction of a group with limit 15
that names register 16 in source 0. Revision eco1 has no compare, so bit 5 reads 0. The reads that return 0 in
the same run (index 15 at the limit, constant sources, bit 8 of a register source, zero-mask destinations) match
on both revisions.

Two base runs change with the revision as well. Some of their groups have limits below indices that they use,
so one STATUS read in each returns bit 5 from revision eco2 on, and their case files in eco2 are generated from
the eco2 reference model:

    run            eco1 RTL                                         eco2 RTL
    range_check    fails, cycle 190, bit 5 reads 0                  pass
    workload       fails, cycle 2662, bit 5 reads 0                 pass
    order          fails, cycle 492, bit 5 reads 0                  pass
    newest_write   pass                                             pass

On revision eco2, signoff run signoff/chert_rf-eco2.toml --only design,bench passes all twelve runs of the
design's bench. Run return_order is in that configuration's extra bench, because the design's bench holds twelve
runs at most, and it is run by the coverage and mutants checks but not by the bench check.
