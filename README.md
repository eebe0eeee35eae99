# Ischitella-LL

Ischitella-LL is the link-layer cluster of a 64-port 200G switch in ASAP7 at
1.0625 GHz: eight hardened port partitions (`link_port`) in two mirrored
columns around a spine (`link_cluster`). Each partition stages switch slots
per virtual lane, builds 512-byte flits with a CRC-32 trailer, keeps a
32-flit replay window, and checks, pools and drains the flits it receives.
The spine holds the register stations of the switch links, the registered
south-edge boundary, the reset roots and the bridge of the register ring.

<img src="runs/link_cluster_route_5.png" alt="link_cluster_route_5 final layout" width="360">

**The design is not signed off.** `link_port` gives SIGNOFF PASS
(link_port_signoff_6 on link_port_route_5, flow commit 17fddcf), built to
the rebalanced port budgets. The top's last routed layout is
link_cluster_route_5 (flow commit b07d446, with link_port_route_4 inside);
its sign-off (link_cluster_signoff_5) fails on slack and has open rows for
slew, port buffers, DRC and IR drop. The current flow (commit 62e2232)
takes the top with its new clock tree and port buffers to the global route
and its ECO (link_cluster_grt_13, link_cluster_eco_5), which meets setup and
hold in its own timing; its detailed route, final stage and sign-off have
not been run. Every figure below names the run and the
commit whose flow made it.

## Targets and results

The following table gives the specification's targets against the measured
results. Figures marked (est.) rest on the partition's abstract or on the
typical-only memory models.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Payload slots per 1000 cycles, slowest port | at least 937 | 937.5 | link_port_signoff_6, 17fddcf |
| Recovery from one corrupted flit | within 512 cycles | 443 cycles | link_port_signoff_6, 17fddcf |
| Switch-side latency, port flop to south-edge flop | at most 3 cycles each way, equal on all ports | 3 each way on all eight ports, RTL and gate level | `runs/latency_ports.txt` (link_cluster_route_5 netlists), dd8960c |
| Coverage of lines and branches | at least 90% | top 98.9% and 98.2%; partition 100% and 99.7% | bench_mutants_2, 50488da; bench_mutants_3, aeba8cf |
| Drawn mutants caught | all answered | top 30 of 30, 19 of 20 in control; partition 27 of 30, 18 of 20 (the top's survivor 90 and the partition's five left need more pool slots than the bound of 64) | bench_mutants_2; bench_mutants_3 |
| `link_port` setup and hold, extracted, every mode and corner | not negative | +2.8 ps, +7.4 ps | link_port_signoff_6, 17fddcf |
| `link_port` static drop | 1.0% | 0.751% VDD, 0.602% VSS (est.) | link_port_signoff_6, 17fddcf |
| `link_port` sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | link_port_signoff_6, 17fddcf |
| `link_cluster` setup, extracted | not negative | -16.7 ps func SS (50 endpoints); current flow after the ECO on the global route +10.3 ps (est.) | link_cluster_signoff_5, b07d446; link_cluster_eco_5, 62e2232 |
| `link_cluster` hold, extracted | not negative | func met; shift -80.9 ps SS into the ring registers; current flow after the ECO on the global route func +12.9 ps FF, shift +12.5 ps FF (est.) | link_cluster_signoff_5, b07d446; link_cluster_eco_5 |
| `link_cluster` slew | 320 ps | 325 pins over (worst 445 ps) | link_cluster_signoff_5, b07d446 |
| Mean insertion delay of the top | about 300 ps | 781.3 ps SS, 448.2 ps FF extracted; current flow 611.2 / 426.1 ps after the ECO on the global route (est.) | link_cluster_route_5, b07d446; link_cluster_eco_5 |
| Skew across a partition boundary | 30 ps | up to 67.0 ps; current flow 40.3 ps after the ECO on the global route (est.) | link_cluster_route_5; link_cluster_eco_5 |
| `link_cluster` detailed route, LVS | clean | 0 violations; 0 shorts, 0 of 64,065 nets open | link_cluster_route_5, link_cluster_signoff_5 |
| `link_cluster` DRC (756 of 3,776 windows) | no rule beyond a stock block's | one rule, M5.AUX.3, 42 markers, in the partition's grid (fixed in link_port_route_5, not yet in a routed top) | link_cluster_drc_5 on link_cluster_route_5 |
| `link_cluster` static drop | 2.0% | sign-off 39.0% (one terminal per partition pin, open row); own check 1.26% VDD, 1.01% VSS (est.) | link_cluster_signoff_5, link_cluster_ir_try |
| `link_cluster` power, workload at TT | (no limit) | 1,090.8 mW (est.) | link_cluster_signoff_5, b07d446 |
| Flat timing of both levels | not negative | func -16.7 ps setup SS, -11.9 ps hold FF; shift -80.9 ps hold SS (est.) | link_cluster_flat_2, b07d446 |
| Outlines | 29,500 and 369,000 um2 | 29,402.5 um2; 633.4 x 581.9 um (368,575 um2), current flow 632.7 x 581.9 um (368,139 um2) | link_port_signoff_6; link_cluster_route_5; link_cluster_eco_5 |

