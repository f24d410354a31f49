#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM-Vt"}
FORBIDDEN = ("SLVT", "SRAM-Vt")
CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\"(?:\\.|[^\"])*\"|\S")
NAME = re.compile(r"\\\S+|[A-Za-z_]")
KEYWORDS = {
    "input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1",
    "assign", "parameter", "localparam", "defparam", "specify", "endspecify",
}

# Physical cells by LEF class. Tie cells count here too: they have no timing
# arc, and the router picks their threshold, so they say nothing of the mix
# that timing closure needed.
PHYSICAL = {
    "CORE WELLTAP": "tap",
    "CORE TIEHIGH": "tie",
    "CORE TIELOW": "tie",
    "CORE ANTENNACELL": "antenna",
    "CORE SPACER": "fill",
}


class InputError(Exception):
    pass


# LEF
def read_lef(path):
    """Class and area of every macro in a LEF file, by name."""
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"cannot read {path}: {error}")
    masters = {}
    for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
        body = match.group(2)
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
        kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
        if not size or not kind:
            raise InputError(f"{path}: macro {match.group(1)} has no SIZE or CLASS")
        masters[match.group(1)] = (" ".join(kind.group(1).split()), float(size.group(1)) * float(size.group(2)))
    if not masters:
        raise InputError(f"{path}: no macro found")
    return masters


# NETLIST
def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def parse(path):
    """Modules of a structural netlist as {module: [master, ...]}."""
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"cannot read {path}: {error}")
    modules = {}
    order = []
    current = None
    statement = []
    for token in tokens(text):
        if current is None:
            if token == "module":
                current = ""
                statement = []
            continue
        if current == "":
            current = token.lstrip("\\")
            modules[current] = []
            order.append(current)
            continue
        if token == "endmodule":
            if statement:
                raise InputError(f"{path}: statement without ';' at the end of module {current}")
            current = None
            continue
        if token == ";":
            if statement and NAME.match(statement[0]) and statement[0] not in KEYWORDS:
                modules[current].append(statement[0].lstrip("\\"))
            statement = []
            continue
        statement.append(token)
    if current is not None:
        raise InputError(f"{path}: module {current or '?'} has no endmodule")
    if not modules:
        raise InputError(f"{path}: no module found")
    return modules, order


def netlist_leaves(path):
    """Top module and leaf instances under it, expanded through the hierarchy."""
    modules, order = parse(path)
    used = {master for masters in modules.values() for master in masters}
    tops = [name for name in order if name not in used]
    if len(tops) != 1:
        raise InputError(f"{path}: expected one top module, found {tops or 'none'}")
    leaves = Counter()
    stack = [(tops[0], 1, ())]
    while stack:
        name, copies, path_above = stack.pop()
        if name in path_above:
            raise InputError(f"{path}: module {name} instantiates itself")
        for master in modules[name]:
            if master in modules:
                stack.append((master, copies, path_above + (name,)))
            else:
                leaves[master] += copies
    return tops[0], leaves


# GDS
def read_gds(path):
    try:
        import klayout.db
    except ImportError as error:
        raise InputError(f"cannot read {path}: {error}")
    if not Path(path).is_file():
        raise InputError(f"cannot read {path}: no such file")
    layout = klayout.db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise InputError(f"cannot read {path}: {error}")
    if not layout.cells():
        raise InputError(f"{path} holds no cell")
    return layout


def gds_leaves(layout, path, top, masters, blocks):
    """Placed cells under the top cell, counted through its hierarchy.

    Kit cells and LEF macros are leaves. A hardened block is a leaf too
    unless it is named in blocks, in which case it is opened. The router's
    vias (VIA*, shapes only) are not counted, and any other cell fails.
    """
    tops = [cell for cell in layout.top_cells() if cell.name == top]
    if not tops:
        names = ", ".join(cell.name for cell in layout.top_cells())
        raise InputError(f"{path}: top cell is {names or 'missing'}, not {top}")
    leaves = Counter()
    unknown = set()

    def walk(cell, copies):
        for instance in cell.each_inst():
            child = layout.cell(instance.cell_index)
            number = copies * instance.size()
            if child.name in blocks:
                walk(child, number)
            elif CELL.search(child.name) or child.name in masters:
                leaves[child.name] += number
            elif child.child_cells():
                walk(child, number)
            elif "ASAP7" in child.name or not child.name.startswith("VIA"):
                unknown.add(child.name)

    walk(tops[0], 1)
    if unknown:
        raise InputError(f"{path}: cells neither in the kit nor in a LEF: {', '.join(sorted(unknown))}")
    return leaves


