# Chert-RF

Chert-RF is the swizzled-operand register file of a console GPU shader core. It holds 1,024 vec4 registers for
each of four ALU lanes, merges writes still in flight into reads, applies each source's swizzle, negate and
absolute value, and delivers three 128-bit sources for every lane in every cycle (1,536 operand bits a cycle, nine
cycles after the decoded operation enters). It is built in ASAP7 for 1.0 GHz at SS (0.63 V, 100 C) as four
hardened lane partitions (`chert_lane`, 16 SRAMs each) under a shared top (`chert_rf`, 4 SRAMs).

![placed block](runs/chert_rf_place.png)

The picture is the placed block (468.72 x 238.68 um): the top band along the north edge, with the constant file
SRAMs at its west end and the return buffer SRAMs at its east end, and the four lanes abreast beneath it, drawn
as their abstracts with the M7 straps over them. The placed lane is in `runs/chert_lane_place.png`.

The design is **not signed off**. It has been synthesized and placed at both levels. The lane's clock tree closes
hold and its global route has no overflow (`runs/lane_cts.rst`), but no level has been routed in detail yet, so
GDS and the full `signoff run` are the next work, and every target that has no measured figure below is open.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, mode `func` | 1.0 GHz at SS, 30 ps setup uncertainty, 5% OCV | placed worst setup slack: lane +54 ps (TNS 0), top -33.3 ps (TNS -77.1 ps) | `lane_place`, `top_place` |
| hold at FF, 8 ps uncertainty | met | lane +6.0 ps after the tree and global route (estimated parasitics), top not yet | `lane_cts` |
| scan shift, mode `shift` | 100 MHz | not yet timed | open |
| operand throughput | 1536 bits a cycle | 1536 (bench figure `operand_bits_per_cycle`) | `signoff run --only bench` |
| operand latency | 9 cycles | 9 (bench figure `operand_latency_cycles`) | `signoff run --only bench` |
| partition utilization | 46% within two points, final database | 47.7% after placement, before the clock tree | `lane_place` |
| channels between partitions | at most 12 um | 6.48 um | `top_place` |
| routing layers | partitions M1 to M6, top to M7 | set in the flow; routing not yet run | open |
| SLVT share | at most 35% of cells | lane 28.7%, top 7.3% (placed) | `lane_place`, `top_place` |
| static IR drop | 3% a rail (1.0% partition, 2.0% top) | not yet measured | open |
| cells, lane | about 24,000 (estimate) | 29,835 synthesized, 19,252 without buffers and inverters | `lane_place` |
| cells, top | about 12,000 of its own (estimate) | 13,890 synthesized, 9,554 without buffers, inverters and ties | `top_place` |

Figures name the record under `runs/` that made them. The SRAM views are typical-only abstracts, so every timing
figure through an SRAM is an estimate.

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts at `$FLOW_HOME` with its
ASAP7 platform, Yosys with its built-in `read_slang`, OpenROAD, Verilator, KLayout, Python 3.11 and GNU make.
`make model` also needs Debian's `rumur` and a C compiler.

## Use

| command | what it does |
|---|---|
| `make test` | the CI run: `signoff run --only lock,design,bench,coverage,mutants` at both levels, the lane through global placement with its floorplan and supply checks, the top's synthesis, and `signoff run --early` at both levels |
| `make lane-place`, `make top-place` | a level through detailed placement, one database a stage under `build/` |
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
