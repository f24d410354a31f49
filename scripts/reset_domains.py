#!/usr/bin/env python3
import argparse
import json
import re
import sys

# Flops and latches: clock (or enable) pins and asynchronous control pins
SEQUENTIAL = {
    "$dff": (["CLK"], []),
    "$dffe": (["CLK"], []),
    "$sdff": (["CLK"], []),
    "$sdffe": (["CLK"], []),
    "$sdffce": (["CLK"], []),
    "$adff": (["CLK"], ["ARST"]),
    "$adffe": (["CLK"], ["ARST"]),
    "$aldff": (["CLK"], ["ALOAD", "AD"]),
    "$aldffe": (["CLK"], ["ALOAD", "AD"]),
    "$dffsr": (["CLK"], ["SET", "CLR"]),
    "$dffsre": (["CLK"], ["SET", "CLR"]),
    "$dlatch": (["EN"], []),
    "$adlatch": (["EN"], ["ARST"]),
    "$dlatchsr": (["EN"], ["SET", "CLR"]),
}

# Cells a clock may pass through, with the inputs that carry it
CLOCK_PATH = {
    "$buf": ["A"],
    "$pos": ["A"],
    "$not": ["A"],
    "$mux": ["A", "B"],
}

# One-bit cells as Yosys names them, which the library cells' models use too:
# clock (or enable) pins and asynchronous control pins by the kind's name
GATE_SEQUENTIAL = [
    (re.compile(r"\$_DFFE?_[NP]+_$"), ["C"], []),
    (re.compile(r"\$_DFFE?_[NP][NP][01][NP]?_$"), ["C"], ["R"]),
    (re.compile(r"\$_DFFSRE?_[NP]+_$"), ["C"], ["S", "R"]),
    (re.compile(r"\$_SDFF(C?E)?_[NP01]+_$"), ["C"], []),
    (re.compile(r"\$_ALDFFE?_[NP]+_$"), ["C"], ["L", "AD"]),
    (re.compile(r"\$_DLATCH_[NP]_$"), ["E"], []),
    (re.compile(r"\$_DLATCH_[NP][NP][01]_$"), ["E"], ["R"]),
    (re.compile(r"\$_DLATCHSR_[NP]+_$"), ["E"], ["S", "R"]),
]
GATE_COMBINATIONAL = re.compile(
    r"\$_(BUF|NOT|AND|NAND|OR|NOR|XOR|XNOR|ANDNOT|ORNOT|MUX|NMUX|MUX4|MUX8|MUX16|AOI3|OAI3|AOI4|OAI4)_$")
GATE_CLOCK_PATH = {"$_BUF_": ["A"], "$_NOT_": ["A"], "$_MUX_": ["A", "B"]}

# A flop of a synthesized netlist is named after its register bit, with the
# kind of one-bit cell that it was mapped from (q[3]$_DFF_PP0_).
REGISTER_TAG = re.compile(r"\$_[A-Z0-9]+(_[A-Z0-9]+)*_$")
BIT_INDEX = re.compile(r"\[\d+\]$")

COMBINATIONAL = {
    "$not", "$pos", "$neg", "$buf", "$and", "$or", "$xor", "$xnor", "$reduce_and", "$reduce_or",
    "$reduce_xor", "$reduce_xnor", "$reduce_bool", "$shl", "$shr", "$sshl", "$sshr", "$shift",
    "$shiftx", "$lt", "$le", "$eq", "$ne", "$eqx", "$nex", "$ge", "$gt", "$add", "$sub", "$mul",
    "$div", "$mod", "$divfloor", "$modfloor", "$pow", "$logic_not", "$logic_and", "$logic_or",
    "$mux", "$pmux", "$bmux", "$demux", "$bwmux", "$bweqx", "$concat", "$slice", "$lut", "$sop",
}


class TraceError(Exception):
    pass


def gate_sequential(kind):
    for pattern, clocks, controls in GATE_SEQUENTIAL:
        if pattern.match(kind):
            return clocks, controls
    return None


def gate_outputs(kind):
    if gate_sequential(kind):
        return ["Q"]
    if GATE_COMBINATIONAL.match(kind):
        return ["Y"]
    return None


