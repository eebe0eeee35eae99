# Ischitella-LL

Ischitella-LL is the link-layer cluster of a 64-port 200G switch in ASAP7 at
1.0625 GHz: eight hardened port partitions (`link_port`) in two mirrored
columns around a spine (`link_cluster`). Each partition stages switch slots
per virtual lane, builds 512-byte flits with a CRC-32 trailer, keeps a
32-flit replay window, and checks, pools and drains the flits it receives.
The spine holds the register stations of the switch links, the registered
south-edge boundary, the reset roots and the bridge of the register ring.

<img src="runs/link_cluster_route.png" alt="link_cluster_route_6 final layout" width="360">

**The design is not signed off.** `link_port` gives SIGNOFF PASS
(link_port_signoff_6 on link_port_route_5, flow commit 17fddcf), built to
the rebalanced port budgets. The top of the current flow (commit 62e2232,
with the new clock tree and a buffer at every port) is routed clean and
taken to its final layout without the routed ECO (link_cluster_route_6,
commit 75991d3). Sign-off in parts (link_cluster_signoff_6) passes setup,
the port buffers, power, placement, grid, macros and the logic checks, and
fails on one func hold endpoint, shift hold into and out of the ring bridge
and 137 slew pins, which the routed ECO repairs in its own timing; that
ECO now routes clean, but its final stage and sign-off are not yet run.
DRC, LVS, routing and clock checks were not run on route_6. Every figure
below names the run and the commit whose flow made it.

## Targets and results

The following table gives the specification's targets against the measured
results. Figures marked (est.) rest on the partition's abstract or on the
typical-only memory models.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Payload slots per 1000 cycles, slowest port | at least 937 | 937.5 | link_port_signoff_6, 17fddcf |
| Recovery from one corrupted flit at a 256-cycle round trip, from its trailer leaving on `line0_tx` to its first slot reaching the switch on `sw1_rx` | within 512 cycles | 443 cycles | link_port_signoff_6, 17fddcf |
| Switch-side latency, port flop to south-edge flop | at most 3 cycles each way, equal on all ports | 3 each way on all eight ports, RTL and gate level | `runs/latency_ports.txt` (link_cluster_route_5 netlists), dd8960c |
| Coverage of lines and branches | at least 90% | top 98.9% and 98.2%; partition 100% and 99.7% | bench_mutants_2, 50488da; bench_mutants_3, aeba8cf |
| Drawn mutants caught | all answered | top 30 of 30, 19 of 20 in control; partition 27 of 30, 18 of 20 (the top's survivor 90 and the partition's five left need more pool slots than the bound of 64) | bench_mutants_2; bench_mutants_3 |
| `link_port` setup and hold, extracted, every mode and corner | not negative | +2.8 ps, +7.4 ps | link_port_signoff_6, 17fddcf |
| `link_port` static drop | 1.0% | 0.751% VDD, 0.602% VSS (est.) | link_port_signoff_6, 17fddcf |
| `link_port` sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | link_port_signoff_6, 17fddcf |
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
| Outlines | 29,500 and 369,000 um2 | 29,402.5 um2; 632.7 x 581.9 um (368,139 um2) | link_port_signoff_6; link_cluster_route_6 |

## What is closed and what is open

Closed: specification, reference and Murphi models, RTL (frozen at a1d04bb),
the testbench with twelve runs, scan shift through every chain, the partition
from RTL to SIGNOFF PASS at the rebalanced budgets, the current top routed
clean with setup met at sign-off and every port on a buffer
(link_cluster_route_6), and the integration notes, bus plan, flat timing and
hand-off views, whose figures are still link_cluster_route_5's.

Open, each with its figure and cause in `signoff/pending` and the run records:

- the top's routed ECO: in its own timing it meets func and shift hold and
  repairs slew; its first detailed route kept old wires and stalled at
  11,873 markers, and a second from fresh guides alone routed clean in
  about 1 h 11 min, but its final stage and sign-off are not yet run
  (link_cluster_route_6, sections 5 and 6);
- top hold (func -7.5 ps FF, shift -29.0 ps) and slew (137 pins) on route_6;
- the tree: 526.5 ps of mean insertion (target about 300 ps) and 47.5 ps of
  boundary skew (target 30); the switch inputs take hold cells from the tree
  on, of which the routed ECO takes off 1,806;
- DRC, LVS, routing and clock checks, gate-level simulation and the own
  checks are not yet run on route_6; DRC's M5.AUX.3 fault of
  link_cluster_drc_5 is fixed in the partition's grid;
- the top's IR row: one terminal per partition pin rectangle (38.8%);
  pins split at the partition's V5 cuts read 1.53% but clip the top's vias.

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs the sign-off
command's lock, design, bench, coverage and mutant checks beside the
partition's flow through global placement with `signoff run --early`, the
floorplan and scan check, the partition's views, the top's synthesis with
`signoff run --early` and the register-stage count. The two lanes hold 4
and 11 threads. From clean clones it passed 9 of 9 on 77ece77 in 1,049 s, on
63bbe3c in 1,046 s and on 821a225 in 1,119 s (18.7 min), each with top
flow runs beside it, on 59bdc32 in 937 s alone, on 75991d3 in 935 s
with the top's final stage beside it, and on 620de03 (the last state that
changes a script) in 1,098 s alone, against an aim of 20 minutes. Later
commits change run records, the README and the text of two pending rows,
after which the lock and design checks of both levels were run again and
passed.

| Target | Does |
|---|---|
| `make bench`, `make latency-ports`, `make latency-ports-gate` | testbench runs; per-port latency on RTL and on the final netlists |
| `make rebuild-link_port`, `make rebuild-link_cluster` | each level from RTL to GDS on 8 threads; a stage reruns only when its inputs' content changed |
| `make rebuild-link_cluster-grt`, `make rebuild-link_cluster-eco` | the top to its global route, or to the ECO on the global route, where trials are judged |
| `make eco-route-link_cluster` | the routed ECO of the top (part of `rebuild-link_cluster`; `TOP_ROUTE_ECO=0` takes the routed top to the final stage without it) |
| `make signoff` | both rebuilds, both sign-off runs, every own check and `make views` |
| `make flat-timing`, `make bus-plan`, `make views` | flat timing, bus plan and hand-off views from the final layouts |
| `make check-xprop`, `check-latency`, `check-vt`, `check-top-drop`, `check-wires`, `check-net-names-guard`, `check-router-count-guard` | the project's own checks, each shown failing on a bad input |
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
