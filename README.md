# Ischitella-LL

Ischitella-LL is the link-layer cluster of a 64-port 200G switch: eight
hardened port partitions (`link_port`) in two mirrored columns around a spine
(`link_cluster`), in ASAP7 at 1.0625 GHz. Each partition is the link layer of
one port. It stages switch slots per virtual lane, builds 512-byte flits with
a trailer (slot map, sequence number, acknowledge, NAK, relayed credits,
CRC-32), keeps a 32-flit replay window, and checks, pools and drains the
flits it receives. The spine holds two register stations per switch link and
direction, the registered south-edge boundary, the reset roots and the bridge
of the register ring.

![link_port routed](runs/link_port_route.png)

![link_cluster routed](runs/link_cluster_route.png)

The design is **not signed off**. The partition is routed to GDS, and its
full sign-off run passes every check but the static drop (`ir`), which is
listed in `signoff/pending`. The top is rebuilt on the partition's final
views and detailed-routed (run link_cluster_route_3): nine router iterations
leave 2,111 violations, 92% of them at the two south corners of the spine,
where the switch inputs' hold cells crowd the channels beside the partitions.
Its GDS holds the partitions' final layout. A sign-off run of the top without
DRC and the function checks fails setup (-371 ps at SS), hold (-37 ps at FF
in functional mode, -704 ps in shift mode at the ring bridge), slew and the
port-buffer rule, and its LVS was killed by the memory limit; the function
checks pass in CI. The RTL is frozen
(specification section 14.1) at commit a1d04bb. Each figure below names its
run and the commit whose flow made it.

## Targets and results

The following table gives the specification's targets against the measured
results.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Payload slots per 1000 cycles, slowest port and direction | at least 937 | 937.5 | link_port_signoff_2 (bench `+test=workload`), 50a2bf6 |
| One lane alone | full rate | 937.5 | link_port_signoff_2, 50a2bf6 |
| Line paced at 200G over a 510-cycle round trip | no window stall | 732.4, no stall | link_port_signoff_2, 50a2bf6 |
| Switch-side latency, port flop to south-edge flop | at most 3 cycles each way, equal on all ports | 3 + 1 + 3 = 7 on all eight | link_port_signoff_2, 50a2bf6 |
| Recovery from one corrupted flit | within two round trips (512 cycles) | 443 cycles | link_port_signoff_2, 50a2bf6 |
| Coverage of lines and branches | at least 90% | 98.6% and 97.9% (top bench over all RTL) | `make function`, 5deef25 |
| `link_port` setup and hold, extracted, every mode and corner | not negative | setup +5.5 ps, hold +6.6 ps | link_port_signoff_2, 50a2bf6 |
| `link_port` port registers off the mean clock arrival | at most 5% (47 ps) | 41.5 ps SS, 35.9 ps FF | link_port_route_2, 50a2bf6 |
| `link_port` static drop | 1.0% | 2.08% VDD, 2.20% VSS (pending) | link_port_signoff_2, 50a2bf6 |
| `link_port` DRC, LVS, routing | clean | clean (router: 0 violations) | link_port_signoff_2, 50a2bf6 |
| `link_port` power, workload at TT | (no limit) | 131.3 mW | link_port_signoff_2, 50a2bf6 |
| `link_cluster` setup and hold, extracted, sign-off | not negative | setup -370.7 ps SS (1,370 endpoints); hold -13.6 ps SS, -36.7 ps FF in func, -703.9 ps SS in shift | link_cluster_route_3, 01a999c |
| `link_cluster` mean insertion delay | about 300 ps | 822 ps SS, 485 ps FF (partition pins at 400 to 486 ps SS) | link_cluster_route_3, 01a999c |
| Skew across a partition boundary | 30 ps | up to 135.7 ps | link_cluster_route_3, 01a999c |
| `link_cluster` detailed route | clean | 2,111 violations after 9 iterations; global route overflow 1,614 | link_cluster_route_3, 01a999c |
| SLVT share | at most 25% of cells | 0.3% partition (placement) | link_port_cts_2, 0f4885f |
| Partition starting utilization | 52% | 52.9% placed | link_port_cts_2, 0f4885f |
| Partition size | about 25,000 cells (estimate) | 47,037 synthesized, 54,295 final | link_port_signoff_2, link_port_route_2, 50a2bf6 |
| Partition outline | about 200 x 115 um | 220.2 x 126.6 um core | link_port_cts_2, 0f4885f |
| Cluster outline | about 580 x 500 um | 633.4 x 581.9 um die, 180 um spine | link_cluster_route_3, 7b3c31c |

The partition is nearly twice the planned cell count. Its 7,468 flops and the
two 256-bit CRC trees, the pool's free map and the flit builder's output
buffer account for most of it, and the specification's size section gives the
corrected figures.

## What is closed and what is open

Closed in this state:

- specification, interface document and design review table (R1 to R20);
- two Murphi models of the link protocol, passing `make model`;
- RTL of both levels at full size, lint clean, frozen at a1d04bb;
- twelve testbench runs passing on the RTL, covering the review's and the
  models' cases; the mutant and coverage checks pass in CI and in the
  partition's full run;
- scan chains of both levels shifted through in simulation: 4 of 1,867
  flops in the partition, and at the top 8 joined chains of 7,468 and its
  own 4 (4,292, 4,291, 4,291 and 146 flops);
- the partition from RTL to GDS: clock tree with every port
  register inside the 5% window, global route without overflow, detailed
  route without violation, an ECO stage on the routed database, and a
  full sign-off run in which 26 checks pass (run link_port_route_2);
