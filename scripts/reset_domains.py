#!/usr/bin/env python3
import argparse
import json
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

COMBINATIONAL = {
    "$not", "$pos", "$neg", "$buf", "$and", "$or", "$xor", "$xnor", "$reduce_and", "$reduce_or",
    "$reduce_xor", "$reduce_xnor", "$reduce_bool", "$shl", "$shr", "$sshl", "$sshr", "$shift",
    "$shiftx", "$lt", "$le", "$eq", "$ne", "$eqx", "$nex", "$ge", "$gt", "$add", "$sub", "$mul",
    "$div", "$mod", "$divfloor", "$modfloor", "$pow", "$logic_not", "$logic_and", "$logic_or",
    "$mux", "$pmux", "$bmux", "$demux", "$bwmux", "$bweqx", "$concat", "$slice", "$lut", "$sop",
}


class TraceError(Exception):
    pass


class Netlist:
    def __init__(self, module, clock_gates):
        self.module = module
        self.cells = module.get("cells", {})
        self.clock_gates = clock_gates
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
                raise TraceError(f"cell {name} of type {cell['type']} has no port directions")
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

    def bit_name(self, bit):
        if bit in self.names:
            name, index, _ = self.names[bit]
            return f"{name}[{index}]"
        return f"net {bit}"

    def register_name(self, cell_name):
        cell = self.cells[cell_name]
        pin = "Q" if "Q" in cell["connections"] else None
        if pin is None:
            return cell_name
        visible = [self.names[bit][0] for bit in cell["connections"][pin]
                   if isinstance(bit, int) and bit in self.names and not self.names[bit][2]]
        if visible:
            return visible[0]
        return cell_name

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
            if kind in CLOCK_PATH:
                inputs = [b for pin in CLOCK_PATH[kind] for b in cell["connections"][pin]]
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
        if kind in SEQUENTIAL:
            bits = [b for pin in SEQUENTIAL[kind][0] for b in cell["connections"][pin]]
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
            if kind in SEQUENTIAL or kind in ("$memrd", "$memrd_v2"):
                found.add(("flop", driver[1]))
                continue
            if kind not in COMBINATIONAL:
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


def main():
    parser = argparse.ArgumentParser(
        description='Fail on any flop whose asynchronous set or clear comes from another clock domain.')
    parser.add_argument("netlist", help="JSON netlist from yosys write_json")
    parser.add_argument("--top", help="module to check (default: the module marked top)")
    parser.add_argument("--domain", action="append", default=[], metavar="CLOCK:RESET",
                        help="a clock port and the reset port of its domain")
    parser.add_argument("--static", action="append", default=[], metavar="PORT",
                        help="an input that is static in function (test_mode)")
    parser.add_argument("--clock-gate", action="append", default=[], metavar="CELL:PIN",
                        help="a black-box clock gate and its clock input")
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
        top = args.top
        if top is None:
            tops = [name for name, module in modules.items()
                    if int(str(module.get("attributes", {}).get("top", "0")), 2)]
            if len(tops) != 1:
                raise TraceError(f"cannot tell the top module among {sorted(modules)}")
            top = tops[0]
        if top not in modules:
            raise TraceError(f"no module {top} in the netlist")
        module = modules[top]
        for name, cell in module.get("cells", {}).items():
            if cell["type"] in modules and not int(str(modules[cell["type"]].get("attributes", {}).get("blackbox", "0")), 2):
                raise TraceError(f"instance {name} of {cell['type']} is not flattened")
        for port in list(resets) + list(resets.values()) + args.static:
            if port not in module.get("ports", {}):
                raise TraceError(f"no port {port} on {top}")
        netlist = Netlist(module, clock_gates)
    except (OSError, ValueError, KeyError, TraceError) as error:
        print(f"reset_domains: FAIL cannot read {args.netlist}: {error}")
        return 2

    checked = 0
    offending = 0
    errors = 0
    for name in sorted(netlist.cells):
        cell = netlist.cells[name]
        kind = cell["type"]
        if kind not in SEQUENTIAL or not SEQUENTIAL[kind][1]:
            continue
        controls = [b for pin in SEQUENTIAL[kind][1] for b in cell["connections"][pin]]
        if kind in ("$aldff", "$aldffe"):
            if not any(isinstance(b, int) for b in cell["connections"]["ALOAD"]):
                continue
        if not any(isinstance(b, int) for b in controls):
            continue
        width = len(cell["connections"].get("Q", []))
        register = f"{netlist.register_name(name)} ({width} bit{'s' if width != 1 else ''})"
        checked += 1
        try:
            domain = netlist.domain(name, resets)
            reasons = []
            for kind_of_source, source in sorted(netlist.sources(controls)):
                if kind_of_source == "port":
                    if source == resets[domain] or source in args.static:
                        continue
                    if source in domain_of_reset:
                        reasons.append(f"reset port {source} of {domain_of_reset[source]}")
                    else:
                        reasons.append(f"input {source}, neither a reset of {domain} nor static")
                else:
                    source_domain = netlist.domain(source, resets)
                    if source_domain != domain:
                        reasons.append(f"flop {netlist.register_name(source)} of {source_domain}")
        except TraceError as error:
            errors += 1
            print(f"{register}: cannot trace: {error}")
            continue
        if reasons:
            offending += 1
            print(f"{register} in {domain}: asynchronous control from {', '.join(reasons)}")

    if checked == 0:
        print("reset_domains: FAIL no flop with an asynchronous set or clear was found")
        return 2
    verdict = "PASS" if offending == 0 and errors == 0 else "FAIL"
    print(f"reset_domains: {verdict} {checked} registers with an asynchronous control, "
          f"{offending} cleared from another domain, {errors} not traced")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
