"""Writes the ECO plan: the fan-in cones that differ between the frozen and the patched synthesis of a block.

Every input pin of a register, latch, clock gate or macro, and every output port, is an endpoint. Its cone is
simulated back to register outputs and ports, which are named alike in both netlists (gate and net names are not),
on random patterns shared by both. An endpoint whose values differ, that reads a new register, or that only the
patched netlist has, takes its whole cone from the patched netlist. Synthesis restructures the whole block for any
change, so comparing structure would take thousands of unchanged endpoints. An endpoint is left out only on equal
values, so the equivalence checks of the result have the last word.
"""

import argparse
import gzip
import hashlib
import re
import sys
from collections import defaultdict

import numpy


# LIBERTY
# Pin directions and the sequential cells, read from the cell and macro libraries.

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [match for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text)]
        for number, match in enumerate(starts):
            name = match.group(1)
            end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
            body = text[match.end():end]
            outputs = set()
            inputs = set()
            functions = {}
            pins = list(re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body))
            for position, pin in enumerate(pins):
                tail = body[pin.end():pins[position + 1].start() if position + 1 < len(pins) else len(body)]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", tail)
                if direction is None:
                    continue
                (outputs if direction.group(1) == "output" else inputs).add(pin.group(2))
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", tail)
                if function and direction.group(1) == "output":
                    functions[pin.group(2)] = function.group(1)
            sequential = bool(re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body)) or \
                "clock_gating_integrated_cell" in body or not body.count("function")
            cells[name] = {"outputs": outputs, "inputs": inputs, "sequential": sequential, "functions": functions}
    return cells


# NETLIST
# A flat netlist as synthesis writes it: ports, wires and cell instances with named pin connections.

def unescape(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def split_bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        parts = []
        for item in re.split(r",(?![^\[]*\])", expression[1:-1]):
            if item.strip():
                parts.append(unescape(item))
        return parts
    return [unescape(expression)] if expression else []


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = unescape(name)
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w\[\]\.$]*)\s*\((.*?)\);", re.M | re.S)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
            pins[pin] = split_bits(expression)
        instances[unescape(name)] = {"master": master, "pins": pins}
    return ports, instances


def register_key(name):
    return name.split("$")[0]


# A cell's logic without its drive strength and Vt: INVxp33_ASAP7_75t_R and INVx2_ASAP7_75t_L are both INV.
def logic_of(master):
    return re.sub(r"(x\d+|xp\d+)[a-z]*$", "", master.split("_")[0])


def is_buffer(master):
    return logic_of(master) in ("BUF", "HB1", "HB2", "HB3", "HB4")


# SIGNATURES
# Every leaf gets the same random patterns in both netlists, seeded by its name. Each cell's Liberty function is
# evaluated on them bitwise. Equal cones give equal signatures; the patterns are many enough that a change which
# shows under one address in a thousand still shows many times.

PATTERN_WORDS = 512


