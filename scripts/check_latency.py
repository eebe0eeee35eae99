#!/usr/bin/env python3
# ======================================================================
# check_latency.py    Switch-link register stages in the top netlist
# ======================================================================

import argparse
import glob
import gzip
import json
import os
import re
import subprocess
import sys

# Top stages on each switch path: the south-edge flop and both stations.
# The specification counts from the south-edge flop (edge 0) to the
# partition's port flop (edge 3), so the top alone holds three stages.
EXPECTED_STAGES = 3
CELL_LIMIT      = 5000
PORTS           = 8

INWARD  = ["tx_valid", "tx_lane", "tx_data", "rx_ready", "rx_credit_valid", "rx_credit_lane"]
OUTWARD = ["tx_ready", "tx_credit_valid", "tx_credit_lane", "rx_valid", "rx_lane", "rx_data"]


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------

def open_text(path):
    with open(path, "rb") as handle:
        magic = handle.read(2)
    if magic == b"\x1f\x8b":
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(paths):
    directions = {}
    sequential = {}
    cell = None
    pin = None
    for path in paths:
        with open_text(path) as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    directions[cell] = {}
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if match and pin is not None:
                    directions[cell][pin] = match.group(1)
                    continue
                match = re.match(r'\s*(ff|latch)\s*\(', line)
                if match:
                    sequential[cell] = {"kind": match.group(1), "data": set()}
                    continue
                match = re.match(r'\s*(next_state|data_in)\s*:\s*"([^"]*)"', line)
                if match and cell in sequential:
                    sequential[cell]["data"] |= set(re.findall(r"[A-Za-z_]\w*", match.group(2)))
    return directions, sequential


# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

def read_netlist(netlist, partition_rtl, work):
    json_path = os.path.join(work, "netlist.json")
    script = (f"read_verilog -lib {partition_rtl}; read_verilog {netlist}; "
              f"write_json {json_path}")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError("yosys could not read the netlist: " + result.stderr.strip()[-400:])
    with open(json_path) as handle:
        design = json.load(handle)
    if "link_cluster" not in design["modules"]:
        raise CheckError("no module link_cluster in the netlist")
    return design


class Graph:

    def __init__(self, design, directions, sequential):
        top = design["modules"]["link_cluster"]
        partition_ports = design["modules"].get("link_port", {}).get("ports")
        if not partition_ports:
            raise CheckError("no ports of link_port known")
        self.sequential = sequential
        self.ports = top["ports"]
        self.cells = top["cells"]
        self.driver = {}
        self.partitions = {}

        for name, port in self.ports.items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.driver[bit] = ("port", f"{name}[{index}]")

        unknown = set()
        for name, cell in self.cells.items():
            kind = cell["type"]
            if kind == "link_port":
                self.partitions[name] = cell
                pin_directions = {pin: partition_ports[pin]["direction"] for pin in partition_ports}
            elif kind in directions:
                pin_directions = directions[kind]
            else:
                unknown.add(kind)
                continue
            cell["pin_directions"] = pin_directions
            for pin, bits in cell["connections"].items():
                if pin not in pin_directions:
                    raise CheckError(f"pin {pin} of {kind} ({name}) not in its library")
                if pin_directions[pin] != "output":
                    continue
                for index, bit in enumerate(bits):
                    if kind == "link_port":
                        self.driver[bit] = ("partition", f"{name}.{pin}[{index}]")
                    else:
                        self.driver[bit] = ("cell", name)
        if unknown:
            raise CheckError("cells with no Liberty entry: " + ", ".join(sorted(unknown)))

        self.memo = {}
        self.active = set()

    # Every source behind a bit, with the register stages on the way
    def sources(self, bit, depth=0):
        if isinstance(bit, str):
            return {("constant " + bit, 0)}
        if bit in self.memo:
            return self.memo[bit]
        if bit in self.active or depth > CELL_LIMIT:
            return {("loop or deep path", 0)}
        driver = self.driver.get(bit)
        if driver is None:
            return {("undriven", 0)}
        if driver[0] != "cell":
            return {(driver[1], 0)}

        self.active.add(bit)
        cell = self.cells[driver[1]]
        kind = cell["type"]
        found = set()
        if kind in self.sequential:
            pins = self.sequential[kind]["data"]
            step = 1
        else:
            pins = [pin for pin, way in cell["pin_directions"].items() if way == "input"]
            step = 0
        for pin in pins:
            for input_bit in cell["connections"].get(pin, []):
                for source, stages in self.sources(input_bit, depth + 1):
                    found.add((source, stages + step))
        self.active.discard(bit)
        self.memo[bit] = found
        return found