## What is closed and what is open

Closed: specification, reference and Murphi models, RTL (frozen at a1d04bb),
the testbench with twelve runs, scan shift through every chain, the partition
from RTL to SIGNOFF PASS at the rebalanced budgets, the top to a routed
final layout with clean detailed route and LVS (link_cluster_route_5), flat
timing, the bus plan, integration notes (`doc/integration.rst`) and the
hand-off views (`make views`).

Open, each with its figure and cause in `signoff/pending` and the run records:

- the top's detailed route, routed ECO, final stage and sign-off on the
  current flow: after the ECO on the global route the new tree gives 611.2
  ps of mean insertion (target about 300 ps) and 40.3 ps of boundary skew
  (target 30), with setup and hold met in the ECO's own timing
  (link_cluster_eco_5);
- top slack, hold and slew rows, whose figures are link_cluster_route_5's
  until a routed top of the current flow is signed off;
- the ECO's shift hold repair adds 7,139 buffers, one or two to each of
  7,104 drivers, for endpoints between 0 and its 25 ps margin (it does not
  stall on one synchronizer, as once read); whether sign-off needs that
  margin is not yet shown, and the switch inputs take hold buffers from
  the tree on, a cause not fixed (link_cluster_grt_12);
- port buffers: the current flow buffers the 4,136 line ports and the 60
  inputs with several loads, and a query of its ECO database finds every
  port on a single buffer or delay cell; the sign-off has not judged it
  (link_cluster_eco_5);
- DRC of the top: the M5.AUX.3 fault of link_cluster_drc_5 is fixed in the
  partition's grid, which a routed top has not taken up yet;
- the top's IR row (split partition pins read 1.53%, but clip the top's vias).

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs the sign-off
command's lock, design, bench, coverage and mutant checks beside the
partition's flow through global placement with `signoff run --early`, the
floorplan and scan check, the partition's views, the top's synthesis with
`signoff run --early` and the register-stage count. The two lanes hold 4
and 11 threads. From clean clones it passed 9 of 9 on 77ece77 in 1,049 s, on
63bbe3c in 1,046 s and on 821a225 in 1,119 s (18.7 min), each with top
flow runs beside it, and on 59bdc32 in 937 s alone, against an aim of 20
minutes.

| Target | Does |
|---|---|
| `make bench`, `make latency-ports`, `make latency-ports-gate` | testbench runs; per-port latency on RTL and on the final netlists |
| `make rebuild-link_port`, `make rebuild-link_cluster` | each level from RTL to GDS on 8 threads; a stage reruns only when its inputs' content changed |
| `make rebuild-link_cluster-grt`, `make rebuild-link_cluster-eco` | the top to its global route, or to the ECO on the global route, where trials are judged |
| `make eco-route-link_cluster` | the routed ECO of the top (part of `rebuild-link_cluster`) |
| `make signoff` | both rebuilds, both sign-off runs, every own check and `make views` |
| `make flat-timing`, `make bus-plan`, `make views` | flat timing, bus plan and hand-off views from the final layouts |
| `make check-xprop`, `check-latency`, `check-vt`, `check-top-drop`, `check-wires`, `check-net-names-guard` | the project's own checks, each shown failing on a bad input |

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
