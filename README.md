# Chert-RF

Chert-RF is the swizzled-operand register file of a console GPU shader core. It holds 1,024 vec4 registers for
each of four ALU lanes, merges writes still in flight into reads, applies each source's swizzle, negate and
absolute value, and delivers three 128-bit sources for every lane in every cycle (1,536 operand bits a cycle, nine
cycles after the decoded operation enters). It is built in ASAP7 for 1.0 GHz at SS (0.63 V, 100 C) as four
hardened lane partitions (`chert_lane`, 16 SRAMs each) under a shared top (`chert_rf`, 4 SRAMs).

![routed block](runs/chert_rf_units.png)

The picture is the routed block (468.72 x 259.2 um, run `top_r5`), with cells coloured by unit: the top band
along the north edge, with the constant file SRAMs at its west end and the return buffer SRAMs at its east end,
and the four lanes abreast beneath it on the 4.32 um operand strip, outlined. `make pictures` draws each routed
level by unit, its clock tree and its power grid (`runs/chert_lane_*.png`, `runs/chert_rf_*.png`).

## Status

The design is **not signed off**. Commit 27f73ff gives each bank's write queue five entries in place of four,
because a legal burst of ALU results with latencies from 25 down to 10 cycles lost its sixth result with four
(design review WQ-1); commits 28a13c8 and b24a9bf complete that change. Every level of every revision is therefore
laid out and signed off again by one `make signoff` from a clean checkout, and that run has not finished.

The last layout that finished is of the four-entry RTL of commit 3f69c1d, which loses that sixth result. Its runs
are `lane_r5`, `top_r5`, `lane_eco1`, `top_eco1` and `top_eco2`, and its hand-off under `handoff/eco1/` and
`handoff/eco2/`, with `handoff/figures.rst`, was made at commit aa2ebec. Those runs reached SIGNOFF PASS at every level of every revision, though not in one run from a
clean checkout, and they sign off nothing of the current design.

The run of the current RTL (`runs/release.rst`, fifteenth start) has laid out the base of both levels with their
timing ECOs, and sign-off of each level's final database gives SIGNOFF PASS
(lane and top, 30 checks passed each); the base's hand-off views under
`handoff/base/` are this layout's. Revision eco1's lane has finished round 1 of its ECO stage (the netlist patch)
and stopped in round 2; the tops of eco1 and eco2, their sign-off, and the own checks and hand-off of those
revisions have not run, so no `make signoff` from a clean checkout has yet passed.
Flat timing of the base's final databases meets setup (+3.8 ps at SS) and hold (+6.2 ps at FF), but misses the
clock arrival across levels: lanes 2 and 3 see the clock 36 to 46 ps after the top's registers (limit 30 ps), and
lane 1 31 to 34 ps at TT and FF. That is not yet repaired. `signoff/pending`
lists what is open.

