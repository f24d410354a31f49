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


class NetlistError(Exception):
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
        raise NetlistError(f"cannot read {path}: {error}")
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
                raise NetlistError(f"{path}: statement without ';' at the end of module {current}")
            current = None
            continue
        if token == ";":
            if statement and NAME.match(statement[0]) and statement[0] not in KEYWORDS:
                modules[current].append(statement[0].lstrip("\\"))
            statement = []
            continue
        statement.append(token)
    if current is not None:
        raise NetlistError(f"{path}: module {current or '?'} has no endmodule")
    if not modules:
        raise NetlistError(f"{path}: no module found")
    return modules, order


def count(modules, order):
    """Leaf instances under the top module, expanded through the hierarchy."""
    used = {master for masters in modules.values() for master in masters}
    tops = [name for name in order if name not in used]
    if len(tops) != 1:
        raise NetlistError(f"expected one top module, found {tops or 'none'}")
    leaves = Counter()
    stack = [(tops[0], 1, ())]
    while stack:
        name, copies, path = stack.pop()
        if name in path:
            raise NetlistError(f"module {name} instantiates itself")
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/vt_mix", help="folder for one table per level")
    parser.add_argument("netlists", nargs="*")
    args = parser.parse_args()

    if not args.netlists:
        print("vt_mix: no netlist given", file=sys.stderr)
        return 1
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    failed = False
    for path in args.netlists:
        try:
            top, leaves = count(*parse(path))
        except NetlistError as error:
            print(f"vt_mix: FAIL {error}", file=sys.stderr)
            failed = True
            continue
        text, flavours = report(path, top, leaves)
        (out / f"{top}.rst").write_text(text)
        print(text)
        for flavour in FORBIDDEN:
            if flavours[flavour]:
                print(f"vt_mix: FAIL {path} holds {flavours[flavour]} {flavour} instances", file=sys.stderr)
                failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
