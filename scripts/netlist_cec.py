#!/usr/bin/env python3
"""Equivalence of two netlists of one design whose registers, clock gates and macros match by name."""

import argparse
import itertools
import os
import re
import subprocess
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_cones import Netlist, kind, read_lef_directions, read_liberty_functions, register_key  # noqa: E402

# Each netlist becomes one combinational network. Its inputs are the ports and the outputs of registers, clock
# gates and macros; its outputs are the ports, each register's next state and clock source, and the inputs of
# clock gates and macros, all named the same way on both sides. ABC's cec then proves the two networks equal
# output by output, which with registers paired by name proves the designs equal from any common state.


def blif_name(name):
    return re.sub(r"[^A-Za-z0-9_\[\].:$/]", "_", name)


def rows(names, function):
    """ON-set of a cell function, one row of input values for each minterm."""
    found = []
    for values in itertools.product((0, 1), repeat=len(names)):
        if function(*[-value for value in values]) & 1:
            found.append("".join(str(value) for value in values))
    return found


class Network:
    def __init__(self, netlist, directions, functions, held, dropped, tag):
        self.netlist = netlist
        self.tag = tag
        self.lines = []
        self.inputs = {}
        self.outputs = {}
        self.clocks = {}
        self.unmodelled = []
        leaves = {}

        def net_name(net):
            return blif_name(f"{tag}:{net}")

        for port, direction in netlist.ports.items():
            if direction != "input":
                continue
            if port in held:
                self.lines.append(f".names {net_name(port)}" + ("\n1" if held[port] else ""))
            else:
                self.inputs[f"port:{port}"] = net_name(port)

        for name, (master, pins) in sorted(netlist.cells.items()):
            role = kind(master)
            pin_directions = directions.get(master, {})
            outputs = [pin for pin in pins if pin_directions.get(pin) == "OUTPUT"]
            inputs = sorted(pin for pin in pins if pin_directions.get(pin) == "INPUT")
            if role == "register":
                key = register_key(name)
                self.inputs[f"register:{key}"] = net_name(pins["QN"])
                leaves[pins["QN"]] = True
                next_state = net_name(f"next:{key}")
                if "SE" in pins:
                    self.lines.append(f".names {net_name(pins['SE'])} {net_name(pins['SI'])} {net_name(pins['D'])} "
                                      f"{next_state}\n11- 1\n0-1 1")
                else:
                    self.lines.append(f".names {net_name(pins['D'])} {next_state}\n1 1")
                self.outputs[f"next:{key}"] = next_state
                self.clocks[key] = pins.get("CLK")
            elif role in ("gate", "macro"):
                for pin in outputs:
                    self.inputs[f"{role}:{name}:{pin}"] = net_name(pins[pin])
                for pin in inputs:
                    if pin in ("CLK", "clk"):
                        continue
                    self.outputs[f"{role}:{name}:{pin}"] = net_name(pins[pin])
                if role == "gate":
                    self.clocks[name] = pins.get("CLK")
            elif role == "tie":
                for pin in outputs:
                    self.lines.append(f".names {net_name(pins[pin])}" + ("\n1" if "HI" in master else ""))
            elif role == "buffer":
                if not outputs:
                    continue
                self.lines.append(f".names {net_name(pins[inputs[0]])} {net_name(pins[outputs[0]])}\n1 1")
            else:
                if not outputs:
                    continue
                for pin in outputs:
                    if (master, pin) not in functions:
                        self.unmodelled.append(f"{name} ({master})")
                        continue
                    names, function = functions[(master, pin)]
                    arguments = " ".join(net_name(pins[item]) if item in pins else net_name("constant0")
                                         for item in names)
                    body = "\n".join(f"{row} 1" for row in rows(names, function))
                    self.lines.append(f".names {arguments} {net_name(pins[pin])}" + (f"\n{body}" if body else ""))
        self.lines.append(f".names {net_name('constant0')}")

        for port, direction in netlist.ports.items():
            if direction == "output" and port not in dropped:
                self.outputs[f"port:{port}"] = net_name(port)

    def clock_source(self, net):
        """Port or clock gate at the root of a clock net, through buffers and inverters."""
        inverted = False
        for _ in range(200):
            source = self.netlist.driver.get(net)
            if source is None:
                return ("open", net)
            name, pin = source
            if name == "port":
                return ("port", pin, inverted)
            master, pins = self.netlist.cells[name]
            role = kind(master)
            if role == "gate":
                return ("gate", name, inverted)
            if role == "buffer" or master.startswith("INV"):
                inverted ^= master.startswith("INV")
                net = pins["A"]
                continue
            return ("logic", name)
        return ("deep", net)

    def write(self, path, inputs, outputs):
        with open(path, "w") as handle:
            handle.write(f".model {self.tag}\n")
            handle.write(".inputs " + " ".join(blif_name(name) for name in inputs) + "\n")
            handle.write(".outputs " + " ".join(blif_name(name) for name in outputs) + "\n")
            # Named inputs and outputs join the inner nets through buffers.
            for name in inputs:
                if name in self.inputs:
                    handle.write(f".names {blif_name(name)} {self.inputs[name]}\n1 1\n")
            for name in outputs:
                handle.write(f".names {self.outputs[name]} {blif_name(name)}\n1 1\n")
            handle.write("\n".join(self.lines) + "\n.end\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--golden", required=True)
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="input ports held at a value, NAME=0 or NAME=1")
    parser.add_argument("--drop-output", nargs="*", default=[], help="output ports left out, by prefix")
    parser.add_argument("--spare-prefix", default="spare_", help="candidate instances that the golden lacks")
    parser.add_argument("--work", required=True)
    parser.add_argument("--abc", default="yosys-abc")
    parser.add_argument("--seconds", type=int, default=1200)
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    directions = read_lef_directions(arguments.lef)
    functions = read_liberty_functions(arguments.liberty)
    held = {}
    for item in arguments.hold:
        name, value = item.split("=")
        held[name] = int(value)

    networks = []
    for tag, path in (("golden", arguments.golden), ("candidate", arguments.candidate)):
        netlist = Netlist(path, directions)
        dropped = {port for port in netlist.ports if any(port.startswith(p) for p in arguments.drop_output)}
        networks.append(Network(netlist, directions, functions, held, dropped, tag))
    golden, candidate = networks

    problems = []
    for network in networks:
        for item in network.unmodelled:
            problems.append(f"{network.tag}: no Liberty function for {item}")

    # Points on one side only: the candidate's spares are allowed, nothing else.
    for name in sorted(set(golden.outputs) - set(candidate.outputs)):
        problems.append(f"golden point {name} has no partner in the candidate")
    for name in sorted(set(candidate.outputs) - set(golden.outputs)):
        if not name.split(":")[1].startswith(arguments.spare_prefix):
            problems.append(f"candidate point {name} has no partner in the golden")
    for name in sorted(set(golden.inputs) - set(candidate.inputs)):
        problems.append(f"golden input {name} has no partner in the candidate")

    # Clock sources, register by register and gate by gate
    clock_differences = 0
    for key, net in sorted(golden.clocks.items()):
        if key not in candidate.clocks:
            continue
        first = golden.clock_source(net)
        second = candidate.clock_source(candidate.clocks[key])
        if first != second:
            clock_differences += 1
            if clock_differences <= 20:
                problems.append(f"clock of {key}: {first} in the golden, {second} in the candidate")
    if clock_differences > 20:
        problems.append(f"{clock_differences - 20} more clock differences")

    inputs = sorted(set(golden.inputs) | set(candidate.inputs))
    outputs = sorted(set(golden.outputs) & set(candidate.outputs))
    golden_file = os.path.join(arguments.work, "golden.blif")
    candidate_file = os.path.join(arguments.work, "candidate.blif")
    golden.write(golden_file, inputs, outputs)
    candidate.write(candidate_file, inputs, outputs)
    print(f"cec: {len(inputs)} inputs, {len(outputs)} points compared "
          f"({sum(1 for name in outputs if name.startswith('next:'))} registers)")

    command = [arguments.abc, "-c", f"cec -T {arguments.seconds} -C 1000000 {golden_file} {candidate_file}"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=arguments.seconds + 300)
    except subprocess.TimeoutExpired:
        print("cec: ABC did not finish in time")
        return 2
    log = result.stdout + result.stderr
    with open(os.path.join(arguments.work, "abc.log"), "w") as handle:
        handle.write(log)
    verdict = [line for line in log.splitlines()
               if re.search(r"networks are|UNDECIDED|Error|Verification failed|^Output", line, re.I)]
    for line in verdict[:12]:
        print(f"cec: {line.strip()[:300]}")
    for line in problems:
        print(f"cec: {line}")
    if result.returncode != 0 or not verdict:
        print("cec: ABC gave no verdict")
        return 2
    if any(re.search(r"not equivalent|NOT EQUIV", line, re.I) for line in verdict):
        print("NETLISTS DIFFER")
        return 1
    if not any(re.search(r"networks are equivalent", line, re.I) for line in verdict):
        print("NETLISTS UNDECIDED")
        return 2
    if problems:
        print("NETLISTS DIFFER (unmatched points or clocks)")
        return 1
    print("NETLISTS EQUIVALENT")
    return 0


if __name__ == "__main__":
    sys.exit(main())
