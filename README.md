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

![link_cluster placed](runs/link_cluster_place.png)

The design is **not signed off**. This state is the trial netlist: the
specification, protocol models, RTL and testbench are complete, and both
levels are placed at the link clock. Clock trees, routing, GDS and the full
sign-off run are the next milestone.

## Targets and results

The following table gives the specification's targets against what has been
measured so far. Timing figures are placed estimates (no clock tree, no
extracted wires, memories from their typical-only views) and are not
sign-off figures.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Payload slots per 1000 cycles, slowest port and direction | at least 937 | 937.5 | bench `+test=workload`, a1d04bb |
| One lane alone | full rate | 937.5 | bench `+test=one_lane`, a1d04bb |
| Line paced at 200G over a 510-cycle round trip | no window stall | 732.4, no stall | bench `+test=paced`, a1d04bb |
| Switch-side latency, port flop to south-edge flop | at most 3 cycles each way, equal on all ports | 3 + 1 + 3 = 7 on all eight | bench `+test=latency`, a1d04bb |
| Recovery from one corrupted flit | within two round trips (512 cycles) | 443 cycles | bench `+test=crc_error`, a1d04bb |
| `link_port` placed setup WNS at SS, 5% OCV, 30 ps | about -47 ps or better at placement | +0.1 ps (TNS 0) | link_port_place_3, 8307150 |
| `link_cluster` placed setup WNS at SS, own paths | about -47 ps or better at placement | +1.1 ps (TNS 0) | link_cluster_timing_3, 74fe7fd |
| SLVT share | at most 25% of cells | 0.2% partition, 0.4% top | link_port_place_3, link_cluster_place_3 |
| Partition starting utilization | 52% | 52.8% placed | link_port_place_3, 8307150 |
| Partition size | about 25,000 cells (estimate) | 46,773 synthesized | link_port_place_3, 8307150 |
| Partition outline | about 200 x 115 um | 220.1 x 126.6 um core | link_port_place_3, 8307150 |
| Cluster outline | about 580 x 500 um | 632.3 x 563.0 um die, 180 um spine | link_cluster_place_3, 74fe7fd |
| Hold at SS and FF, 8 ps | met | not yet judged (ideal clocks: -6.3 ps) | next milestone |
| Static IR drop | 1.0% partition, 2.0% top | not yet run | next milestone |

The partition is nearly twice the planned cell count. Its 7,450 flops and the
two 256-bit CRC trees, the pool's free map and the flit builder's output
buffer account for most of it. The specification's size estimate is to be
corrected from this count.

## What is closed and what is open

Closed in this state:

- specification, interface document and design review table (R1 to R20);
- two Murphi models of the link protocol, passing `make model` with the
  rules they forced (the receiver's quiet time after a reset, the pool's head
  bypass, no far data while the loopback holds the drain);
- RTL of both levels at full size, lint clean;
- twelve testbench runs passing on the RTL (7.6 s together), covering the
  review's and the models' cases, with 26 of 30 drawn mutants caught (18 of
  20 in control logic);
- own checks: a four-state reset simulation in Icarus, the register-stage
  count of every switch-link bit, and the SLVT share;
- constraints for both levels in `func` and `shift`, with early sign-off
  checks passing on the partition;
- both levels placed on designed floorplans, with setup at SS met at
  placement.

Open (`signoff/pending` holds no rows yet, because no full sign-off run of
the current design has been made):

- coverage joins CI at RTL freeze; the one full run, on the older netlist,
  gave 99.7% of lines and 99.4% of branches;
- six mutants survive that no stimulus within the specification reaches
  (run record bench_mutants_1);
- beyond placement only a first pass of the partition exists, on the
  netlist before the RTL path fixes: scan chains stitched, clock tree built
  (361 ps insertion and 79 ps skew at SS, five port registers outside the
  5% window), global route without overflow, detailed routing stopped after
  two converging iterations (runs link_port_cts_1 and link_port_route_1);
  there is no routed layout or GDS at either level;
- the one full `signoff run` of the partition (link_port_signoff_1) fails:
  every layout, timing and deck check lacks the final layout, and gatesim
  fails on the stale netlist; lock, design, bench, coverage (99.7% lines,
  99.4% branches), mutants and size pass;
- the placed figures come from the RTL before the quiet time (commit
  8307150), which added 18 flops to each receiver;
- the top's placed cell count (38,838) is close to the planned 38,000, and
  the clock tree will add more.

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs, in about 27
minutes on 4 threads:

- `signoff run signoff/link_cluster.toml --only lock,design,bench,mutants`,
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
| `make place-link_port`, `make report-link_port` | partition through detailed placement, slack at SS |
| `make abstract-link_port`, `make place-link_cluster` | partition views, top through placement |
| `make function`, `make early-link_port`, `make early-link_cluster` | sign-off checks |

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
| `tests/cases/` | vectors generated by the reference model |
| `constraints/` | SDC by level and mode |
| `flow/` | OpenROAD-flow-scripts settings and the project's own hook scripts |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records and layout pictures |
