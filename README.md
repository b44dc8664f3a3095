# Chert-RF

Chert-RF is the swizzled-operand register file of a console GPU shader core. It holds 1,024 vec4 registers for
each of four ALU lanes, merges writes still in flight into reads, applies each source's swizzle, negate and
absolute value, and delivers three 128-bit sources for every lane in every cycle (1,536 operand bits a cycle, nine
cycles after the decoded operation enters). It is built in ASAP7 for 1.0 GHz at SS (0.63 V, 100 C) as four
hardened lane partitions (`chert_lane`, 16 SRAMs each) under a shared top (`chert_rf`, 4 SRAMs).

![routed block](runs/chert_rf_units.png)

The picture is the routed block (468.72 x 259.2 um, run `top_r3`), with cells coloured by unit: the top band
along the north edge, with the constant file SRAMs at its west end and the return buffer SRAMs at its east end,
and the four lanes abreast beneath it on the 4.32 um operand strip, outlined. `make pictures` draws each routed
level by unit, its clock tree and its power grid (`runs/chert_lane_*.png`, `runs/chert_rf_*.png`).

## Status

The RTL is frozen: `rtl/` is as it was at commit 3f69c1d, and a later change needs a reason from a report, a review
or a failing test. The outline is frozen from the lane's first full run (Chert-RF specification, Frozen outline):
partitions of 112.32 x 163.08 um (core 110.16 x 160.92 um), channels of 6.48 um, a top band of 91.8 um, an operand
strip of 4.32 um and a block of 468.72 x 259.2 um (121,492 um²).

The design is **not signed off**. Both levels were rebuilt this round and have routed GDS. The lane (run
`lane_r3`) has a whole `signoff run` in both modes at every corner: SIGNOFF OPEN, with hold missed by 9.6 to 13.4
ps on 8 to 14 input-port paths into its constant sets and 5 pins over the slew limit (`runs/lane_r3.rst`). The
top (run `top_r3`) has a `signoff run` of every check but DRC, and DRC in a run of its own (0 judged
violations). It leaves hold missed by 5.1 ps at SS on one scan input, port skew
0.3 ps over, clock-pin slew at 6 pins, slew at 5 lane inputs, and a lane LEF that differs from the one the top
was laid out against in its implant obstructions (`runs/top_r3.rst`). Flat timing of both final netlists passes
setup at every corner and hold at TT and FF, misses hold by 7.2 ps at SS on the same scan input, and puts every
lane's registers within 23.1 ps of the top's at SS, TT and FF. Every miss is a row of `signoff/pending`.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, mode `func` | 1.0 GHz at SS, 30 ps setup uncertainty, 5% OCV | lane +8.5 ps; top +31.0 ps; flat +24.6 ps | `lane_r3`, `top_r3` |
| hold, 8 ps uncertainty | met at every corner | lane -9.6 ps SS, -10.5 ps TT, -13.4 ps FF (8 to 14 input ports into the constant sets); top -5.1 ps at SS (1 scan input), +6.0 ps TT, +4.8 ps FF; flat -7.2 ps at SS (the same scan input), +12.3 ps TT, +2.9 ps FF | `lane_r3`, `top_r3` |
| scan shift, mode `shift` | 100 MHz | setup met at both levels; hold as in `func`; every chain shifts on the final netlists (20 at the top, 4 in the lane) | `lane_r3`, `top_r3` |
| clock arrival across levels | lanes' registers within 30 ps of the top's | within -6.7 to +11.3 ps at SS, +2.8 to +19.1 ps at TT, +8.2 to +23.1 ps at FF (flat timing) | `top_r3` |
| port skew | 5% of the period at port registers | lane 31 ps; top 50.3 ps at SS (1 of 1,022 registers) | `lane_r3`, `top_r3` |
| clock-pin slew | at most 60 ps at TT | lane 53.4 ps; top 97.2 ps (6 pins on one leaf) | `lane_r3`, `top_r3` |
| operand throughput | 1536 bits a cycle | 1536 (bench figure `operand_bits_per_cycle`) | `signoff run`, bench |
| operand latency | 9 cycles | 9 (bench figure `operand_latency_cycles`) | `signoff run`, bench |
| partition utilization | 46% within two points, final database | 46.3% | `lane_r3` |
| channels between partitions | at most 12 um | 6.48 um | `top_strip` |
| partitions on the south edge | each partition's south edge on the block's south edge | departs from the requirements. The lanes stand on a 4.32 um strip of operand port buffers (2,025 um², 1.7% of the block), since no cell of the top fits between an abutted lane pin and its block pin and sign-off wants a buffer at every switching port. Each buffer adds 30.0 to 38.0 ps at SS, and the operand outputs keep 398 ps of slack in their 400 ps budget | `top_strip` |
| routing layers | partitions M1 to M6, top to M7 | lane on M2 to M6, top to M7, no router violation at either level | `lane_r3`, `top_r3` |
| DRC | no class of error beyond a stock block's | 0 judged violations at both levels (the top's in a run of DRC alone) | `lane_r3`, `top_r3` |
| SLVT share | at most 35% of cells | lane 28.7% placed; top 11.5% placed | `lane_r3`, `top_r3` |
| static IR drop | 1.0% partition, 2.0% top | lane 0.64%; top 1.92% with every lane at its own power, fed by M8 lines every 22.5 um on each net (Integration notes, Power) | `lane_r3`, `top_r3` |
| cells, lane | about 24,000 (estimate) | 29,835 synthesized (19,252 without buffers and inverters), 29,826 placed and 34,443 final without taps and fill | `lane_place`, `lane_final`, `lane_eco` |
| cells, top | about 12,000 of its own (estimate) | 13,889 synthesized (9,554 without buffers, inverters and ties), 18,526 placed and 24,129 final without taps and fill | `top_strip` |

Figures name the record under `runs/` that made them. The SRAM views are typical-only abstracts, so every timing
figure through an SRAM is an estimate. Both levels come out above the requirements' cell estimates mainly because
the kit's flop has only an inverting output, so synthesis adds an inverter behind nearly every flop (Chert-RF
specification, Size).

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts at `$FLOW_HOME` with its
ASAP7 platform, Yosys with its built-in `read_slang`, OpenROAD, Verilator, KLayout, Python 3.11 and GNU make.
`make model` also needs Debian's `rumur` and a C compiler.

## Use

| command | what it does |
|---|---|
| `make signoff` | the lane to GDS and its timing ECO, the lane's views from that database, the top to GDS, `signoff run` at both levels and the own checks (outside CI) |
| `make test` | the CI run: `signoff run --only lock,design,bench,coverage,mutants` at both levels, the lane through global placement with its floorplan and supply checks, the top's synthesis, and `signoff run --early` at both levels |
| `make lane-finish`, `make top-finish` | a level to GDS, one database a stage under `build/` |
| `make lane-eco`, `make top-eco` | the timing ECO stage on a level's routed database, in its own variant |
| `make model` | the Murphi models of the return link and a bank's write queue |

`.ci/run` calls `make test`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package and wrappers of SRAMs, clock gate and synchronizer), `lane/`, `top/` |
| `tb/` | the self-checking top-level testbench and the macro simulation models |
| `model/` | the Python reference model and the Murphi models |
| `tests/` | the case generator and the generated cases (`tests/cases/`) |
| `constraints/` | SDC by level and mode |
| `flow/` | the Tcl flow library (`common/`) and each level's configuration and scripts |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `designs/` | the design descriptions that sign-off reads |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `scripts/` | the project's own checks and the layout picture script |
