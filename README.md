# Ischitella-LL

Ischitella-LL is the link-layer cluster of a 64-port 200G switch in ASAP7 at
1.0625 GHz: eight hardened port partitions (`link_port`) in two mirrored
columns around a spine (`link_cluster`). Each partition stages switch slots
per virtual lane, builds 512-byte flits with a CRC-32 trailer, keeps a
32-flit replay window, and checks, pools and drains the flits it receives.
The spine holds the register stations of the switch links, the registered
south-edge boundary, the reset roots and the bridge of the register ring.

<img src="runs/link_cluster_route.png" alt="link_cluster_route_6 final layout" width="360">

**The design is not signed off.** The RTL changed at 871666f: the switch
ingress now loops a beat only from the third cycle of CONTROL bit 0, so that
no slot read from the pool is lost when the loopback is set while the drain
sends (the `loopback_drain` run fails on the RTL before it). `link_port` was
rebuilt on it with two ECO-stage fixes and the new abstract, whose M6 cover
leaves the top's reserved tracks open (link_port_route_6, flow commit
7eaa2d2); it gives SIGNOFF PASS (link_port_signoff_8). The top has not
been rebuilt on the new RTL and views: its layout of record is still
link_cluster_route_6 (commit 75991d3, the RTL before 871666f and
link_port_route_5), whose sign-off in parts (link_cluster_signoff_6) passes
setup, the port buffers, power, placement, grid, macros and the logic
checks, and fails on one func hold endpoint, shift hold into and out of the
ring bridge and 137 slew pins. DRC, LVS, routing and clock checks were not
run on route_6. Every figure below names the run and the commit whose flow
made it.

## Targets and results

