#!/usr/bin/env python3
import argparse
import json
import re
import sys
import tomllib
from collections import defaultdict, deque
from pathlib import Path

from check_floorplan import Lef, split_tcl_list, tcl_variables

# SPECIFICATION
UTILIZATION = 56.0
UTILIZATION_POINTS = 1.0
TILE_ASPECT = 1.5
TOP_ASPECT = 2.0
ASPECT_TOLERANCE = 0.01
CHANNEL_MAX_UM = 10.0
LATENCY_MAX = 6
LATENCY_PLAN = 5
IR_TOTAL_PCT = 3.0

TILE = "corr_tile"

PLAIN_FLOP = re.compile(r"^DFFHQNx(\d)_(ASAP7_75t_[A-Z]+)$")
SIDEWAYS = {"E", "W", "FE", "FW"}
CLOCK_PINS = {"CLK", "clk"}
NON_DATA_PINS = CLOCK_PINS | {"SE", "SI", "RESETN", "SETN"}
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|[^(){}]*?)\s*\)")
BIT_RANGE = re.compile(r"^(.*)\[(\d+):(\d+)\]$")


class Missing(Exception):
    pass


def existing(path, what):
    if not path:
        raise Missing(f"no {what} given")
    if not Path(path).is_file():
        raise Missing(f"{what} {path} does not exist")
    return Path(path)