The outline is frozen from the lane's first full run (Chert-RF specification, Frozen outline): partitions of
112.32 x 163.08 um (core 110.16 x 160.92 um), channels of 6.48 um, a top band of 91.8 um, an operand strip of
4.32 um and a block of 468.72 x 259.2 um (121,492 um²).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, mode `func` | 1.0 GHz at SS, 30 ps setup uncertainty, 5% OCV | four-entry RTL: lane +8.4 ps; top +31.0 ps; flat +24.6 ps. Current RTL: lane +4.4 ps, top +29.4 ps (sign-off of each final database, Status); flat +3.8 ps (`make handoff-base`) | `lane_r5`, `top_r5`; release run |
| hold, 8 ps uncertainty | met at every corner | four-entry RTL: lane +11.0 ps SS, +12.4 ps TT, +6.0 ps FF; top +9.8 ps SS, +13.5 ps TT, +6.1 ps FF; flat +8.2, +17.8 and +6.1 ps. Current RTL: lane +4.0 ps SS, +7.8 ps TT, +6.2 ps FF; top +21.2 ps SS, +14.3 ps TT, +7.8 ps FF (sign-off of each final database); flat +21.2, +15.8 and +6.2 ps (`make handoff-base`) | `lane_r5`, `top_r5`; release run |
| scan shift, mode `shift` | 100 MHz | setup met at both levels; hold as in `func`; every chain shifted on the final netlists (20 at the top, 4 in the lane) | `lane_r5`, `top_r5` |
| clock arrival across levels | lanes' registers within 30 ps of the top's | four-entry RTL: within -6.6 to +11.3 ps at SS, +2.8 to +19.1 ps at TT, +8.2 to +23.1 ps at FF (flat timing). Current RTL: **missed**, the lanes' mean arrivals are +0.6, +23.3, +39.0 and +36.1 ps from the top registers' mean at SS, up to +44.5 ps at TT and +45.9 ps at FF (flat timing of the base's final databases, `make handoff-base`) | `top_r5`; release run |
| port skew | 5% of the period at port registers | four-entry RTL: lane 31.2 ps; top 46.7 ps. Current RTL: lane 35.8 ps, top 44.5 ps (sign-off of each final database) | `lane_r5`, `top_r5`; release run; `top_port_skew` |
| clock-pin slew | at most 60 ps at TT | four-entry RTL: lane 53.4 ps; top 52.0 ps. Current RTL: lane 47.4 ps, top 41.9 ps | `lane_r5`, `top_r5`; release run |
| operand throughput | 1536 bits a cycle | 1536 (bench figure `operand_bits_per_cycle`) | `signoff run`, bench |
| operand latency | 9 cycles | 9 (bench figure `operand_latency_cycles`) | `signoff run`, bench |
| partition utilization | 46% within two points, final database | four-entry RTL 46.3%. Current RTL: 47.2% by the layout check on the lane's final database (`make check-layout`) | `lane_r5`; release run |
| channels between partitions | at most 12 um | 6.48 um | `top_r5` |
| partitions on the south edge | each partition's south edge on the block's south edge | departs from the requirements. The lanes stand on a 4.32 um strip of operand port buffers (2,025 um², 1.7% of the block), since no cell of the top fits between an abutted lane pin and its block pin and sign-off wants a buffer at every switching port. Each buffer adds 30.0 to 38.0 ps at SS, and the operand outputs keep 398 ps of slack in their 400 ps budget | `top_strip` |
| routing layers | partitions M1 to M6, top to M7 | lane on M2 to M6, top to M7; sign-off's routing check passes at both levels | `lane_r5`, `top_r5` |
| DRC | no class of error beyond a stock block's | 0 judged violations at both levels (17,053 and 91,284 markers in rules that stock blocks break too) | `lane_r5`, `top_r5` |
| SLVT share | at most 35% of cells | lane 24.5%; top 10.3% (final databases) | `lane_r5`, `top_r5` |
| static IR drop | 1.0% partition, 2.0% top | lane 0.64%; top 1.92% with every lane at its own power, fed by M8 lines every 22.5 um on each net (Integration notes, Power) | `lane_r5`, `top_r5` |
| cells, lane | about 24,000 (estimate) | current RTL 25,971 synthesized (release run); before 27f73ff 29,835 synthesized (19,252 without buffers and inverters), 29,826 placed and 36,202 final without taps and fill | release run, `lane_place`, `lane_r5` |
| cells, top | about 12,000 of its own (estimate) | current RTL 13,814 synthesized (release run); four-entry RTL 13,889 synthesized (9,554 without buffers, inverters and ties), 18,526 placed and 24,182 final without taps and fill | release run, `top_strip`, `top_r5` |

Unless a row names the current RTL, the table gives revision base of the four-entry RTL (Status), and the figures of eco1 and eco2 beside base's, per level and corner, are in `handoff/figures.rst`.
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
| `make signoff` | the lane to GDS and its timing ECO, the lane's views from that database, the top to GDS and its timing ECO beside the lane's eco1 stage, the tops of eco1 and eco2, `signoff run` on each level and revision and the own checks (outside CI). A revision's sign-off runs start as soon as its databases stand, beside the flow stages still running: the base's after the top's timing ECO (at `SIGNOFF_BESIDE_CORES`, 2, beside eco1's route), eco1's beside the top's eco2 stage (log in `build/logs/signoff-revision-eco1.log`). `make signoff-flow` runs the flow alone and `make signoff-runs` the sign-off alone. A flow stage whose layout sources and start databases have the same content as at its last whole run is kept (checksums under `build/stamps`), and an ECO stage keeps its rounds that ended with the same checksum, so a stopped run goes on at the round where it stopped |
| `make test` | the CI run: the copies of revisions eco1 and eco2 with their patches applied (a patch that does not apply fails the run), `signoff run --only lock,design,bench,coverage,mutants` at both levels of the base, on the eco1 lane and on the eco1 and eco2 tops (three runs at once, `FUNCTION_JOBS`), the lane through global placement with its floorplan and supply checks, the top's synthesis, and `signoff run --early` at both levels |
| `make lane-finish`, `make top-finish` | a level to GDS, one database a stage under `build/` |
| `make lane-eco`, `make top-eco` | the timing ECO stage on a level's routed database, in the variant `eco` |
| `make handoff`, `make handoff-update` | the hand-off views of each revision under `build/handoff/`, and the committed copies under `handoff/` |
| `make model` | the Murphi models of the return link and a bank's write queue |

