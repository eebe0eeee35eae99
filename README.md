# Ischitella-LL

Ischitella-LL is the link-layer cluster of a 64-port 200G switch in ASAP7 at
1.0625 GHz: eight hardened port partitions (`link_port`) in two mirrored
columns around a spine (`link_cluster`). Each partition stages switch slots
per virtual lane, builds 512-byte flits with a CRC-32 trailer, keeps a
32-flit replay window, and checks, pools and drains the flits it receives.
The spine holds the register stations of the switch links, the registered
south-edge boundary, the reset roots and the bridge of the register ring.

<img src="runs/link_cluster_route.png" alt="link_cluster_route_7 final layout, which route_8 keeps" width="360">

**The design is not signed off.** Both levels are built on the RTL of
871666f, whose switch ingress loops a beat only from the third cycle of
CONTROL bit 0, so that no slot read from the pool is lost when the loopback
is set while the drain sends (the `registers` run fails on the RTL before
it). `link_port` (link_port_route_6, flow commit 7eaa2d2) gives SIGNOFF
PASS with the current bench (link_port_signoff_9, 0128a0a). The top on it
is link_cluster_route_8 (flow commit 7e6f842): the layout of
link_cluster_route_7 with a slew repair on its final wires, which swapped
23 drivers to SLVT and moved no cell or wire. Its sign-off in one run
(link_cluster_signoff_8, sign-off 1.6d) passes setup and hold in both modes
at every corner, LVS, routing, gate-level simulation, mutants, power, the
goals and the logic checks, and its DRC found no judged rule broken in all
756 sampled windows (run again alone, it passes). It fails on one slew pin at SS (321.2 ps against
320), on the IR check's open row, and on a DRC pending row that had
nothing left to cover and is now removed. Every figure below names the run
and the commit whose flow made it.