# LIBRARY CELLS
def library_roles(models, kinds):
    """Roles of library cells, read from their models in one-bit cells.

    A cell with a register inside is sequential, with the input pins that
    reach the register's clock and asynchronous controls. Any other is
    combinational, with every input pin.
    """
    roles = {}
    for kind in kinds:
        model = models.get(kind)
        if model is None:
            continue
        inputs = {}
        for name, port in model.get("ports", {}).items():
            if port["direction"] == "input":
                for bit in port["bits"]:
                    if isinstance(bit, int):
                        inputs[bit] = name
        drivers = {}
        registers = []
        for name, cell in model.get("cells", {}).items():
            outputs = gate_outputs(cell["type"])
            if outputs is None:
                raise TraceError(f"model of {kind} holds a cell of type {cell['type']}")
            for pin in outputs:
                for bit in cell["connections"][pin]:
                    drivers[bit] = cell
            if gate_sequential(cell["type"]):
                registers.append(cell)

        def pins(bits):
            found = set()
            stack = [bit for bit in bits if isinstance(bit, int)]
            seen = set()
            while stack:
                bit = stack.pop()
                if bit in seen:
                    continue
                seen.add(bit)
                if bit in inputs:
                    found.add(inputs[bit])
                elif bit in drivers:
                    cell = drivers[bit]
                    for pin, pin_bits in cell["connections"].items():
                        if pin not in gate_outputs(cell["type"]):
                            stack.extend(b for b in pin_bits if isinstance(b, int))
            return sorted(found)

        if registers:
            clocks, controls = [], []
            for cell in registers:
                clock_pins, control_pins = gate_sequential(cell["type"])
                clocks += [b for pin in clock_pins for b in cell["connections"][pin]]
                controls += [b for pin in control_pins for b in cell["connections"][pin]]
            roles[kind] = ("sequential", pins(clocks), pins(controls))
        else:
            roles[kind] = ("combinational", sorted(set(inputs.values())), [])
    return roles


