# Chert-RF

Chert-RF is the swizzled-operand register file of a console GPU shader core. It holds 1,024 vec4 registers for
each of four ALU lanes, merges writes still in flight into reads, applies each source's swizzle, negate and
absolute value, and delivers three 128-bit sources for every lane in every cycle (1,536 operand bits a cycle, nine
cycles after the decoded operation enters). It is built in ASAP7 for 1.0 GHz at SS (0.63 V, 100 C) as four
hardened lane partitions (`chert_lane`, 16 SRAMs each) under a shared top (`chert_rf`, 4 SRAMs).

![routed block](runs/chert_rf_strip.png)

The picture is the routed block (468.72 x 259.2 um, run `top_strip`): the top band along the north edge, with the
constant file SRAMs at its west end and the return buffer SRAMs at its east end, and the four lanes abreast
beneath it on the 4.32 um operand strip, drawn as their abstracts under the fill. The routed lane is in
`runs/chert_lane_final.png`, and the top's global-route congestion maps are in `runs/chert_rf_congestion.png`
and `runs/chert_rf_strip_congestion.png`.

## Status

The RTL is frozen: `rtl/` is as it was at commit 3f69c1d, and a later change needs a reason from a report, a review
or a failing test. The outline is frozen from the lane's first full run (Chert-RF specification, Frozen outline):
partitions of 112.32 x 163.08 um (core 110.16 x 160.92 um), channels of 6.48 um, a top band of 91.8 um, an operand
strip of 4.32 um and a block of 468.72 x 259.2 um (121,492 um²).

The design is **not signed off**. Both levels have routed GDS and a whole `signoff run` in both modes at every
corner. The lane, after its timing ECO, is OPEN: hold misses by 2.4 ps at FF and 14 pins are over the slew limit
(`runs/lane_eco.rst`). The top's latest whole run (`runs/top_strip.rst`) failed only on pending rows with no miss
left under them, since removed, and leaves open hold (-9.8 ps at FF), port skew, clock-pin slew, slew at 19 pins,
IR drop on VSS, and a layout made against the lane's post-tree abstract, which shows as LEF differences and seven
shorts at the lanes' north pins. Flat timing across both levels misses hold by
53.9 ps at SS, because the top's registers see the clock 73 to 113 ps after the lanes' registers. Every miss is a
row of `signoff/pending`.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, mode `func` | 1.0 GHz at SS, 30 ps setup uncertainty, 5% OCV | lane +5.2 ps; top +23.3 ps; flat +27.7 ps | `lane_eco`, `top_strip` |
| hold, 8 ps uncertainty | met at every corner | lane -2.4 ps at FF (2 endpoints), +3.7 ps TT, +8.7 ps SS; top -9.8 ps at FF (107 endpoints), -4.4 ps at TT; flat -53.9 ps at SS, -23.1 ps TT, -20.9 ps FF | `lane_eco`, `top_strip` |
| scan shift, mode `shift` | 100 MHz | setup met at both levels; hold as in `func`; every chain shifts on the final netlists (20 at the top, 4 in the lane) | `lane_eco`, `top_strip` |
| clock arrival across levels | lanes' registers within 30 ps of the top's | lanes 73 to 113 ps early at SS (flat timing) | `top_strip` |
| port skew | 5% of the period at port registers | lane 26 ps; top 61 ps at SS (4 of 1,022 registers) | `lane_eco`, `top_strip` |
| clock-pin slew | at most 60 ps at TT | lane 53.7 ps; top 80.9 ps (5 pins) | `lane_eco`, `top_strip` |
| operand throughput | 1536 bits a cycle | 1536 (bench figure `operand_bits_per_cycle`) | `signoff run`, bench |
| operand latency | 9 cycles | 9 (bench figure `operand_latency_cycles`) | `signoff run`, bench |
| partition utilization | 46% within two points, final database | 45.3% | `lane_eco` |
| channels between partitions | at most 12 um | 6.48 um | `top_strip` |
| partitions on the south edge | each partition's south edge on the block's south edge | departs from the requirements. The lanes stand on a 4.32 um strip of operand port buffers (2,025 um², 1.7% of the block), since no cell of the top fits between an abutted lane pin and its block pin and sign-off wants a buffer at every switching port. Each buffer adds 30.0 to 38.0 ps at SS, and the operand outputs keep 398 ps of slack in their 400 ps budget | `top_strip` |
| routing layers | partitions M1 to M6, top to M7 | lane on M2 to M6, top to M7, no router violation at either level | `lane_eco`, `top_strip` |
| DRC | no class of error beyond a stock block's | 0 judged violations at both levels | `lane_eco`, `top_strip` |
| SLVT share | at most 35% of cells | lane 28.8% placed, 25.3% final; top 12.3% placed | `lane_eco`, `top_strip` |
| static IR drop | 1.0% partition, 2.0% top | lane 0.59%; top VSS 2.46%, VDD met | `lane_eco`, `top_strip` |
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