The flow has moved on since route_8. 532863e gives the partition's supply
pins as overlapping pieces and keeps the M6 pieces that feed the line
strips' rails, both for the IR row, and b23010a holds the top's detailed
route to M2 to M7. The top was rebuilt on them from synthesis to its ECO
on the global route (link_cluster_grt_16 and link_cluster_eco_8, with
timing as route_7's flow had it there), and its detailed route ended clean
with no wire on M8 (link_cluster_route_9). Its routed ECO, slew stage,
final stage and sign-off have not run, so `make signoff` starts the top
at its routed ECO.

## Targets and results

The following table gives the specification's targets against the measured
results. Figures marked (est.) rest on the partition's abstract or on the
typical-only memory models.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Payload slots per 1000 cycles, slowest port | 937.5, one flit every 16 cycles | 937.5, goal of at least 937.5 met | link_cluster_signoff_8, 7e6f842 |
| Recovery from one corrupted flit at a 256-cycle round trip, from its trailer leaving on `line0_tx` to its first slot reaching the switch on `sw1_rx` | within 512 cycles | 443 cycles | link_port_signoff_8, 7eaa2d2 |
| Switch-side latency, port flop to south-edge flop | at most 3 cycles each way, equal on all ports | 3 each way on all eight ports, RTL and gate level | `runs/latency_ports.txt` (link_cluster_route_5 netlists), dd8960c |
| Coverage of lines and branches | at least 90% | top 98.9% and 98.2%; partition 100% and 99.7% | bench_mutants_2, 50488da; bench_mutants_3, aeba8cf |
| Drawn mutants caught | all answered | top 30 of 30, 19 of 20 in control; partition 27 of 30, 18 of 20 (the top's survivor 90 and the partition's five left need more pool slots than the bound of 64) | bench_mutants_2; bench_mutants_3 |
| `link_port` setup and hold, extracted, every mode and corner | not negative | +3.2 ps, +9.5 ps | link_port_signoff_9 on link_port_route_6, 7eaa2d2 |
| `link_port` static drop | 1.0% | 0.86% VDD, 0.78% VSS (est.) | link_port_signoff_8, 7eaa2d2 |
| `link_port` sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks, with the `registers` run carrying the loopback case | link_port_signoff_9, 0128a0a |
| `link_cluster` setup, extracted | not negative | +10.4 ps func SS, met in both modes at every corner | link_cluster_signoff_8 on link_cluster_route_8, 7e6f842 |
| `link_cluster` hold, extracted | not negative | worst +0.1 ps (FF), met in both modes at every corner | link_cluster_signoff_8 |
| `link_cluster` slew | 320 ps | 1 pin over at SS (321.2 ps, a 161 um net), none at TT or FF; 23 pins and 352.3 ps on route_7 | link_cluster_signoff_8 |
| Every signal port on a buffer | yes | yes | link_cluster_signoff_8 |
| Mean insertion delay of the top | about 300 ps | 508.7 ps SS, 355.5 ps FF extracted (project's clock report) | link_cluster_route_8 (clock tree of route_7) |
| Skew across a partition boundary | 30 ps | up to 64.9 ps (u_port0, u_port7) | link_cluster_route_8 |
| `link_cluster` detailed route | clean | 0 violations after 6 iterations, in the routed ECO's route of every signal net | link_cluster_route_7 |
| `link_cluster` LVS | clean | pass | link_cluster_signoff_8 |
| `link_cluster` DRC (756 of 3,776 windows) | no rule beyond a stock block's | none in all 756 windows (408,539 markers in 16 rules that stock blocks break too, not judged); pass when run again alone after the stale row's removal | link_cluster_signoff_8 |
| `link_cluster` static drop | 2.0% | sign-off 38.86% VDD, 39.91% VSS (one terminal per partition pin rectangle, open row); with overlapping pin pieces 1.29% and 1.28% but 4.12% and 4.68% in the edge columns of line port buffers (trial) | link_cluster_signoff_8; link_cluster_route_8, section 5 |
| `link_cluster` power, workload at TT | (no limit) | 1,116.8 mW (est.) | link_cluster_signoff_8, 7e6f842 |
| Flat timing of both levels | not negative | func -7.5 ps setup SS (line inputs), +0.1 ps hold FF; shift met | link_cluster_flat_3 (`make flat-timing` on link_cluster_signoff_8 and link_port_signoff_9), 7e6f842 |
| Outlines | 29,500 and 369,000 um2 | 29,470.2 um2; 632.8 x 582.9 um (368,882 um2) | link_port_signoff_9; link_cluster_signoff_8 |
| SLVT share of cells, each level | at most 25% | `link_port` 2.90% of 54,826 cells; `link_cluster` 3.22% of 56,500 top cells; both on their final layouts | `make check-vt`; link_port_route_6, 7eaa2d2; link_cluster_route_8, 7e6f842 |
| `link_port` starting utilization | 52% | 51.9% at placement (55.4% on the final layout) | `make check-floorplan`, `make check-vt`; link_port_route_6, 7eaa2d2 |
| Plain channels between partitions | at most 12 um | widest 10.092 um (six channels, 9.900 to 10.092 um) | `make check-vt-link_cluster` on link_cluster_route_8 |
| Routing layers | partitions M1 to M6, a third of M6 reserved; top M1 to M7; M8 and M9 power | `link_port` signals on M1 to M6, 683 of 2,051 M6 tracks reserved; top signals on M1 to M7, supply alone on M8 and M9 | `make check-vt`, `make check-abstract`; link_port_route_6; link_cluster_route_8 |
| Reserved M6 tracks usable by the top | over every partition | not met: open in the abstract (0 of 683 covered), but the global router counts them closed under any obstruction, so the top routes only 21 to 48 um of M6 inside each partition, at its edges | link_cluster_route_7, section 2 |

## What is closed and what is open

Closed: specification, reference and Murphi models, RTL (frozen at a1d04bb,
changed once at 871666f for the loopback), the testbench with twelve runs,
all in the sign-off's bench (the `registers` run ends with the loopback case
that failed before 871666f), scan shift through every chain, the partition
and its sign-off, the partition abstract with the reserved M6 tracks open
(`make check-abstract`), and the top's layout with setup, hold, LVS, DRC in
the sampled windows, SLVT share, layers and channels met. The integration notes, bus plan
and hand-off views are written from link_cluster_route_8.

Open, each with its figure and cause in `signoff/pending` and the run records:

- top slew: one pin at 321.2 ps against 320 ps at SS, at the end of a
  161 um net whose slew is set by the wire; the slew repair on the final
  wires swaps threshold voltages only, and a buffer there needs an
  incremental detailed route that the flow does not yet do
  (link_cluster_route_8, section 2);
- the top's IR row, with two causes: the check feeds each 220 um
  partition pin at its middle (38.86% VDD, 39.91% VSS), and the line port
  buffers in the 2.2 um columns beside the core's west and east edges drop
  4.05% VDD and 4.35% VSS. Pins cut into pieces that overlap by 1.2 um
  leave the top's grid exactly as it is and read 1.29% and 1.28% outside
  those columns (trial on route_8). Both mends are in the flow
  (532863e) and the top is rebuilt to its ECO on them, but not routed or
  checked (link_cluster_route_8, section 5; link_cluster_grt_16).
  `make check-top-drop` (1.34% VDD) solves only M7 to M9 and does not see
  the edge columns;
- the reserved M6 tracks over a partition: the top's global router counts
  a gcell row closed under any obstruction, so the top does not route on
  them (link_cluster_route_7, section 2);
- the tree's 508.7 ps of mean insertion (target about 300 ps) and 64.9 ps
  of boundary skew (target 30), and one port register 52.0 ps off the
  mean against a 47 ps window;
- flat setup at SS, -7.5 ps on the line inputs (`make flat-timing`,
  link_cluster_flat_3), where the top leaves -26 to -28 ps of the
  partition's budget;
- the top's layout on the mended grid is routed (link_cluster_route_9,
  clean, no signal on M8 now that the route stage holds the signal layers
  to M2 to M7), but its routed ECO, slew and final stages and its sign-off
  are still to run.

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs the sign-off
command's lock, design, bench, coverage and mutant checks beside the
partition's flow through global placement with `signoff run --early`, the
floorplan and scan check, the partition's views and `make check-abstract`
on them, the top's synthesis with `signoff run --early` and the
register-stage count. The two lanes hold 4 and 11 threads, against an aim
of 20 minutes. From a clean clone of 532863e it passed 10 of 10 in 779 s,
with the top's rebuild running beside it, and from one of 2b22c93 in
840 s, with the top's DRC beside it. Later commits change run records and
the README only.