# COUNTS
def classify(master, masters):
    """Group, threshold and LEF entry of a master.

    SLVT and SRAM-Vt cells are not in the set-up, so they take the class and
    size of their RVT twin, which has the same footprint.
    """
    match = CELL.search(master)
    if not match:
        entry = masters.get(master)
        return "macro", None, entry
    flavour = FLAVOURS[match.group(1)]
    entry = masters.get(master) or masters.get(CELL.sub("_ASAP7_75t_R", master))
    if entry is None:
        return "functional", flavour, None
    kind = PHYSICAL.get(entry[0]) or ("endcap" if entry[0].startswith("ENDCAP") else None)
    if kind == "fill" and master.startswith("DECAP"):
        kind = "decap"
    return (kind or "functional"), flavour, entry


def share(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "-"


def table(rows, header):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def section(title, sources, leaves, masters):
    """Report text of one level or of the whole block, and its failures."""
    failures = []
    functional = {flavour: [0, 0.0] for flavour in FLAVOURS.values()}
    physical = {}
    macros = {}
    missing = []
    for master, number in sorted(leaves.items()):
        group, flavour, entry = classify(master, masters)
        if entry is None:
            missing.append(master)
            continue
        area = number * entry[1]
        if group == "macro":
            macros[master] = (number, area)
        elif group == "functional":
            functional[flavour][0] += number
            functional[flavour][1] += area
        else:
            count = physical.setdefault((group, flavour), [0, 0.0])
            count[0] += number
            count[1] += area
    if missing:
        failures.append(f"{title}: no LEF size for {', '.join(missing)}")

    cells = sum(number for number, _ in functional.values())
    area = sum(value for _, value in functional.values())
    lines = [title, "=" * len(title), ""]
    lines += [f"From {', '.join(f'``{source}``' for source in sources)}.", ""]
    rows = []
    for flavour, (number, value) in functional.items():
        if number or flavour not in FORBIDDEN:
            rows.append((flavour, number, share(number, cells), f"{value:.2f}", share(value, area)))
    rows.append(("Total", cells, "", f"{area:.2f}", ""))
    lines += ["Functional cells", ""]
    lines += table(rows, ("Threshold", "Instances", "Share", "Area (um2)", "Share"))

    rows = [(kind, flavour, number, f"{value:.2f}") for (kind, flavour), (number, value) in sorted(physical.items())]
    rows.append(("Total", "", sum(number for number, _ in physical.values()),
                 f"{sum(value for _, value in physical.values()):.2f}"))
    lines += ["", "Physical cells (fill, decap, tap, tie, antenna, end cap)", ""]
    lines += table(rows, ("Kind", "Threshold", "Instances", "Area (um2)"))

    if macros:
        rows = [(master, number, f"{value:.2f}") for master, (number, value) in sorted(macros.items())]
        lines += ["", "Macros and hardened blocks", ""]
        lines += table(rows, ("Master", "Instances", "Area (um2)"))

    for flavour in FORBIDDEN:
        number = functional[flavour][0]
        number += sum(count[0] for (_, threshold), count in physical.items() if threshold == flavour)
        if number:
            failures.append(f"{title} holds {number} {flavour} instances")
    return "\n".join(lines) + "\n", failures


def compare(title, netlist, gds):
    """Failures where the GDS and the netlist place other counts of a master."""
    failures = []
    for master in sorted(set(netlist) | set(gds)):
        if netlist[master] != gds[master]:
            failures.append(f"{title}: {netlist[master]} instances of {master} in the netlist, {gds[master]} in the GDS")
    return failures


def expand(name, levels, seen=()):
    """Leaves of a level with every hardened block replaced by its own leaves."""
    if name in seen:
        raise InputError(f"level {name} holds itself")
    leaves = Counter()
    for master, number in levels[name].items():
        if master in levels:
            for leaf, count in expand(master, levels, seen + (name,)).items():
                leaves[leaf] += number * count
        else:
            leaves[master] += number
    return leaves


def verdict(failures):
    return "".join(f"FAIL {failure}\n" for failure in failures) or "PASS no SLVT or SRAM-Vt cell\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", default="build/vt_mix.rpt",
                        help="report of all levels; each level's own goes into the folder of the same stem")
    parser.add_argument("--lef", action="append", default=[], help="LEF of cells, macros and hardened blocks")
    parser.add_argument("--level", action="append", nargs=3, default=[], metavar=("NAME", "NETLIST", "GDS"),
                        help="a level's top module, routed netlist and GDS")
    args = parser.parse_args()

    general = []
    if not args.level:
        general.append("no level given")
    if not args.lef:
        general.append("no LEF given")
    masters = {}
    for path in args.lef:
        try:
            masters.update(read_lef(path))
        except InputError as error:
            general.append(str(error))

    # LEVELS
    texts = {}
    failures = {}
    netlists = {}
    layouts = {}
    for name, netlist, gds in args.level:
        problems = failures.setdefault(name, [])
        try:
            top, leaves = netlist_leaves(netlist)
            if top != name:
                raise InputError(f"{netlist}: top module is {top}, not {name}")
            netlists[name] = leaves
        except InputError as error:
            problems.append(str(error))
        try:
            layout = read_gds(gds)
            layouts[name] = layout
            forbidden = sorted(cell.name for cell in layout.each_cell()
                               if CELL.search(cell.name) and FLAVOURS[CELL.search(cell.name).group(1)] in FORBIDDEN)
            if forbidden:
                problems.append(f"{gds} holds the cells {', '.join(forbidden)}")
            placed = gds_leaves(layout, gds, name, masters, ())
        except InputError as error:
            problems.append(str(error))
            continue
        if name in netlists:
            texts[name], found = section(name, (netlist, gds), netlists[name], masters)
            problems += found + compare(name, netlists[name], placed)

    # WHOLE BLOCK
    # The level that no other level places, with each hardened block counted
    # once for every instance: from the netlists, and from the top's own GDS,
    # which holds the blocks' layouts.
    names = [name for name, _, _ in args.level]
    placed_levels = {master for leaves in netlists.values() for master in leaves}
    tops = [name for name in names if name not in placed_levels]
    if len(names) > 1:
        problems = failures.setdefault("block", [])
        if set(names) != set(netlists):
            problems.append("no whole-block count: a level's netlist was not read")
        elif len(tops) != 1:
            problems.append(f"no whole-block count: top levels {tops or 'none'} among {', '.join(names)}")
        elif tops[0] not in layouts:
            problems.append("no whole-block count: the top's GDS was not read")
        else:
            top = tops[0]
            title = f"Whole block: {top} with " + ", ".join(
                f"{netlists[top][name]} x {name}" for name in names if name != top)
            sources = [netlist for _, netlist, _ in args.level] + [gds for name, _, gds in args.level if name == top]
            try:
                leaves = expand(top, netlists)
                texts["block"], found = section(title, sources, leaves, masters)
                problems += found
                placed = gds_leaves(layouts[top], sources[-1], top, masters, set(names) - {top})
                problems += compare(title, leaves, placed)
            except InputError as error:
                problems.append(str(error))

    # REPORTS
    report = Path(args.report)
    folder = report.with_suffix("")
    folder.mkdir(parents=True, exist_ok=True)
    for name, problems in failures.items():
        own = [texts[name]] if name in texts else []
        (folder / f"{name}.rpt").write_text("\n".join(own + [verdict(general + problems)]))
    everything = general + [failure for problems in failures.values() for failure in problems]
    text = "\n".join(list(texts.values()) + [verdict(everything)])
    report.write_text(text)
    print(text, end="")
    return 1 if everything else 0


if __name__ == "__main__":
    sys.exit(main())