# LAYOUT FILES
def read_def(path, what):
    """Units, die and components of a DEF, which must end in END DESIGN."""
    path = existing(path, what)
    with path.open("rb") as stream:
        stream.seek(max(0, path.stat().st_size - 4096))
        if b"END DESIGN" not in stream.read():
            raise Missing(f"{path} has no END DESIGN: cut short or still being written")
    layout = {"path": path, "components": []}
    inside = False
    statement = []
    with path.open() as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == "UNITS":
                    layout["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(number) for number in re.findall(r"-?\d+", line)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    layout["die"] = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] == "COMPONENTS":
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement += words
            if statement[-1] != ";":
                continue
            name, master = statement[1].replace("\\", ""), statement[2]
            place = next((i for i, word in enumerate(statement) if word in ("PLACED", "FIXED", "FIRM", "COVER")), None)
            if place is None:
                layout["components"].append((name, master, None, None, None))
            else:
                x, y, orient = int(statement[place + 2]), int(statement[place + 3]), statement[place + 5]
                layout["components"].append((name, master, x, y, orient))
            statement = []
    if "dbu" not in layout or "die" not in layout or not inside:
        raise Missing(f"{path} lacks UNITS, DIEAREA or COMPONENTS")
    return layout


def die_size(layout):
    x1, y1, x2, y2 = layout["die"]
    return (x2 - x1) / layout["dbu"], (y2 - y1) / layout["dbu"]


def read_lef(paths):
    for path in paths:
        existing(path, "LEF")
    return Lef(paths)


def tech_lefs(tech):
    settings = tcl_variables(existing(tech, "technology settings"))
    return [settings["TECH_LEF"]] + split_tcl_list(settings["CELL_LEFS"]) + split_tcl_list(settings["MACRO_LEFS"])


# NETLIST
def net_names(expression):
    if expression.startswith("{"):
        parts = expression[1:-1].split(",")
    else:
        parts = [expression]
    names = []
    for part in parts:
        part = part.strip().lstrip("\\").strip()
        if not part or re.match(r"^\d", part):
            continue
        match = BIT_RANGE.match(part)
        if match:
            base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
            step = -1 if high >= low else 1
            names += [f"{base}[{bit}]" for bit in range(high, low + step, step)]
        else:
            names.append(part)
    return names


def read_netlist(path):
    """Instances of a flat structural netlist as (master, name, {pin: [net, ...]})."""
    path = existing(path, "netlist")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", path.read_text(), flags=re.S)
    if len(re.findall(r"^\s*module\s", text, re.M)) != 1 or not re.search(r"\bendmodule\s*$", text):
        raise Missing(f"{path} is not one flat module ending in endmodule")
    text = text[:text.rindex("endmodule")]
    aliases = {}
    instances = []
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        first = statement.split(None, 1)[0]
        if first in DECLARATIONS or first == "module":
            continue
        if first == "assign":
            left, right = statement[len("assign"):].split("=")
            for a, b in zip(net_names(left.strip()), net_names(right.strip())):
                aliases[b] = a
            continue
        match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise Missing(f"{path}: cannot read the statement '{statement[:80]}'")
        master, name, body = match.groups()
        if CONNECTION.sub("", body).strip(", \n\t"):
            raise Missing(f"{path}: cannot read the connections of {name}")
        pins = {pin: net_names(expression) for pin, expression in CONNECTION.findall(body)}
        instances.append((master, name.lstrip("\\"), pins))
    for _, _, pins in instances:
        for pin, nets in pins.items():
            pins[pin] = [aliases.get(net, net) for net in nets]
    return instances


# CHECKS
class Targets:
    def __init__(self):
        self.rows = []
        self.notes = []

    def judge(self, target, measured, bound, ok):
        self.rows.append((target, measured, bound, "pass" if ok else "FAIL"))

    def missing(self, target, bound, error):
        self.rows.append((target, "missing", bound, "FAIL"))
        self.notes.append(f"{target}: {error}")

    def tile_outline(self, floorplan_path, layout_path, tech, setup):
        bound = f"{UTILIZATION:.0f} +- {UTILIZATION_POINTS:.0f} %"
        try:
            floorplan = read_def(floorplan_path, "tile floorplan DEF")
            lef = read_lef(tech_lefs(tech))
            margin = float(tcl_variables(existing(setup, "tile settings"))["core_margin"])
            cells = macros = 0.0
            for name, master, *_ in floorplan["components"]:
                if lef.kind.get(master, "").startswith(("CORE WELLTAP", "ENDCAP")):
                    continue
                # Flops count at the size of their scan twins, as the floorplan step sizes them.
                flop = PLAIN_FLOP.match(master)
                if flop:
                    master = f"SDFHx{flop.group(1)}_{flop.group(2)}"
                if master not in lef.size:
                    raise Missing(f"no LEF size for {master} of {name}")
                width, height = lef.size[master]
                if lef.kind[master].startswith("BLOCK"):
                    macros += width * height
                else:
                    cells += width * height
            die_width, die_height = die_size(floorplan)
            core = (die_width - 2 * margin) * (die_height - 2 * margin)
            utilization = 100.0 * (cells + macros) / core
            self.judge("tile utilization at the floorplan", f"{utilization:.1f} %", bound,
                       abs(utilization - UTILIZATION) <= UTILIZATION_POINTS)
            self.notes.append(f"tile floorplan {floorplan['path']}: cells {cells:.1f} um2, macros {macros:.1f} um2, "
                              f"core {die_width - 2 * margin:.3f} x {die_height - 2 * margin:.3f} um")
        except Missing as error:
            self.missing("tile utilization at the floorplan", bound, error)
            floorplan = None

        bound = f"{TILE_ASPECT} +- {100 * ASPECT_TOLERANCE:.0f} %"
        try:
            layout = read_def(layout_path, "tile DEF")
            if floorplan and floorplan["die"] != layout["die"]:
                raise Missing(f"{floorplan['path']} and {layout['path']} have different dies: not one run")
            self.aspect("tile aspect, die width over height", layout, TILE_ASPECT)
        except Missing as error:
            self.missing("tile aspect, die width over height", bound, error)

    def aspect(self, target, layout, expected):
        width, height = die_size(layout)
        off = width / height / expected - 1.0
        self.judge(target, f"{width / height:.4f}, {100 * off:+.2f} % ({width:.3f} x {height:.3f} um)",
                   f"{expected} +- {100 * ASPECT_TOLERANCE:.0f} %", abs(off) <= ASPECT_TOLERANCE)

    def top_outline(self, layout_path, tile_lef):
        bound = f"{TOP_ASPECT} +- {100 * ASPECT_TOLERANCE:.0f} %"
        try:
            layout = read_def(layout_path, "top DEF")
            self.aspect("top aspect, die width over height", layout, TOP_ASPECT)
        except Missing as error:
            self.missing("top aspect, die width over height", bound, error)
            self.missing("tile channels", f"<= {CHANNEL_MAX_UM:.0f} um", error)
            return

        bound = f"<= {CHANNEL_MAX_UM:.0f} um"
        try:
            lef = read_lef([existing(tile_lef, "tile abstract")])
            if TILE not in lef.size:
                raise Missing(f"{tile_lef} has no macro {TILE}")
            width, height = lef.size[TILE]
            tiles = []
            for name, master, x, y, orient in layout["components"]:
                if master != TILE:
                    continue
                if x is None:
                    raise Missing(f"{name} is not placed")
                across, up = (height, width) if orient in SIDEWAYS else (width, height)
                dbu = layout["dbu"]
                tiles.append((name, x / dbu, y / dbu, x / dbu + across, y / dbu + up))
            if len(tiles) < 2:
                raise Missing(f"{layout['path']} places {len(tiles)} {TILE}")
        except Missing as error:
            self.missing("tile channels", bound, error)
            return
        for axis, label in ((0, "vertical"), (1, "horizontal")):
            pairs = 0
            for a in sorted(tiles):
                beside = [b for b in tiles if b[1 + axis] > a[1 + axis]
                          and min(a[4 - axis], b[4 - axis]) - max(a[2 - axis], b[2 - axis]) > 0]
                if not beside:
                    continue
                b = min(beside, key=lambda tile: tile[1 + axis])
                gap = b[1 + axis] - a[3 + axis]
                self.judge(f"{label} tile channel, {a[0]} to {b[0]}", f"{gap:.3f} um", bound,
                           0.0 <= gap <= CHANNEL_MAX_UM)
                pairs += 1
            if not pairs:
                self.missing(f"{label} tile channel", bound, f"no two tiles of {layout['path']} lie side by side")

    def replay_latency(self, netlist_path, tech, tile_lef):
        targets = (f"replay latency, at most {LATENCY_MAX} cycles", f"replay latency, the plan's {LATENCY_PLAN}")
        bounds = (f"<= {LATENCY_MAX}", f"= {LATENCY_PLAN}")
        try:
            lef = read_lef(tech_lefs(tech) + [existing(tile_lef, "tile abstract")])
            instances = read_netlist(netlist_path)
            latencies = self.trace(instances, lef)
        except Missing as error:
            for target, bound in zip(targets, bounds):
                self.missing(target, bound, error)
            return
        measured = ", ".join(f"{tile} {latency if latency is not None else 'open'}"
                             for tile, latency in latencies.items())
        known = [latency for latency in latencies.values() if latency is not None]
        complete = len(known) == len(latencies) > 0
        self.judge(targets[0], measured, bounds[0], complete and max(known) <= LATENCY_MAX)
        self.judge(targets[1], measured, bounds[1], complete and set(known) == {LATENCY_PLAN})

    def trace(self, instances, lef):
        """Fewest registers from each tile's request pins to each bit of its rpl_data pins."""
        directions = defaultdict(dict)
        for (master, pin), direction in lef.direction.items():
            directions[master][re.sub(r"\[\d+\]$", "", pin)] = direction
        sequential = {master for master, pins in lef.pins.items() if CLOCK_PINS & set(pins)}

        sinks = defaultdict(list)
        outputs = []
        for index, (master, name, pins) in enumerate(instances):
            if master not in directions:
                raise Missing(f"no LEF pins for {master} of {name}")
            outputs.append([net for pin, nets in pins.items() if directions[master].get(pin) == "OUTPUT" for net in nets])
            for pin, nets in pins.items():
                if directions[master].get(pin) == "INPUT":
                    for net in nets:
                        sinks[net].append((index, pin))

        latencies = {}
        for master, name, pins in sorted(instances, key=lambda instance: instance[1]):
            if master != TILE:
                continue
            starts = pins.get("rpl_req", []) + pins.get("rpl_addr", [])
            ends = pins.get("rpl_data", [])
            if len(starts) != 17 or len(ends) != 256:
                raise Missing(f"{name} has {len(starts)} request and {len(ends)} rpl_data nets, not 17 and 256")
            distance = {net: 0 for net in starts}
            previous = {}
            queue = deque(starts)
            while queue:
                net = queue.popleft()
                for index, pin in sinks.get(net, ()):
                    sink_master = instances[index][0]
                    if sink_master == TILE:
                        continue
                    step = 0
                    if sink_master in sequential:
                        if pin in NON_DATA_PINS:
                            continue
                        step = 1
                    for out in outputs[index]:
                        if distance[net] + step < distance.get(out, sys.maxsize):
                            distance[out] = distance[net] + step
                            previous[out] = (net, index)
                            if step:
                                queue.append(out)
                            else:
                                queue.appendleft(out)
            reached = [distance[net] for net in ends if net in distance]
            if len(reached) < len(ends):
                self.notes.append(f"{name}: {len(ends) - len(reached)} of {len(ends)} rpl_data bits not reached from the request pins")
                latencies[name] = None
                continue
            # One register more: every tile input goes straight to a flop, the tile staging register.
            latencies[name] = max(reached) + 1
            registers = []
            net = ends[-1]
            while net in previous:
                net, index = previous[net]
                if instances[index][0] in sequential:
                    registers.append(instances[index][1])
            counts = f"{min(reached)}" if min(reached) == max(reached) else f"{min(reached)} to {max(reached)}"
            self.notes.append(f"{name}: {counts} top registers to each of the {len(ends)} rpl_data bits; "
                              f"to rpl_data[0] through " + " > ".join(reversed(registers)))
        return latencies

    def ir_split(self, tile_limits, top_limits, reports, runs):
        bound = f"<= {IR_TOTAL_PCT:.0f} %"
        try:
            limits = []
            for path in (tile_limits, top_limits):
                limit = tomllib.loads(existing(path, "limits").read_text()).get("limits", {}).get("ir_drop_pct")
                if limit is None:
                    raise Missing(f"{path} has no [limits] ir_drop_pct")
                limits.append(float(limit))
            self.judge("IR drop limits, tile + top", f"{limits[0]} + {limits[1]} = {sum(limits):.1f} %", bound,
                       sum(limits) <= IR_TOTAL_PCT)
        except (Missing, tomllib.TOMLDecodeError) as error:
            self.missing("IR drop limits, tile + top", bound, error)

        measured = {}
        for path in [Path(reports) / run / "report.json" for run in runs]:
            if not path.is_file():
                continue
            try:
                report = json.loads(path.read_text())
            except (OSError, json.JSONDecodeError) as error:
                self.missing("IR drop measured, tile + top", bound, f"cannot read {path}: {error}")
                return
            drop = report.get("figures", {}).get("ir_drop_pct")
            if drop is not None:
                measured[report.get("top")] = (float(drop), path)
        if "corr_tile" in measured and "l2c_corr" in measured:
            (tile, tile_path), (top, top_path) = measured["corr_tile"], measured["l2c_corr"]
            self.judge("IR drop measured, tile + top", f"{tile:.2f} + {top:.2f} = {tile + top:.2f} %", bound,
                       tile + top <= IR_TOTAL_PCT)
            self.notes.append(f"IR drop from {tile_path} and {top_path}")
        else:
            self.rows.append(("IR drop measured, tile + top", "not yet", bound, "none"))
            self.notes.append("IR drop measured: no sign-off report with ir_drop_pct for "
                              + " and ".join(level for level in ("corr_tile", "l2c_corr") if level not in measured))


def table(rows):
    header = ("Target", "Measured", "Bound", "Result")
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(4)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser(description="Judge the specification's targets that sign-off does not measure.")
    parser.add_argument("--tech", help="tech.tcl that lists the LEF files")
    parser.add_argument("--tile-setup", help="the tile's flow settings, for the core margin")
    parser.add_argument("--tile-floorplan", help="the tile's floorplan DEF")
    parser.add_argument("--tile-def", help="the tile's final or latest placed DEF")
    parser.add_argument("--tile-lef", help="the tile abstract that the top placed")
    parser.add_argument("--top-def", help="the top's final or latest placed DEF")
    parser.add_argument("--top-netlist", help="the top's final or latest netlist")
    parser.add_argument("--tile-limits", default="signoff/corr_tile.limits.toml")
    parser.add_argument("--top-limits", default="signoff/l2c_corr.limits.toml")
    parser.add_argument("--signoff", default="build/signoff", help="folder of sign-off runs")
    parser.add_argument("--runs", nargs=2, default=["corr_tile", "l2c_corr"], metavar=("TILE", "TOP"),
                        help="the sign-off runs of the grade, in that folder")
    parser.add_argument("--report", default="build/targets.rpt")
    args = parser.parse_args()

    targets = Targets()
    targets.tile_outline(args.tile_floorplan, args.tile_def, args.tech, args.tile_setup)
    targets.top_outline(args.top_def, args.tile_lef)
    targets.replay_latency(args.top_netlist, args.tech, args.tile_lef)
    targets.ir_split(args.tile_limits, args.top_limits, args.signoff, args.runs)

    failed = sum(row[3] == "FAIL" for row in targets.rows)
    passed = sum(row[3] == "pass" for row in targets.rows)
    open_rows = len(targets.rows) - failed - passed
    inputs = [f"{label} {path}" for label, path in (("tile DEF", args.tile_def), ("top DEF", args.top_def),
                                                    ("top netlist", args.top_netlist)) if path]
    lines = table(targets.rows) + ["", "Read " + (", ".join(inputs) or "no layout") + "."] + targets.notes
    lines += ["", f"targets: {passed} passed, {failed} failed, {open_rows} not measured"]
    text = "\n".join(lines) + "\n"
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text(text)
    print(text, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
