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

![link_cluster routed, link_cluster_route_5](runs/link_cluster_route.png)

The design is **not signed off**: the partition is, the top is not.
`link_port` was rebuilt from the RTL with `make rebuild-link_port`
(link_port_route_4, flow commit 4401f1c), and its full sign-off run gives **SIGNOFF PASS**
(link_port_signoff_5): 28 checks pass, setup +2.9 ps and hold +7.3 ps
in every mode and corner, static drop 0.585% against 1%, LVS and routing
clean. Its ECO stage's detailed route reported 320 violations of the
router's own rules; read again on the stored routes, they are the first
round's markers, counted a second time by the same session's second
route, and none of the stored wires touches VDD or VSS there
(link_port_route_4, section 7).
The top was rebuilt with the current flow on that partition's final
views and taken to its final layout (link_cluster_route_5, flow commit
b00e6ca to the detailed route, b07d446 for the final stage): the
global route has no overflow, the detailed route ended with no
violation, and the extracted layout misses setup by 16.7 ps at SS (33
switch inputs and 17 line inputs of `u_port2` and `u_port3`) and shift
hold by 80.9 ps at SS (into the ring registers), with 325 pins over the
slew limit. Its sign-off ran by groups
(link_cluster_signoff_5); DRC did not finish before this state landed.
Flat timing across both levels reads the same misses, and -11.9 ps of
func hold at FF on `u_port6`'s line inputs (link_cluster_flat_2).
The RTL is frozen (specification section 14.1) at commit a1d04bb. The
partition's pictures are of link_port_signoff_3's layout
(`runs/link_port_route.png`) and link_port_route_4's
(`runs/link_port_route_4.png`); the top's are of link_cluster_route_5's
final layout (`runs/link_cluster_route.png`) and placement
(`runs/link_cluster_place.png`).
Each figure below names its run and the commit whose flow made it.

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
| `link_port` setup and hold, extracted, every mode and corner | not negative | setup +2.9 ps, hold +7.3 ps | link_port_signoff_5 on link_port_route_4, 4401f1c |
| `link_port` port registers off the mean clock arrival | at most 5% (47 ps) | within 32.3 ps SS, 18.8 ps FF (own clock report) | link_port_route_4, 4401f1c |
| `link_port` static drop | 1.0% | 0.585% | link_port_signoff_5, 4401f1c |
| `link_port` DRC, LVS, routing | clean | sign-off clean (DRC on 65 of 322 windows); the ECO's router reported 320 violations of its own rules, which are its first round's markers counted again, with none of the stored wires against VDD or VSS there | link_port_signoff_5, 4401f1c; link_port_route_4 section 7 |
| `link_port` power, workload at TT | (no limit) | 131.4 mW | link_port_signoff_5, 4401f1c |
| `link_port` sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | link_port_signoff_5, 4401f1c |
| `link_cluster` setup and hold, extracted, sign-off | not negative | setup -16.7 ps at SS in func (50 endpoints: 33 switch inputs into the south flops, 17 line inputs of `u_port2` and `u_port3`), met elsewhere; hold met in func at every corner; shift hold -80.9 ps SS, -36.2 ps TT, -13.9 ps FF (into the ring registers) | link_cluster_signoff_5 on link_cluster_route_5, b07d446 |
| `link_cluster` mean insertion delay | about 300 ps | 781.3 ps SS, 448.2 ps FF on the extracted final layout (partition pins at 409 to 466 ps SS) | link_cluster_route_5 (own clock report), b07d446 |
| Skew across a partition boundary | 30 ps | up to 67.0 ps on the extracted final layout (own report, the reset stage that the ECO launches early left out) | link_cluster_route_5, b07d446 |
| `link_cluster` detailed route | clean | 0 violations after 14 iterations (170 on link_cluster_route_4, 2 on link_cluster_eco_1) | link_cluster_route_5, b00e6ca |
| `link_cluster` LVS | clean | clean: 0 shorts, 0 of 64,065 nets open, 0 of 8,522 ports without their label (traced from the GDS; the kit has no LVS deck) | link_cluster_signoff_5 on link_cluster_route_5, b07d446 |
| `link_cluster` static drop | 2.0% | own check 1.26% VDD, 1.01% VSS at the partition pins (sign-off's check: `tool:` row, 39.0%) | link_cluster_route_5, link_cluster_signoff_5, b07d446 |
| `link_cluster` power, workload at TT | (no limit) | 1,090.8 mW, each partition at its own run's 131.4 mW | link_cluster_signoff_5, b07d446 |
| Flat timing of both levels, extracted, every mode and corner | not negative | func: setup -16.7 ps SS, hold -11.9 ps FF (`u_port6` line inputs); shift: hold -80.9 ps SS, -36.2 ps TT, -13.9 ps FF | link_cluster_flat_2 on link_cluster_route_5 and link_port_route_4, b07d446 |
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
- the partition from RTL to GDS, rebuilt by `make rebuild-link_port`:
  clock tree with every port register inside the 5% window, global route
  without overflow, detailed route without violation, an ECO stage on the
  routed database (supply straps over the register files, timing repair,
  Vt swap for slew, a check that fails on any net left without a wire),
  and **SIGNOFF PASS** in its full sign-off run (link_port_signoff_5 on
  link_port_route_4): setup +2.9 ps, hold +7.3 ps, static drop 0.585%
  against 1%, LVS clean, DRC clean on the windows it checks (the ECO's
  router left 320 violations of its own rules, listed under Open);
- the top rebuilt on the partition's final views (link_cluster_grt_8,
  then link_cluster_route_4): hold cells stand in the fences of the banks
  they feed, and the global route has no overflow; bank balance,
  a `ring_clk` delay chain for shift and the re-hanging of late leaves
  took the skew across a partition boundary from 132 to 56 ps after the
  tree (70.9 ps on the extracted final layout of link_cluster_route_4);