- the top rebuilt on the partition's final views, detailed-routed and
  merged with the partition's GDS (run link_cluster_route_3); in its
  sign-off run lock, design, size, structure, equiv, crossings, placement,
  parasitics, corners, grid and macros pass;
- the top's gate-level simulation: the bench arms the design's assertions
  once every partition is held in reset, and `signoff --only gatesim` on
  the top passed 24 of 24;
- flat timing of both levels' extracted layouts in both modes and all
  three corners (run link_cluster_route_3): in func, setup -370.7 ps at SS
  and hold -44.8 ps at FF; in shift, hold -703.9 ps at SS; these misses
  are listed below, and the partition's port budgets with the flat slack
  on each side of the boundary are in `runs/link_cluster_flat_1.txt`;
- the bus plan (`doc/bus_plan.rst`) generated from the detailed-routed top:
  10,296 partition pins traced, none untraced;
- own checks: four-state reset simulation, register-stage count of every
  switch-link bit, SLVT share, floorplan and scan targets, scan shift
  simulation, bus plan (`doc/bus_plan.rst`) and flat timing, each shown
  failing once on a bad input.

Open (`signoff/pending` lists the sign-off items):

- `link_port` static drop, 2.08% and 2.20% against 1%, at the register
  files' supply pins. Each 8.36 um register file has one M5 strap pair over
  it. An ECO trial with straps every 2 um over the memories read 0.63% and
  0.64% (sign-off's drop scripts run by hand) but shorted VDD to a signal in
  LVS; the wire clearing that mends it is written and not yet run through a
  full ECO, so `ECO_MACRO_STRAPS` stays off (run link_port_ir_1);
- the top's clock plan: its registers sit 822 ps down the tree at SS, since
  each partition pin is reached 400 to 486 ps from the clock port and the
  partition adds 357 ps. A switch input's minimum delay of 0 counts from the
  mean arrival, and the 5% derate on that insertion costs about 90 ps at SS,
  so hold repair put 9,533 hold cells on the switch inputs, and the worst of
  them miss setup by 371 ps. The boundary skew reaches 136 ps;
- the top's routing: the global route overflows by 1,614 and the detailed
  route ends with 2,111 violations, nearly all in the channels between the
  outer south banks and their partitions, where the hold cells stand;
- the top's shift mode: hold misses by up to 704 ps between the ring
  bridge's `ring_clk` and `link_clk` registers, whose trees differ by about
  700 ps, and on the `ring_out` pins;
- the top's electrical checks: slew over 320 ps on 561 pins at SS (the
  worst a scan-out buffer driving across the spine, 981 ps), and 4,194
  ports that meet logic without a buffer, since `DONT_BUFFER_PORTS` is set;
- the top's DRC, power and drop checks and its sign-off of the function
  checks on the routed layout were not run in this pass (the function checks
  pass in CI on the RTL);
- eight drawn mutants survive in the mutants check, which passes its bars
  (CI of commit 3d319bd); run record bench_mutants_1 discusses the
  survivors of its own run;
- CI takes about 30 minutes, over the 20-minute aim.

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs in about 30
to 35 minutes on 4 threads (34 minutes for commit 3d319bd from a clean
clone, with other runs on the machine):

- `signoff run signoff/link_cluster.toml --only lock,design,bench,coverage,mutants`,
  and the four-state reset simulation;
- the partition flow through global placement, `signoff run --early` on it,
  and `make check-floorplan`, which holds the placed partition and the
  flow's settings to the floorplan and scan targets;
- views of the globally placed partition, the top's synthesis and
  `signoff run --early` on the top's netlist, and the register-stage count
  of every switch-link bit in it.

Other targets:

| Target | Does |
|---|---|
| `make bench`, `make bench-one TEST=workload` | the testbench in Verilator |
| `make model` | the two Murphi models (needs the Debian package rumur; outside CI) |
| `make check-xprop`, `make check-latency`, `make check-vt` | the project's own checks |
| `make place-link_port`, `make cts-link_port`, `make grt-link_port` | partition stages, each from the database the stage before saved |
| `make route-link_port`, `make eco-link_port`, `make final-link_port` | detailed route, ECO on the routed database, GDS |
| `make abstract-link_port ABSTRACT_FROM=6_final` | partition views (LEF, Liberty a corner in a session each, GDS) |
| `make place-link_cluster`, `make layout-link_cluster` | top through placement, then tree, routes and GDS |
| `make check-scan-link_port`, `make check-scan-link_cluster` | scan shift simulation of every chain (`SCAN_BREAK=1` shows a failure) |
| `make flat-timing`, `make bus-plan` | flat timing of both levels from the sign-off runs, the bus plan from the routed top |
| `make function`, `make early-link_port`, `make early-link_cluster` | sign-off checks |
| `make signoff` | both levels from the RTL to GDS, both sign-off runs and every own check; a stage runs again only when its inputs' content changed (not yet run end to end) |

Results go to `build/`, which is never committed. The tools needed are the
ones installed on the machine: the `signoff` command (the project's
sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus
Verilog, KLayout and Python 3. Only `SIGNOFF PASS` from `signoff run` counts
as signed off.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `macros/` | behavioural models of the two memory macros |
| `tb/` | the testbench of `link_cluster` |
| `model/` | the reference model and the Murphi models |
| `tests/cases/` | vectors generated by the reference model, and the bad inputs of the own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | OpenROAD-flow-scripts settings and the project's own hook scripts |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `doc/` | specification, interface, design review, bus plan (generated) |
| `runs/` | run table, run records and layout pictures |
