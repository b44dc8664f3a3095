# Chert-RF

Chert-RF is the swizzled-operand register file of a console GPU shader core. It holds 1,024 vec4 registers for
each of four ALU lanes, merges writes still in flight into reads, applies each source's swizzle, negate and
absolute value, and delivers three 128-bit sources for every lane in every cycle (1,536 operand bits a cycle, nine
cycles after the decoded operation enters). It is built in ASAP7 for 1.0 GHz at SS (0.63 V, 100 C) as four
hardened lane partitions (`chert_lane`, 16 SRAMs each) under a shared top (`chert_rf`, 4 SRAMs).

![placed block](runs/chert_rf_place.png)

The picture is the placed block at the first outline (468.72 x 238.68 um): the top band along the north edge, with
the constant file SRAMs at its west end and the return buffer SRAMs at its east end, and the four lanes abreast
beneath it, drawn as their abstracts with the M7 straps over them. The routed lane is in
`runs/chert_lane_final.png`, the routed top in `runs/chert_rf_final.png`, and the top's global-route congestion map in `runs/chert_rf_congestion.png`.

## Status

The RTL is frozen: `rtl/` is as it was at commit 3f69c1d, and a later change needs a reason from a report, a review
or a failing test. The outline is frozen from the lane's first full run (Chert-RF specification, Frozen outline):
partitions of 112.32 x 163.08 um (core 110.16 x 160.92 um), channels of 6.48 um, a top band of 91.8 um and a block
of 468.72 x 254.88 um (119,467 um²).

The design is **not signed off**. The lane has been taken to GDS and through a whole `signoff run`, which leaves
setup (-17.0 ps), hold (-6.9 ps at FF) and input slew open (`runs/lane_final.rst`). The top has been routed to GDS
with no router violation, and a partial `signoff run --only timing` meets setup (+32.9 ps at SS) and misses hold by 4.0 ps at FF, port skew and
clock slew; its other checks have not run yet (`runs/top_final.rst`). Every miss is a row of `signoff/pending`.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, mode `func` | 1.0 GHz at SS, 30 ps setup uncertainty, 5% OCV | lane -17.0 ps at sign-off (46 endpoints, TNS -520 ps); top +32.9 ps at sign-off (timing only) | `lane_final`, `top_final` |
| hold, 8 ps uncertainty | met at every corner | lane -6.9 ps at FF, -4.2 ps at TT, -0.2 ps at SS (11 endpoints, one input port's fan-out); top -4.0 ps at FF (2 endpoints), +0.5 ps at SS, +3.9 ps at TT (timing only) | `lane_final`, `top_final` |
| scan shift, mode `shift` | 100 MHz | setup met at both levels; hold as in `func` | `lane_final`, `top_final` |
| operand throughput | 1536 bits a cycle | 1536 (bench figure `operand_bits_per_cycle`) | `signoff run`, bench |
| operand latency | 9 cycles | 9 (bench figure `operand_latency_cycles`) | `signoff run`, bench |
| partition utilization | 46% within two points, final database | 45.3% | `lane_final` |
| channels between partitions | at most 12 um | 6.48 um | `top_final` |
| routing layers | partitions M1 to M6, top to M7 | lane routed on M2 to M6, top to M7, with no router violation | `lane_final`, `top_final` |
| SLVT share | at most 35% of cells | lane 25.7% (final), top 7.3% (placed) | `lane_final`, `top_place` |
| static IR drop | 1.0% partition, 2.0% top | lane passes at sign-off; top not yet measured | `lane_final` |
| cells, lane | about 24,000 (estimate) | 29,835 synthesized, 19,252 without buffers and inverters; 34,443 final without fill | `lane_final` |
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
| `make signoff` | both levels from synthesis to GDS, the lane's views from its routed database, `signoff run` at both levels and the own checks (outside CI) |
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
