"""Finds the nets of the routed 1.2 partition that the STATUS.lock_lost change can tap, by their logic function.

Each net's function is evaluated from the cells' Liberty functions over a few register outputs and the reset port,
bit-parallel over every combination of them. Roles with a fixed function list every net that has it. The read term
lists every input pin in the cone of the cfg_rdata[7] read-data register where ORing a new term X into the pin's net
gives exactly D | X whenever X implies a STATUS read, and D otherwise, shown by simulation of the whole cone on
patterns biased toward STATUS reads (the sign-off equivalence proves the final netlist). Fails if a role has no net.
"""

import argparse
import gzip
import random
import re
import sys

OUTPUT_PINS = ("Y", "QN", "Q", "CON", "SN", "H", "L")
PATTERN_BITS = 1 << 16


def liberty_functions(paths):
    """Output pin functions by cell, as Python expressions over input pin names."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1)
                    if re.search(r"\bI?Q+N*\b|IQ", text):
                        continue
                    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = expression
    return functions


class Bits:
    """A truth table column: bit k is the value under pattern k."""
    full = 0

    def __init__(self, value):
        self.value = value

    def __invert__(self):
        return Bits(Bits.full ^ self.value)

    def __and__(self, other):
        return Bits(self.value & other.value)

    def __or__(self, other):
        return Bits(self.value | other.value)

    def __xor__(self, other):
        return Bits(self.value ^ other.value)


def read_netlist(path):
    text = open(path).read()
    instances = {}
    drivers = {}
    loads = {}
    for master, name, connections in re.findall(r"^\s*(\w+)\s+(\\\S+|\w\S*)\s*\((.*?)\);", text, re.S | re.M):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", connections)}
        name = name.lstrip("\\")
        instances[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return instances, drivers, loads


class Evaluator:
    def __init__(self, instances, drivers, functions, variables):
        self.instances = instances
        self.drivers = drivers
        self.functions = functions
        self.values = dict(variables)
        self.cache = {}

    def net(self, name, overrides=None):
        if overrides and name in overrides:
            return overrides[name]
        if name in self.values:
            return self.values[name]
        key = name
        if not overrides and key in self.cache:
            return self.cache[key]
        if name in ("1'b0", "1'h0"):
            return Bits(0)
        if name in ("1'b1", "1'h1"):
            return Bits(Bits.full)
        if name not in self.drivers:
            raise KeyError(name)
        instance, pin = self.drivers[name]
        master, pins = self.instances[instance]
        expression = self.functions.get(master, {}).get(pin)
        if expression is None:
            raise KeyError(name)
        scope = {input_pin: self.net(net, overrides) for input_pin, net in pins.items()
                 if input_pin not in OUTPUT_PINS and re.search(rf"\b{input_pin}\b", expression)}
        value = eval(expression, {}, scope)
        if isinstance(value, int):
            value = Bits(Bits.full if value else 0)
        if not overrides:
            self.cache[key] = value
        return value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="candidate nets, one 'role net [pin]' a line")
    args = parser.parse_args()

    functions = liberty_functions(args.liberty)
    instances, drivers, loads = read_netlist(args.netlist)

    # REGISTER OUTPUTS
    # Every register is a scan flop with QN alone, so each variable is a complement.
    registers = {
        "address": [f"in_cfg_addr[{bit}]$_DFF_P_" for bit in range(10)],
        "valid": ["in_cfg_valid$_SDFF_PP0_"],
        "write": ["in_cfg_write$_DFF_P_"],
        "pending": ["u_regs.tap_pending$_SDFFE_PP0P_"],
        "ack": ["u_tap_control.tap_ack$_SDFF_PP0_"],
        "locked": ["u_pilot_track.locked_state$_SDFFE_PP0P_"],
    }
    complements = {}
    for group, names in registers.items():
        for name in names:
            if name not in instances:
                sys.exit(f"taps: no register {name} in {args.netlist}")
            complements[name] = instances[name][1]["QN"]
    names = [name for group in registers.values() for name in group]
    count = len(names) + 1
    Bits.full = (1 << (1 << count)) - 1

    def column(index):
        value = 0
        for pattern in range(1 << count):
            if pattern >> index & 1:
                value |= 1 << pattern
        return Bits(value)

    variables = {complements[name]: column(index) for index, name in enumerate(names)}
    variables["rst_n"] = column(len(names))
    value = {name: ~variables[complements[name]] for name in names}
    value["rst_n"] = variables["rst_n"]
    address = [value[f"in_cfg_addr[{bit}]$_DFF_P_"] for bit in range(10)]
    status_address = address[3]
    for bit in range(10):
        if bit != 3:
            status_address = status_address & ~address[bit]
    valid = value["in_cfg_valid$_SDFF_PP0_"]
    write = value["in_cfg_write$_DFF_P_"]
    finish = value["u_regs.tap_pending$_SDFFE_PP0P_"] & value["u_tap_control.tap_ack$_SDFF_PP0_"]
    # The STATUS address 0x008 in three parts, so that each can come from a branch of the decode with slack.
    address_low = address[0] | address[1]
    address_mid_n = ~(~address[2] & address[3] & ~address[4] & ~address[5] & ~address[6] & ~address[7])
    address_high = address[8] | address[9]
    if (~address_low & ~address_mid_n & ~address_high).value != status_address.value:
        sys.exit("taps: the address parts do not make 0x008")
    roles = {
        "locked_n": ~value["u_pilot_track.locked_state$_SDFFE_PP0P_"],
        "rst_n": value["rst_n"],
        "cfg_valid": valid,
        "cfg_write_n": ~write,
        "address_low": address_low,
        "address_mid_n": address_mid_n,
        "address_high": address_high,
        "tap_finish": finish,
    }

    evaluator = Evaluator(instances, drivers, functions, variables)
    found = {role: [] for role in roles}
    for net in sorted(drivers):
        try:
            net_value = evaluator.net(net)
        except (KeyError, RecursionError):
            continue
        for role, target in roles.items():
            if net_value.value == target.value:
                found[role].append(net)
    for name in names:
        if name == "u_pilot_track.locked_state$_SDFFE_PP0P_":
            net = complements[name]
            if net not in found["locked_n"]:
                found["locked_n"].append(net)

    # READ TERM
    # The cone of the read-data register's D, with every cone input a random column. Half of the patterns are STATUS
    # reads, out of reset and with no tap access finishing.
    flop = "u_regs.cfg_rdata[7]$_SDFFE_PP0P_"
    if flop not in instances:
        sys.exit(f"taps: no register {flop}")
    data_net = instances[flop][1]["D"]
    cone_inputs = set()
    cone_pins = []
    stack = [data_net]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = drivers.get(net)
        if driver is None or instances[driver[0]][0].startswith(("SDF", "DFF", "fake")) or \
                instances[driver[0]][0] not in functions:
            cone_inputs.add(net)
            continue
        master, pins = instances[driver[0]]
        for pin, input_net in pins.items():
            if pin not in OUTPUT_PINS:
                cone_pins.append((driver[0], pin, input_net))
                stack.append(input_net)
    random.seed(1)
    patterns = 4096
    Bits.full = (1 << patterns) - 1
    columns = {net: Bits(random.getrandbits(patterns)) for net in cone_inputs}
    reads = random.getrandbits(patterns)
    forced = {
        complements["in_cfg_valid$_SDFF_PP0_"]: 0,
        complements["in_cfg_write$_DFF_P_"]: 1,
        complements["in_cfg_addr[3]$_DFF_P_"]: 0,
        "rst_n": 1,
    }
    for bit in range(10):
        if bit != 3:
            forced[complements[f"in_cfg_addr[{bit}]$_DFF_P_"]] = 1
    for net, level in forced.items():
        if net in columns:
            columns[net] = Bits((columns[net].value & ~reads) | (reads if level else 0))
    pending = complements["u_regs.tap_pending$_SDFFE_PP0P_"]
    if pending in columns:
        columns[pending] = Bits(columns[pending].value | reads)
    valid_column = ~columns.get(complements["in_cfg_valid$_SDFF_PP0_"], Bits(0))
    write_column = ~columns.get(complements["in_cfg_write$_DFF_P_"], Bits(Bits.full))
    address_columns = [~columns.get(complements[f"in_cfg_addr[{bit}]$_DFF_P_"], Bits(Bits.full)) for bit in range(10)]
    status_read = columns.get("rst_n", Bits(0)) & valid_column & ~write_column & address_columns[3]
    for bit in range(10):
        if bit != 3:
            status_read = status_read & ~address_columns[bit]
    finish_column = ~columns.get(pending, Bits(Bits.full)) & \
        ~columns.get(complements["u_tap_control.tap_ack$_SDFF_PP0_"], Bits(Bits.full))
    status_read = status_read & ~finish_column
    if bin(status_read.value).count("1") < patterns // 4:
        sys.exit("taps: too few STATUS reads among the patterns")
    term = Bits(random.getrandbits(patterns) & status_read.value)

    def evaluate(net, tap, memo):
        if net in columns:
            return columns[net]
        if net in memo:
            return memo[net]
        driver_instance, driver_pin = drivers[net]
        master, pins = instances[driver_instance]
        expression = functions[master][driver_pin]
        scope = {}
        for input_pin, input_net in pins.items():
            if input_pin in OUTPUT_PINS or not re.search(rf"\b{input_pin}\b", expression):
                continue
            scope[input_pin] = evaluate(input_net, tap, memo)
            if (driver_instance, input_pin) == tap:
                scope[input_pin] = scope[input_pin] | term
        value = eval(expression, {}, scope)
        memo[net] = Bits(Bits.full if value else 0) if isinstance(value, int) else value
        return memo[net]

    before = evaluate(data_net, None, {})
    expected = (before | term).value
    candidates = []
    for instance, pin, net in cone_pins:
        if evaluate(data_net, (instance, pin), {}).value == expected:
            candidates.append((instance, pin, net))
    if not candidates:
        sys.exit("taps: no input of the read-data cone takes the read term")

    with open(args.out, "w") as handle:
        handle.write("# written by flow/metal/taps.py: role net [load instance/pin]\n")
        for role, nets in found.items():
            if not nets:
                sys.exit(f"taps: no net has the function of {role}")
            for net in nets:
                handle.write(f"{role} {net}\n")
        for instance, pin, net in candidates:
            handle.write(f"read_term {net} {instance}/{pin}\n")
    print(f"taps: {', '.join(f'{role} {len(nets)}' for role, nets in found.items())}, "
          f"read_term {len(candidates)} of {len(cone_pins)} cone pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