The following table gives the specification's targets against the measured
results. Figures marked (est.) rest on the partition's abstract or on the
typical-only memory models.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Payload slots per 1000 cycles, slowest port | at least 937 | 937.5 | link_port_signoff_8, 7eaa2d2 |
| Recovery from one corrupted flit at a 256-cycle round trip, from its trailer leaving on `line0_tx` to its first slot reaching the switch on `sw1_rx` | within 512 cycles | 443 cycles | link_port_signoff_8, 7eaa2d2 |
| Switch-side latency, port flop to south-edge flop | at most 3 cycles each way, equal on all ports | 3 each way on all eight ports, RTL and gate level | `runs/latency_ports.txt` (link_cluster_route_5 netlists), dd8960c |
| Coverage of lines and branches | at least 90% | top 98.9% and 98.2%; partition 100% and 99.7% | bench_mutants_2, 50488da; bench_mutants_3, aeba8cf |
| Drawn mutants caught | all answered | top 30 of 30, 19 of 20 in control; partition 27 of 30, 18 of 20 (the top's survivor 90 and the partition's five left need more pool slots than the bound of 64) | bench_mutants_2; bench_mutants_3 |
| `link_port` setup and hold, extracted, every mode and corner | not negative | +3.2 ps, +9.5 ps | link_port_signoff_8 on link_port_route_6, 7eaa2d2 |
| `link_port` static drop | 1.0% | 0.86% VDD, 0.78% VSS (est.) | link_port_signoff_8, 7eaa2d2 |
| `link_port` sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | link_port_signoff_8, 7eaa2d2 |
| `link_cluster` setup, extracted | not negative | +2.6 ps func SS, met in both modes at every corner | link_cluster_signoff_6 on link_cluster_route_6, 75991d3 |
| `link_cluster` hold, extracted | not negative | func -7.5 ps FF (one endpoint, from the early reset stage); shift -29.0 ps SS, -27.8 ps FF, in and out of the ring bridge | link_cluster_signoff_6 |
| `link_cluster` slew | 320 ps | 137 pins over at SS (worst 396.8 ps), 1 at FF | link_cluster_signoff_6 |
| Every signal port on a buffer | yes | yes | link_cluster_signoff_6 |
| Mean insertion delay of the top | about 300 ps | 526.5 ps SS, 362.0 ps FF extracted (project's clock report) | link_cluster_route_6 |
| Skew across a partition boundary | 30 ps | up to 47.5 ps (u_port2) | link_cluster_route_6 |
| `link_cluster` detailed route | clean | 0 violations after 8 iterations | link_cluster_route_6 |
| `link_cluster` LVS | clean | 0 shorts, 0 of 64,065 nets open (route_5; not run on route_6) | link_cluster_signoff_5 |
| `link_cluster` DRC (756 of 3,776 windows) | no rule beyond a stock block's | one rule, M5.AUX.3, 42 markers, in the partition's grid (fixed in link_port_route_5); not run on route_6 | link_cluster_drc_5 on link_cluster_route_5 |
| `link_cluster` static drop | 2.0% | sign-off 38.8% VDD, 39.9% VSS (one terminal per partition pin rectangle, open row); own check 1.26% VDD, 1.01% VSS on route_5 (est.) | link_cluster_signoff_6; link_cluster_ir_try |
| `link_cluster` power, workload at TT | (no limit) | 1,115.2 mW (est.) | link_cluster_signoff_6, 75991d3 |
| Flat timing of both levels | not negative | func -16.7 ps setup SS, -11.9 ps hold FF; shift -80.9 ps hold SS (est.) | link_cluster_flat_2, b07d446 |
| Outlines | 29,500 and 369,000 um2 | 29,470.2 um2; 632.7 x 581.9 um (368,139 um2) | link_port_signoff_8; link_cluster_route_6 |
| SLVT share of cells, each level | at most 25% | `link_port` 2.90% of 54,826 cells on its final layout; `link_cluster` not measured on a final layout of the current flow (0.02% at its placement, before the SLVT tree) | `make check-vt`; link_port_route_6, 7eaa2d2 |
| `link_port` starting utilization | 52% | 51.9% at placement (55.4% on the final layout) | `make check-floorplan`, `make check-vt`; link_port_route_6, 7eaa2d2 |
| Plain channels between partitions | at most 12 um | widest 10.092 um (six channels, 9.900 to 10.092 um) | channel report of `check-vt-link_cluster` on the top's placement, 871666f (its layer part fails there: no routed net) |
| Routing layers | partitions M1 to M6, a third of M6 reserved; top M1 to M7; M8 and M9 power | `link_port` signals on M1 to M6, 683 of 2,051 M6 tracks reserved; top not measured on a final layout of the current flow | `make check-vt`, `make check-abstract`; link_port_route_6, 7eaa2d2 |
| Reserved M6 tracks usable by the top | over every partition | open in the abstract (0 of 683 covered); the top's global router does not use them (same M6 use as with a whole cover); no top detailed route on the new abstract yet | link_port_route_6, efaf975 |

## What is closed and what is open

Closed: specification, reference and Murphi models, RTL (frozen at a1d04bb,
changed once at 871666f for the loopback), the testbench with thirteen runs
(twelve in the sign-off's bench, which allows no more; `loopback_drain` runs
in `make bench` and in CI), scan shift through every chain, the partition
abstract with the reserved M6 tracks open (`make check-abstract`), and the
integration notes, bus plan, flat timing and hand-off views, whose figures
are still link_cluster_route_5's.

Open, each with its figure and cause in `signoff/pending` and the run records:

- the top on the new RTL and views: not rebuilt; `make rebuild-link_cluster`
  takes it from synthesis to its final layout (about five hours on 8
  threads, routed ECO included), then its sign-off and own checks;
- the reserved M6 tracks over a partition: the top's global router does not
  use them with the new abstract either (link_port_route_6, section 4);
- on link_cluster_route_6 (old RTL): top hold (func -7.5 ps FF, shift
  -29.0 ps) and slew (137 pins), which its routed ECO repairs in its own
  timing; the tree's 526.5 ps of mean insertion (target about 300 ps) and
  47.5 ps of boundary skew (target 30); DRC, LVS, routing and clock checks,
  gate-level simulation and the own checks not run;
- the top's IR row: one terminal per partition pin rectangle (38.8%);
  pins split at the partition's V5 cuts read 1.53% but clip the top's vias.

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs the sign-off
command's lock, design, bench, coverage and mutant checks beside the
partition's flow through global placement with `signoff run --early`, the
floorplan and scan check, the partition's views and `make check-abstract`
on them, the top's synthesis with `signoff run --early`, the register-stage
count and the `loopback_drain` run on its own build of the testbench. The
two lanes hold 4 and 11 threads. From clean clones it passed 9 of 9 on
620de03 in 1,098 s alone, and 11 of 11 on a25d449 in 1,660 s (27.7 min, of
which 671 s for the `loopback_drain` step's build and run), with the
partition's sign-off and the top's placement running beside it, against an
aim of 20 minutes. Later commits change run records, documents, the README
and `signoff/pending`. CI passed 11 of 11 again on 87d0709, the last commit
that changes anything but this README, in 1,416 s with the top's flow beside it.

| Target | Does |
|---|---|
| `make bench`, `make latency-ports`, `make latency-ports-gate` | testbench runs; per-port latency on RTL and on the final netlists |
| `make rebuild-link_port`, `make rebuild-link_cluster` | each level from RTL to GDS on 8 threads; a stage reruns only when its inputs' content changed |
| `make rebuild-link_cluster-grt`, `make rebuild-link_cluster-eco` | the top to its global route, or to the ECO on the global route, where trials are judged |
| `make eco-route-link_cluster` | the routed ECO of the top (part of `rebuild-link_cluster`; `TOP_ROUTE_ECO=0` takes the routed top to the final stage without it) |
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