- the top's ECO stage (`make eco-link_cluster`, part of the release):
  hold repair under the shift constraints, the reset stage's early
  launch, and slew, setup and hold repair under the flow's, each closed
  by an incremental global route, ahead of the only detailed route;
- the top with the current flow to its final layout
  (link_cluster_route_5, rebuilt by `make rebuild-link_cluster` on
  link_port_route_4's final views): the partition columns' chain ends
  run down the spine on buffers of their own, and the global route has
  no overflow (903 in the trial link_cluster_grt_9); the `ring_clk`
  delay chain is sized against the bridge's `link_clk` registers at
  both corners; the ECO's shift session closes the endpoints that its
  resizer leaves with delay cells (78, 2, 2 and 1 in four rounds); the
  detailed route ended with no violation after 14 iterations (170 on
  link_cluster_route_4); the final stage renames the 48 nets that
  shared a name with their driving buffer, which had left them without
  parasitics in the SPEF; the partition's GDS is merged;
- its sign-off by groups (link_cluster_signoff_5): size, structure,
  equiv, crossings, placement, parasitics, corners, grid, macros,
  clocks, sdc, constrained, exceptions, gatesim (24 of 24), routing,
  power (1,090.8 mW) and LVS (0 shorts, 0 of 64,065 nets open)
  pass, with the other parts listed below;
- flat timing of both levels' extracted layouts in both modes and all
  three corners (link_cluster_flat_2, `runs/link_cluster_flat_2.txt`):
  func setup -16.7 ps at SS and hold -11.9 ps at FF, shift hold
  -80.9 ps at SS; the partition's port budgets with the flat slack on
  each side of the boundary are in its section 3;
- the bus plan (`doc/bus_plan.rst`) generated from the final layout of
  link_cluster_route_5: 10,296 partition pins traced, none untraced, bit
  order holds;
- the top's gate-level simulation: the bench arms the design's assertions
  once every partition is held in reset, and `signoff --only gatesim` on
  link_cluster_route_5 passed 24 of 24 (link_cluster_signoff_5, a part
  of its own);
- own checks: four-state reset simulation, register-stage count of every
  switch-link bit, SLVT share, floorplan and scan targets, scan shift
  simulation, bus plan (`doc/bus_plan.rst`), flat timing, the top
  grid's static drop (`make check-top-drop`, 1.26% and 1.01% on
  link_cluster_route_5) and signal nets without a wire (`make
  check-wires`, passing on link_port_route_4's and link_cluster_route_5's
  final databases and failing with `WIRES_DAMAGE=1`), each shown failing
  once on a bad input.

Open (`signoff/pending` lists the sign-off items):

- the partition's ECO route (link_port_route_4): after a DRT-1231 stop
  on an untouched SE pin, the stage routes again in the same session,
  and that second route carries the first round's 320 markers into its
  count. The stored routes show none of them against VDD or VSS, read
  with the router's own checker in 18 tiles over the memory channels;
  a check of the whole die was not made. The fix, a new session for the
  second route, is not yet in the flow, since it rebuilds the partition
  and the top behind it. Why DRT-1231 stops on that flop is not known;
