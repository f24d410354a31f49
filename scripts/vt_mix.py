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


class InputError(Exception):
    pass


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


def count(modules, order):
    """Leaf instances under the top module, expanded through the hierarchy."""
    used = {master for masters in modules.values() for master in masters}
    tops = [name for name in order if name not in used]
    if len(tops) != 1:
        raise InputError(f"expected one top module, found {tops or 'none'}")
    leaves = Counter()
    stack = [(tops[0], 1, ())]
    while stack:
        name, copies, path = stack.pop()
        if name in path:
            raise InputError(f"module {name} instantiates itself")
        for master in modules[name]:
            if master in modules:
                stack.append((master, copies, path + (name,)))
            else:
                leaves[master] += copies
    return tops[0], leaves


def table(rows, header):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def report(path, top, leaves):
    flavours = Counter()
    macros = Counter()
    for master, number in leaves.items():
        match = CELL.search(master)
        if match:
            flavours[FLAVOURS[match.group(1)]] += number
        else:
            macros[master] += number
    cells = sum(flavours.values())
    lines = [top, "=" * len(top), "", f"Netlist ``{path}``, {cells} standard cells.", ""]
    rows = []
    for flavour in FLAVOURS.values():
        if flavours[flavour] or flavour not in FORBIDDEN:
            share = 100.0 * flavours[flavour] / cells if cells else 0.0
            rows.append((flavour, flavours[flavour], f"{share:.1f}%"))
    lines += table(rows, ("Flavour", "Instances", "Share"))
    if macros:
        lines += ["", "Macros and hardened blocks are counted apart.", ""]
        lines += table(sorted(macros.items()), ("Master", "Instances"))
    return "\n".join(lines) + "\n", flavours


def gds_cells(path):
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
    return [cell.name for cell in layout.each_cell()]


def gds_report(path, names):
    """Cells of a GDS by flavour; any name ending in _SL counts as SLVT."""
    flavours = Counter()
    forbidden = []
    for name in names:
        match = CELL.search(name)
        flavour = FLAVOURS[match.group(1)] if match else "SLVT" if name.endswith("_SL") else None
        if flavour:
            flavours[flavour] += 1
        if flavour in FORBIDDEN:
            forbidden.append(name)
    counts = ", ".join(f"{flavours[flavour]} {flavour}" for flavour in FLAVOURS.values())
    return f"GDS ``{path}``: {len(names)} cell definitions, of which {counts}.", forbidden


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", default="build/vt_mix.rpt", help="one report for all levels")
    parser.add_argument("--gds", action="append", default=[], help="a GDS whose cells must hold no SLVT cell")
    parser.add_argument("netlists", nargs="*")
    args = parser.parse_args()

    if not args.netlists:
        print("vt_mix: no netlist given", file=sys.stderr)
        return 1
    texts = []
    failures = []
    for path in args.netlists:
        try:
            top, leaves = count(*parse(path))
        except InputError as error:
            failures.append(str(error))
            continue
        text, flavours = report(path, top, leaves)
        texts.append(text)
        for flavour in FORBIDDEN:
            if flavours[flavour]:
                failures.append(f"{path} holds {flavours[flavour]} {flavour} instances")

    lines = ["Layouts", "=======", ""]
    for path in args.gds:
        try:
            line, forbidden = gds_report(path, gds_cells(path))
        except InputError as error:
            failures.append(str(error))
            continue
        lines.append(line)
        if forbidden:
            failures.append(f"{path} holds the cells {', '.join(sorted(forbidden))}")
    if args.gds:
        texts.append("\n".join(lines) + "\n")

    texts += ["".join(f"FAIL {failure}\n" for failure in failures) or "PASS no SLVT or SRAM-Vt cell\n"]
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(texts))
    print("\n".join(texts), end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