class Netlist:
    def __init__(self, module, clock_gates, roles):
        self.module = module
        self.cells = module.get("cells", {})
        self.clock_gates = clock_gates
        self.roles = roles
        self.drivers = {}
        self.names = {}
        self.memory_clocks = {}
        self.domain_cache = {}

        for name, port in module.get("ports", {}).items():
            for index, bit in enumerate(port["bits"]):
                if isinstance(bit, int):
                    if port["direction"] in ("input", "inout"):
                        self.drivers[bit] = ("port", name, index)

        for name, cell in self.cells.items():
            directions = cell.get("port_directions")
            if directions is None:
                outputs = gate_outputs(cell["type"])
                if outputs is None:
                    raise TraceError(f"cell {name} of type {cell['type']} has no port directions")
                directions = {pin: "output" if pin in outputs else "input" for pin in cell["connections"]}
                cell["port_directions"] = directions
            for pin, bits in cell["connections"].items():
                if directions.get(pin) != "output":
                    continue
                for index, bit in enumerate(bits):
                    if isinstance(bit, int):
                        if bit in self.drivers and self.drivers[bit][0] != "port":
                            raise TraceError(f"net bit {bit} has several drivers")
                        self.drivers[bit] = ("cell", name, pin)
            if cell["type"] in ("$memwr", "$memwr_v2"):
                memory = cell["parameters"].get("MEMID")
                self.memory_clocks.setdefault(memory, []).extend(cell["connections"]["CLK"])

        for name, net in module.get("netnames", {}).items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    known = self.names.get(bit)
                    if known is None or (known[2] and not net.get("hide_name")):
                        self.names[bit] = (name, index, bool(net.get("hide_name")))

    # CELL ROLES
    def sequential(self, kind):
        """Clock and asynchronous control pins of a flop or latch, else None."""
        if kind in SEQUENTIAL:
            return SEQUENTIAL[kind]
        found = gate_sequential(kind)
        if found:
            return found
        role = self.roles.get(kind)
        if role and role[0] == "sequential":
            return role[1], role[2]
        return None

    def combinational(self, kind):
        if kind in COMBINATIONAL or GATE_COMBINATIONAL.match(kind):
            return True
        role = self.roles.get(kind)
        return bool(role) and role[0] == "combinational"

    def clock_path(self, kind):
        """Inputs through which a clock may pass, else None."""
        if kind in CLOCK_PATH:
            return CLOCK_PATH[kind]
        if kind in GATE_CLOCK_PATH:
            return GATE_CLOCK_PATH[kind]
        role = self.roles.get(kind)
        if role and role[0] == "combinational" and len(role[1]) == 1:
            return role[1]
        return None

    def bit_name(self, bit):
        if bit in self.names:
            name, index, _ = self.names[bit]
            return f"{name}[{index}]"
        return f"net {bit}"

    def register_name(self, cell_name):
        """The register that a cell holds: a whole word, or the word of one bit."""
        if REGISTER_TAG.search(cell_name):
            return BIT_INDEX.sub("", REGISTER_TAG.sub("", cell_name))
        cell = self.cells[cell_name]
        pin = "Q" if "Q" in cell["connections"] else None
        if pin is None:
            return cell_name
        visible = [self.names[bit][0] for bit in cell["connections"][pin]
                   if isinstance(bit, int) and bit in self.names and not self.names[bit][2]]
        if visible:
            return visible[0]
        return cell_name

    def width(self, cell_name):
        cell = self.cells[cell_name]
        if cell["type"] in SEQUENTIAL:
            return len(cell["connections"].get("Q", []))
        return 1

    # CLOCK DOMAINS
    def clock_ports(self, bits, clocks, path):
        found = set()
        for bit in bits:
            if not isinstance(bit, int):
                raise TraceError(f"clock tied to constant {bit} ({path})")
            driver = self.drivers.get(bit)
            if driver is None:
                raise TraceError(f"undriven clock net {self.bit_name(bit)} ({path})")
            if driver[0] == "port":
                if driver[1] not in clocks:
                    raise TraceError(f"clock from port {driver[1]}, which is not a listed clock ({path})")
                found.add(driver[1])
                continue
            cell = self.cells[driver[1]]
            kind = cell["type"]
            through = self.clock_path(kind)
            if through is not None:
                inputs = [b for pin in through for b in cell["connections"][pin]]
            elif kind in self.clock_gates:
                inputs = cell["connections"][self.clock_gates[kind]]
            else:
                raise TraceError(f"clock through cell {driver[1]} of type {kind} ({path})")
            found |= self.clock_ports(inputs, clocks, path)
        return found

    def domain(self, cell_name, clocks):
        if cell_name in self.domain_cache:
            return self.domain_cache[cell_name]
        cell = self.cells[cell_name]
        kind = cell["type"]
        pins = self.sequential(kind)
        if pins:
            bits = [b for pin in pins[0] for b in cell["connections"][pin]]
        elif kind in ("$memrd", "$memrd_v2"):
            memory = cell["parameters"].get("MEMID")
            bits = list(self.memory_clocks.get(memory, []))
            if int(cell["parameters"].get("CLK_ENABLE", "0"), 2):
                bits += cell["connections"]["CLK"]
            if not bits:
                raise TraceError(f"memory {memory} has no write clock")
        else:
            raise TraceError(f"no clock for cell {cell_name} of type {kind}")
        found = self.clock_ports(bits, clocks, self.register_name(cell_name))
        if len(found) != 1:
            raise TraceError(f"{self.register_name(cell_name)} is clocked from {sorted(found)}")
        result = found.pop()
        self.domain_cache[cell_name] = result
        return result

    # ASYNCHRONOUS CONTROL SOURCES
    def sources(self, bits):
        """Ports and sequential cells that reach the given bits through combinational logic."""
        found = set()
        seen = set()
        stack = [b for b in bits if isinstance(b, int)]
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            driver = self.drivers.get(bit)
            if driver is None:
                raise TraceError(f"undriven net {self.bit_name(bit)}")
            if driver[0] == "port":
                found.add(("port", driver[1]))
                continue
            cell = self.cells[driver[1]]
            kind = cell["type"]
            if self.sequential(kind) or kind in ("$memrd", "$memrd_v2"):
                found.add(("flop", driver[1]))
                continue
            if not self.combinational(kind):
                raise TraceError(f"asynchronous control through cell {driver[1]} of type {kind}")
            for pin, pin_bits in cell["connections"].items():
                if cell["port_directions"].get(pin) == "input":
                    stack.extend(b for b in pin_bits if isinstance(b, int))
        return found


def parse_pairs(values, option):
    pairs = {}
    for value in values:
        if ":" not in value:
            raise SystemExit(f"reset_domains: {option} takes CLOCK:RESET, not {value}")
        clock, reset = value.split(":", 1)
        pairs[clock] = reset
    return pairs


def read_removed(path):
    """Register bits of the RTL that have no flop, as (name, class, reason)."""
    missing = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise TraceError(f"{path}:{number}: not a line of register, class and reason")
            if fields[1] != "kept":
                missing.append(fields)
    return missing


def plural(number, word):
    return f"{number} {word}{'s' if number != 1 else ''}"