def leaf_pattern(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    return numpy.random.default_rng(seed).integers(0, 2**64, PATTERN_WORDS, dtype=numpy.uint64, endpoint=False)


compiled_functions = {}


def evaluate(functions, master, pin, inputs):
    key = (master, pin)
    if key not in compiled_functions:
        if pin not in functions:
            raise SystemExit(f"{master} pin {pin} has no function in the libraries")
        text = functions[pin].strip()
        if text in ("0", "1"):
            constant = numpy.full(PATTERN_WORDS, 0 if text == "0" else 2**64 - 1, dtype=numpy.uint64)
            compiled_functions[key] = lambda values, constant=constant: constant
        else:
            expression = re.sub(r"[A-Za-z_]\w*", lambda match: f"values['{match.group(0)}']", text)
            expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
            compiled_functions[key] = eval("lambda values: " + expression)
    return compiled_functions[key](inputs)


class Design:
    def __init__(self, path, cells):
        self.ports, self.instances = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.endpoints = {}
        for name, instance in self.instances.items():
            master = instance["master"]
            if master not in cells:
                raise SystemExit(f"{path}: {name} is a {master}, which no library describes")
            cell = cells[master]
            for pin, bits in instance["pins"].items():
                width = len(bits)
                for position, net in enumerate(bits):
                    pin_bit = pin if width == 1 and pin in (cell["outputs"] | cell["inputs"]) else \
                        f"{pin}[{width - 1 - position}]"
                    if pin in cell["outputs"]:
                        if net in self.driver:
                            raise SystemExit(f"{path}: net {net} has two drivers")
                        self.driver[net] = (name, pin_bit)
                    elif cell["sequential"] and pin.lower() not in ("clk", "clock"):
                        self.endpoints[(register_key(name), pin_bit)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                self.endpoints[("port", port)] = port
        self.values = {}

    def is_sequential(self, instance_name):
        return self.cells[self.instances[instance_name]["master"]]["sequential"]

    def input_pins(self, instance_name):
        instance = self.instances[instance_name]
        cell = self.cells[instance["master"]]
        return [(pin, bits[0]) for pin, bits in sorted(instance["pins"].items()) if pin in cell["inputs"]]

    # Value of net under the shared random patterns, evaluated back to register outputs and input ports.
    def signature(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current not in self.driver:
                kind = "port" if self.ports.get(current) == "input" else "undriven"
                self.values[current] = leaf_pattern(f"{kind}:{current}")
                stack.pop()
                continue
            instance_name, pin = self.driver[current]
            if self.is_sequential(instance_name):
                self.values[current] = leaf_pattern(f"reg:{register_key(instance_name)}:{pin}")
                stack.pop()
                continue
            pending = [input_net for _, input_net in self.input_pins(instance_name) if input_net not in self.values]
            if pending:
                stack.extend(pending)
                continue
            master = self.instances[instance_name]["master"]
            inputs = {input_pin: self.values[input_net] for input_pin, input_net in self.input_pins(instance_name)}
            self.values[current] = evaluate(self.cells[master]["functions"], master, pin, inputs)
            stack.pop()
        return self.values[net]

    # Nets that the given nets reach through combinational cells.
    def fanout_nets(self, nets):
        loads = defaultdict(list)
        for name, instance in self.instances.items():
            if self.is_sequential(name):
                continue
            outputs = [bits[0] for pin, bits in instance["pins"].items()
                       if pin in self.cells[instance["master"]]["outputs"]]
            for _, input_net in self.input_pins(name):
                loads[input_net].extend(outputs)
        reached = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in reached:
                continue
            reached.add(net)
            stack.extend(loads[net])
        return reached

    # Combinational cells that drive the given nets, back to register outputs and ports.
    def cone(self, nets):
        cells = set()
        leaves = set()
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net not in self.driver or self.is_sequential(self.driver[net][0]):
                leaves.add(net)
                continue
            instance_name = self.driver[net][0]
            cells.add(instance_name)
            for _, input_net in self.input_pins(instance_name):
                stack.append(input_net)
        return cells, leaves


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="netlist of the frozen synthesis")
    parser.add_argument("--patched", required=True, help="netlist of the patched synthesis")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--plan", required=True, help="Tcl plan for the ECO stage")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    frozen = Design(args.frozen, cells)
    patched = Design(args.patched, cells)

    # ENDPOINTS
    frozen_registers = {register_key(name) for name in frozen.instances if frozen.is_sequential(name)}
    patched_registers = {register_key(name): name for name in patched.instances if patched.is_sequential(name)}
    gone = sorted(frozen_registers - set(patched_registers))
    if gone:
        raise SystemExit(f"registers removed by the change, which this stage does not do: {gone[:5]}")
    new_registers = sorted(set(patched_registers) - frozen_registers)
    for key in new_registers:
        master = patched.instances[patched_registers[key]]["master"]
        if not master.startswith("DFFHQN"):
            raise SystemExit(f"new register {key} is a {master}; the stage adds plain flops only")

    # An endpoint that reads a new register has changed, however rarely the patterns show it.
    reads_new = patched.fanout_nets([patched.instances[patched_registers[key]]["pins"]["QN"][0]
                                     for key in new_registers])
    changed = []
    for endpoint, net in sorted(patched.endpoints.items()):
        if endpoint[0] != "port" and endpoint[0] in new_registers or net in reads_new:
            changed.append(endpoint)
            continue
        if endpoint not in frozen.endpoints:
            raise SystemExit(f"endpoint {endpoint} is new on a register that was there before")
        if not numpy.array_equal(patched.signature(net), frozen.signature(frozen.endpoints[endpoint])):
            changed.append(endpoint)
    ports_changed = [endpoint[1] for endpoint in changed if endpoint[0] == "port"]
    if ports_changed:
        raise SystemExit(f"the logic of output ports {ports_changed[:5]} changed; the stage rewires registers only")

    cone_cells, leaves = patched.cone([patched.endpoints[endpoint] for endpoint in changed])
    old_cells, _ = frozen.cone([frozen.endpoints[endpoint] for endpoint in changed
                                if endpoint[0] not in new_registers])

    # PLAN
    # Nets of the patched netlist keep their names here; the stage gives them new ones.
    lines = ["# written by flow/eco/cone_diff.py"]
    lines.append("set eco_new_registers {")
    for key in new_registers:
        name = patched_registers[key]
        instance = patched.instances[name]
        lines.append(f"    {{{tcl_word(name)} {instance['master']} {tcl_word(instance['pins']['QN'][0])}}}")
    lines.append("}")
    lines.append("set eco_cells {")
    for name in sorted(cone_cells):
        instance = patched.instances[name]
        pins = " ".join(f"{pin} {tcl_word(bits[0])}" for pin, bits in sorted(instance["pins"].items()))
        lines.append(f"    {{{tcl_word(name)} {instance['master']} {{{pins}}}}}")
    lines.append("}")
    lines.append("set eco_leaves {")
    for net in sorted(leaves):
        if net in patched.driver:
            instance_name, pin = patched.driver[net]
            lines.append(f"    {{{tcl_word(net)} register {tcl_word(register_key(instance_name))} {pin}}}")
        elif patched.ports.get(net) == "input":
            lines.append(f"    {{{tcl_word(net)} port {tcl_word(net)} {{}}}}")
        else:
            raise SystemExit(f"cone leaf {net} has no driver")
    lines.append("}")
    lines.append("set eco_endpoints {")
    for register, pin in changed:
        lines.append(f"    {{{tcl_word(patched_registers[register])} {pin} {tcl_word(patched.endpoints[(register, pin)])}}}")
    lines.append("}")
    with open(args.plan, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # REPORT
    masters = defaultdict(int)
    for name in cone_cells:
        masters[patched.instances[name]["master"]] += 1
    report = [
        f"frozen netlist: {len(frozen.instances)} cells; patched netlist: {len(patched.instances)} cells",
        f"new registers: {len(new_registers)}",
        f"changed endpoints: {len(changed)} "
        f"({len([e for e in changed if e[0] not in new_registers])} on registers that were there before)",
        f"cone cells taken from the patched netlist: {len(cone_cells)}",
        f"cone cells of the frozen netlist behind the changed endpoints: {len(old_cells)}",
        f"cone leaves: {len(leaves)}",
        "changed endpoints:",
    ]
    report += [f"  {register} {pin}" for register, pin in changed]
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report[:6]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