# ----------------------------------------------------------------------
# Stages per switch port
# ----------------------------------------------------------------------

def stages_of(graph, sink_bit, wanted):
    return sorted({stages for source, stages in graph.sources(sink_bit) if source == wanted})


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--partition", default="rtl/link_port.v")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--work", default="build/checks/latency")
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    if not os.path.isfile(arguments.netlist):
        raise CheckError(f"netlist {arguments.netlist} not found")
    liberty = sorted(path for pattern in arguments.liberty for path in glob.glob(pattern))
    if not liberty:
        raise CheckError("no Liberty files found")

    directions, sequential = read_liberty(liberty)
    design = read_netlist(arguments.netlist, arguments.partition, arguments.work)
    graph = Graph(design, directions, sequential)

    failures = []
    counts = {"in": set(), "out": set()}
    for port in range(PORTS):
        instance = f"u_port{port}"
        partition = graph.partitions.get(instance)
        if partition is None:
            raise CheckError(f"no partition {instance} in the netlist")
        for direction, names in (("in", INWARD), ("out", OUTWARD)):
            bit_count = 0
            port_counts = set()
            for name in names:
                top_name = f"sw{port}_{name}"
                pin_name = f"sw_{name}"
                if top_name not in graph.ports or pin_name not in partition["connections"]:
                    raise CheckError(f"{top_name} or {instance}.{pin_name} missing")
                top_bits = graph.ports[top_name]["bits"]
                pin_bits = partition["connections"][pin_name]
                if len(top_bits) != len(pin_bits):
                    raise CheckError(f"{top_name} and {instance}.{pin_name} differ in width")
                for index in range(len(top_bits)):
                    if direction == "in":
                        found = stages_of(graph, pin_bits[index], f"{top_name}[{index}]")
                    else:
                        found = stages_of(graph, top_bits[index], f"{instance}.{pin_name}[{index}]")
                    bit_count += 1
                    if len(found) != 1:
                        failures.append(f"{top_name}[{index}] {direction}: stages {found or 'no path'}")
                        continue
                    port_counts.add(found[0])
                    if found[0] != EXPECTED_STAGES:
                        failures.append(f"{top_name}[{index}] {direction}: {found[0]} stages")
            counts[direction] |= port_counts
            shown = ", ".join(str(count) for count in sorted(port_counts)) or "none"
            print(f"port {port}  {direction:<3}  {bit_count:4d} bits  stages {shown}")

    for line in failures[:20]:
        print("mismatch  " + line)
    if len(failures) > 20:
        print(f"mismatch  ... {len(failures) - 20} more")

    summary = (f"top stages in {sorted(counts['in'])}, out {sorted(counts['out'])} "
               f"on {PORTS} ports, expected {EXPECTED_STAGES} each way")
    if failures:
        print(f"FAIL  check-latency  {len(failures)} bits off, {summary}")
        return 1
    print(f"PASS  check-latency  {summary}")
    return 0


if __name__ == "__main__":
    sys.setrecursionlimit(4 * CELL_LIMIT + 1000)
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL  check-latency  {error}")
        sys.exit(1)
    except Exception as error:
        print(f"FAIL  check-latency  {type(error).__name__}: {error}")
        sys.exit(1)