`.ci/run` calls `make test`.

The timing ECO stage (`flow/common/eco_timing.tcl`) works on a routed database in rounds, each an OpenROAD session
of its own. The first round times the database as sign-off does and stops unless its worst setup and hold at each
corner agree with sign-off's own run on that database (within 2 ps by default, 4 ps in the lane's timing ECO and 3 ps at
the top, where a session of three corners picks one reference register for every port budget). A round swaps threshold flavours on failing
paths, speeds up or slows down the leaf driver of a port register (one that ends a path from an input or starts one
to an output) more than 47 ps from the mean clock arrival, gives clock pins over 54 ps of slew at TT a buffer next to
them (fed from their driver's input, beside it, where they include a port register, so that those keep their stages;
behind it elsewhere), moves the cells that alone drive a clock gate's
failing enable next to the gate from further than 10 um (`ECO_GATE_REACH`), with the port buffer before them at
least a BUFx6f (`ECO_GATE_DRIVER`), moves a clock gate's scan-enable pin further than 120 um from its net's
driver to the scan-enable net whose driver is nearest (`ECO_SCAN_ENABLE_REACH`), repairs nets over the slew limit
(where the driver has no faster or larger kind, as a scan flop, with a buffer beside it that takes its loads), and,
on the wires
of the round before, repairs hold with a 6 ps margin. Only new, resized and moved cells are legalized. The nets
whose pins changed, and the nets routed over a new or moved cell, get new guides from the incremental global route,
and the detailed router routes them with every other net held in place as a special net. The router skips corner
spacing against a held net, so the routed nets are checked again afterwards in a session of its own with every wire
in place. A round that leaves a router violation, a pin over the slew limit or negative slack is followed by
another, up to eight (`ECO_MAX_ROUNDS`), ten in the lane's timing ECO and eco1 stage. There an ECO cell at a violation moves 20 sites aside, unless the violation is corner spacing
on its route, and the route runs with an obstruction on every marker of the earlier rounds. A router violation left
after the last round stops the stage. For the revisions' functional ECOs and the lane's timing ECO the stage also repairs
setup by sizes (`ECO_SETUP_REPAIR`; on extracted wires the resizer inserts no buffer); the revisions repair slew on
placement estimates of the wires (`ECO_SLEW_ESTIMATE`); and the revisions and both levels' timing ECOs route both
nets of each violation again in place of the obstructions (`ECO_RELEASE_NEIGHBOURS`), with regular held nets from
round 2 in the timing ECOs and the eco1 lane's stage. From a given round on (`ECO_HOLD_REGULAR_ROUND`) the other nets stay regular nets with their
wires and lose only their guides for the route, at a thread count of their own (`ECO_REGULAR_THREADS`). In those rounds only shorts and metal spacing between two nets count, and a short moves cells only against a clock net, or where the round before the last also left a short within 2 um: then the new cells with a pin within 1 um of it go to the least crowded 2 um window within 4 um (`ECO_MOVE_REACH`), at least 2 um from every short, and the lane's eco1 stage allows two rounds more for it. The other markers are listed in reports of their own (`5_eco_route_old_N.rpt`, `_ndr_`, `_rules_`, `_blocked_`): those that name no net routed by the stage, which lie between the base's wires; metal spacing at a net under a non-default rule (the clock tree's double spacing) where the gap meets the layer's own spacing, which sign-off's routing check also holds to the kit's spacing; the router's other rules, which the signed-off base breaks 314 times; and markers against the route's own obstructions, which are taken away after it. A stage can start again at a later round from the database and record that the round before it
left (`ECO_FIRST_ROUND`). Under `make signoff` each round that ends writes the stage's checksum of its sources and
start database next to its results (`5_4_eco_N.key`, `ECO_RESUME_KEY`), and a stage started again with the same
checksum keeps those rounds and goes on from the first one without it. Revision eco1's lane starts from a patch of the lane's final
base database (`scripts/eco_patch.py`), written after its netlist has taken the base's mapping of each module whose
source, and whose hierarchy's sources, eco1 leaves alone (`scripts/eco_keep_mapping.py`); `make
eco-keep-mapping-bad` sees the two refuse a revision that changes a second module.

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