- the top's setup (link_cluster_signoff_5): -16.7 ps at SS in func on 50
  endpoints (TNS -196 ps): 33 switch inputs into the south flops, each
  path behind the hold cells of the flow's hold repair, and 17 line
  inputs of the west partitions `u_port2` and `u_port3`, whose registers
  come 47.6 and 54.2 ps before the top's mean at SS;
- the top's shift hold: -80.9 ps at SS, -36.2 ps at TT and -13.9 ps at
  FF into the `ring_clk` registers (136 endpoints at SS: 98 from the ring
  inputs, 36 from the bridge's own `link_clk` registers, one each from
  `ring_rst_n` and `scan_in[11]`). The ring inputs count from the
  `link_clk` registers' mean, which the extracted
  tree puts 118.6 ps earlier at SS than the global-route estimate on
  which the ECO repaired shift hold, while the ring registers behind
  their 26 delay buffers did not move. Func hold is met at every corner
  in sign-off, but flat timing reads -11.9 ps at FF on the line inputs
  of `u_port6`, whose registers come 36.5 ps after the top's mean there;
- the top's electrical checks: slew over 320 ps on 325 pins at SS (33 at
  TT, 10 at FF), worst 445 ps at a placement buffer that an INVx2 feeds
  over a long spine net (30 pins on link_cluster_eco_1); the ECO's slew
  repair judged its nets on the global route's parasitics; and 4,143
  ports that meet logic without a buffer, since `DONT_BUFFER_PORTS` is
  set;
- DRC of link_cluster_route_5: the command clips 756 windows and had
  checked 204 of them 80 minutes in (4 cores), so its run could not end
  before this state landed; the last finished DRC run, on link_cluster_route_3, broke
  13 rules where that route ended with violations;
- the top's clock plan: mean insertion 781.3 ps at SS on the extracted
  layout (target about 300 ps), since each partition pin is reached
  about 410 to 466 ps from the clock port and the partition adds
  333 ps; the largest skew across a partition boundary is 67.0 ps against
  30 ps (own report, the early reset stage left out);
- the top's static drop in sign-off: `tool:` the check gives each
  partition's current to one node at its centre on M1 and reads 39.0%
  (VDD) and 35.0% (VSS) on link_cluster_route_5, as on the two layouts
  before it. The project's `make check-top-drop` stands in and passes on
  that layout (1.26% VDD, 1.01% VSS against 2%, with the partition's
  own 0.63% to add);
- the shift session's resizer spent 5,164 of its 6,245 hold buffers on
  one endpoint without gain before the delay-cell rounds closed it;
  those buffers stay in link_cluster_route_5;
- the final stage's check that no net still shares an instance's name
  was not seen failing on a bad input;
- eight drawn mutants survive in the mutants check, which passes its bars
  (CI of commit 3d319bd); run record bench_mutants_1 discusses the
  survivors of its own run;
- CI takes 30 to 55 minutes from a clean clone (51 for commit 7288d53
  beside the top's detailed route, 38 for db543fb beside its DRC), over
  the 20-minute aim.

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs in 30 to 47
minutes on 4 threads (40 minutes for commit ed756e9 from a clean clone,
beside the top's ECO; 9 of 9 steps passed):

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
| `make rebuild-link_port`, `make rebuild-link_cluster-place`, `make rebuild-link_cluster-grt`, `make rebuild-link_cluster` | the release rebuild of each level on 8 threads, the top in steps to placement, global route or GDS; a stage runs again only when its inputs' content changed |
| `make eco-link_cluster`, `make rebuild-link_cluster` | the top's ECO on its routed database, alone or inside the release (`TOP_ECO=0` leaves it out): hold repair under the shift constraints, early launch of the last reset stage with slew, setup and hold repair under the flow's, then the spine's M6 straps pulled back from the mirrored partitions and a full detailed route (about 2.5 hours on 8 threads, 38 GB) |
| `make check-top-drop` | the project's static drop of the top grid (`TOP_DROP_ODB=FILE.odb` for another layout), standing in for sign-off's top drop check |
| `make signoff` | both levels from the RTL to GDS, both sign-off runs and every own check (not yet run end to end: the partition part ran in full for link_port_signoff_3) |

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