| Target | Does |
|---|---|
| `make bench`, `make latency-ports`, `make latency-ports-gate` | testbench runs; per-port latency on RTL and on the final netlists |
| `make rebuild-link_port`, `make rebuild-link_cluster` | each level from RTL to GDS on 8 threads; a stage reruns only when its inputs' content changed |
| `make rebuild-link_cluster-grt`, `make rebuild-link_cluster-eco` | the top to its global route, or to the ECO on the global route, where trials are judged |
| `make eco-route-link_cluster` | the routed ECO of the top (part of `rebuild-link_cluster`; `TOP_ROUTE_ECO=0` takes the routed top to the final stage without it) |
| `make eco-slew-link_cluster` | the slew repair on the routed top's final wires by threshold-voltage swaps (part of `rebuild-link_cluster`, after the routed ECO) |
| `make signoff` | both rebuilds, both sign-off runs, every own check and `make views` |
| `make flat-timing`, `make bus-plan`, `make views` | flat timing, bus plan and hand-off views from the final layouts |
| `make check-xprop`, `check-latency`, `check-vt`, `check-top-drop`, `check-wires`, `check-net-names-guard`, `check-router-count-guard` | the project's own checks, each shown failing on a bad input |
| `make check-abstract`, `check-abstract-guard`, `check-vt-cases` | the partition's LEF against its reserved M6 tracks; the checks shown failing on bad inputs |
| `make m6-over-partitions` | study query: the top's M6 guides and wires over each partition |
| `make buffer-roots` | study query: where a stage's new buffers stand, by driver |

Results go to `build/`, which is never committed. The tools needed are those
installed on the machine: the `signoff` command (the project's sign-off;
only `SIGNOFF PASS` counts as signed off), OpenROAD-flow-scripts with
OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout and Python 3.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/`, `macros/` | Verilog of both levels, models of the memory macros |
| `tb/`, `model/`, `tests/cases/` | testbench, reference and Murphi models, vectors and bad inputs |
| `constraints/`, `flow/`, `mk/` | SDC by level and mode, flow settings and hook scripts, make rules |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `doc/` | specification, interface, design review, bus plan, integration notes |
| `runs/` | run table, run records, layout pictures |
