Run newest_write on revision base

Run newest_write of revision eco1 was run on the frozen RTL under rtl/, with the eco1 testbench and case file
that make eco1-sources writes to build/eco1/src (tb/chert_rf_tb.sv, tests/cases/newest_write.txt). The bench
was built by Verilator 5.046 with the flags of the sign-off bench check and CASE_FOLDER set to
build/eco1/src/tests/cases. The run fails at the first read that meets two pending writes to one register:

    test newest_write: 6269 cycles at 1.000 ns
    MISMATCH newest_write cycle 291: lane 0 opnd_data source 2 component 0 expected 3d270d05, got fff79df7
    MISMATCH newest_write cycle 291: lane 0 opnd_data source 2 component 1 expected 473789b6, got 5f37d9bf
    MISMATCH newest_write cycle 292: lane 1 opnd_data source 1 component 0 expected d30988ce, got db99dddf
    stopping after 12 mismatches
    BENCH FAIL

Cycle 291 is the operand output of the first case: two full-mask ALU writes to one register in consecutive
cycles, read by an operation that entered one cycle before the first write. Its source 2 sees both writes while
both are pending, and the value returned has every bit of the expected newer write and more. That is the base
merge, which ORs the data of every pending write that hits a read component. It is right only while the
sequencer keeps writes to one register component 20 cycles apart, which the next stepping of the sequencer no
longer does. Revision eco1 takes the newest pending write that covers each component instead.

Each case of the run was also generated alone, after the same setup, and run on both revisions. A case that
fails on base stops at its first read of two overlapping pending writes.

    case                                                       base, first miss    eco1
    1   two writes, reads at m = n-1, n, n+1, n+3              cycle 291           pass
    2   full-rate read and rewrite, results spread and paired  cycle 525           pass
    3   overlapping masks, 1 to 3 cycles apart                 cycle 293           pass
    4   disjoint masks (xy, zw)                                pass                pass
    5   three writes (xyzw, xz, x)                             cycle 293           pass
    6   newer writes that leave components out                 cycle 293           pass
    7   four pending at every entry of the ring                cycle 293           pass
    8   swizzles and modifiers over overlapping masks          cycle 293           pass
    9   six results to one register, and C (x) dropped         cycle 293           pass
    10  two groups onto one bank address                       cycle 301           pass
    11  return between two ALU writes                          pass                pass
    12  two returns to one register                            pass                pass
    13  reset with three writes pending                        cycle 293           pass
    14  full-rate workload, paired results                     cycle 381           pass

Cases 4, 11 and 12 pass on base as expected: disjoint masks give disjoint hits, and a return is never pending
beside another write of its bank. Case 13 fails on base through its reads before the reset, not through the reset
itself.

On revision eco1 the run passes in both sign-off configurations, signoff run signoff/chert_rf-eco1.toml and
signoff/chert_lane-eco1.toml with --only design,bench (12 runs each, all BENCH PASS), and in
signoff/chert_rf-eco2.toml, where newest_write runs beside range_check. The same run prints the workload figures
of case 14, 1536 operand bits a cycle and a latency of 9 cycles.