def main():
    parser = argparse.ArgumentParser(
        description='Fail on any flop whose asynchronous set or clear comes from another clock domain.')
    parser.add_argument("netlist", help="flat JSON netlist in the form of yosys write_json")
    parser.add_argument("--top", help="module to check (default: the module marked top, or the one that is no black box)")
    parser.add_argument("--domain", action="append", default=[], metavar="CLOCK:RESET",
                        help="a clock port and the reset port of its domain")
    parser.add_argument("--static", action="append", default=[], metavar="PORT",
                        help="an input that is static in function (test_mode)")
    parser.add_argument("--clock-gate", action="append", default=[], metavar="CELL:PIN",
                        help="a black-box clock gate and its clock input")
    parser.add_argument("--cells", help="models of the library cells in one-bit cells, as JSON")
    parser.add_argument("--removed", help="register bits of the RTL with class 'kept' or the reason they have no flop")
    args = parser.parse_args()

    resets = parse_pairs(args.domain, "--domain")
    if not resets:
        raise SystemExit("reset_domains: no --domain given")
    domain_of_reset = {reset: clock for clock, reset in resets.items()}
    clock_gates = parse_pairs(args.clock_gate, "--clock-gate")

    try:
        with open(args.netlist) as handle:
            design = json.load(handle)
        modules = design["modules"]

        def marked(module, attribute):
            return int(str(module.get("attributes", {}).get(attribute, "0")), 2)

        top = args.top
        if top is None:
            tops = [name for name, module in modules.items() if marked(module, "top")]
            tops = tops or [name for name, module in modules.items() if not marked(module, "blackbox")]
            if len(tops) != 1:
                raise TraceError(f"cannot tell the top module among {sorted(modules)}")
            top = tops[0]
        if top not in modules:
            raise TraceError(f"no module {top} in the netlist")
        module = modules[top]
        for name, cell in module.get("cells", {}).items():
            if cell["type"] in modules and not marked(modules[cell["type"]], "blackbox"):
                raise TraceError(f"instance {name} of {cell['type']} is not flattened")
        for port in list(resets) + list(resets.values()) + args.static:
            if port not in module.get("ports", {}):
                raise TraceError(f"no port {port} on {top}")
        roles = {}
        if args.cells:
            with open(args.cells) as handle:
                models = json.load(handle)["modules"]
            kinds = {cell["type"] for cell in module.get("cells", {}).values()}
            roles = library_roles(models, kinds)
        missing = read_removed(args.removed) if args.removed else []
        netlist = Netlist(module, clock_gates, roles)
    except (OSError, ValueError, KeyError, TraceError) as error:
        print(f"reset_domains: FAIL cannot read {args.netlist}: {error}")
        return 2

    for name, kind, reason in missing:
        print(f"{name}: no flop in the netlist ({kind}, {reason})")

    # Bits of one register are judged together.
    registers = {}
    for name in sorted(netlist.cells):
        cell = netlist.cells[name]
        kind = cell["type"]
        pins = netlist.sequential(kind)
        if not pins or not pins[1]:
            continue
        controls = [b for pin in pins[1] for b in cell["connections"][pin]]
        if kind in ("$aldff", "$aldffe"):
            if not any(isinstance(b, int) for b in cell["connections"]["ALOAD"]):
                continue
        if not any(isinstance(b, int) for b in controls):
            continue
        register = registers.setdefault(netlist.register_name(name), {"bits": 0, "domains": [], "reasons": [], "error": None})
        register["bits"] += netlist.width(name)
        try:
            domain = netlist.domain(name, resets)
            if domain not in register["domains"]:
                register["domains"].append(domain)
            for kind_of_source, source in sorted(netlist.sources(controls)):
                if kind_of_source == "port":
                    if source == resets[domain] or source in args.static:
                        continue
                    if source in domain_of_reset:
                        reason = f"reset port {source} of {domain_of_reset[source]}"
                    else:
                        reason = f"input {source}, neither a reset of {domain} nor static"
                else:
                    source_domain = netlist.domain(source, resets)
                    if source_domain == domain:
                        continue
                    reason = f"flop {netlist.register_name(source)} of {source_domain}"
                if reason not in register["reasons"]:
                    register["reasons"].append(reason)
        except TraceError as error:
            register["error"] = register["error"] or str(error)

    offending = 0
    errors = 0
    for name, register in registers.items():
        label = f"{name} ({plural(register['bits'], 'bit')})"
        if register["error"]:
            errors += 1
            print(f"{label}: cannot trace: {register['error']}")
        elif register["reasons"]:
            offending += 1
            print(f"{label} in {' and '.join(register['domains'])}: "
                  f"asynchronous control from {', '.join(register['reasons'])}")

    checked = len(registers)
    if checked == 0:
        print("reset_domains: FAIL no flop with an asynchronous set or clear was found")
        return 2
    verdict = "PASS" if offending == 0 and errors == 0 and not missing else "FAIL"
    print(f"reset_domains: {verdict} {checked} registers with an asynchronous control, "
          f"{offending} cleared from another domain, {errors} not traced"
          + (f", {plural(len(missing), 'register bit')} without a flop" if missing else ""))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
