#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import shutil
import sys
from pathlib import Path

FLAVOURS = {"rvt": ("R", "RVT"), "lvt": ("L", "LVT")}
CORNERS = ("SS", "TT", "FF")
GROUPS = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SEQ": "220123", "SIMPLE": "211120"}
MACROS = ("fakeram7_256x256", "fakeram_256x64", "fakeram7_128x64")

# Patterns that every step avoids. SLVT and SRAM-Vt cells are never copied,
# so they need no pattern here.
DONT_USE = [
    # Q-output flops have no same-polarity scan twin
    "DFFHQx4_ASAP7_75t_*",
    "DFFLQx4_ASAP7_75t_*",
    # kept off as in the platform, to ease pin access and congestion
    "*x1p*_ASAP7*",
    "*xp*_ASAP7*",
]

FORBIDDEN = re.compile(rb"_ASAP7_75t_(SL|SRAM)(?![A-Za-z0-9])")


def find_one(folder, pattern):
    hits = sorted(folder.glob(pattern))
    if len(hits) != 1:
        sys.exit(f"tech_setup: expected one match for {folder}/{pattern}, found {len(hits)}")
    return hits[0]


def need(path):
    if not path.is_file():
        sys.exit(f"tech_setup: the kit lacks {path}")
    return path


def copy(source, target):
    target.parent.mkdir(parents=True, exist_ok=True)
    if source.suffix == ".gz":
        with gzip.open(source, "rb") as packed, open(target, "wb") as plain:
            shutil.copyfileobj(packed, plain)
    else:
        shutil.copyfile(source, target)
    return target


def tcl_list(paths):
    return " \\\n    ".join(str(path) for path in paths)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--out", default="build/tech")
    args = parser.parse_args()

    platform = Path(args.platform)
    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    out = out.resolve()
    lef_dir = platform / "lef"
    lib_dir = platform / "lib" / "NLDM"

    # LEF
    tech_lef = copy(find_one(lef_dir, "asap7_tech_1x_*.lef"), out / "tech.lef")
    cell_lefs = []
    for name, (tag, _) in FLAVOURS.items():
        cell_lefs.append(copy(find_one(lef_dir, f"asap7sc7p5t_28_{tag}_1x_*.lef"), out / f"cells_{name}.lef"))

    # LIBERTY
    libs = {}
    for corner in CORNERS:
        libs[corner] = []
        for _, (_, vt) in FLAVOURS.items():
            for group, release in GROUPS.items():
                source = find_one(lib_dir, f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_{release}.lib*")
                name = source.name[:-3] if source.suffix == ".gz" else source.name
                libs[corner].append(copy(source, out / "lib" / corner.lower() / name))

    # GDS
    cell_gds = []
    for name, (tag, _) in FLAVOURS.items():
        cell_gds.append(copy(find_one(platform / "gds", f"asap7sc7p5t_28_{tag}_*.gds"), out / "gds" / f"cells_{name}.gds"))

    # MACROS
    macro_lefs = [copy(need(lef_dir / f"{macro}.lef"), out / "macros" / f"{macro}.lef") for macro in MACROS]
    macro_libs = [copy(need(lib_dir / f"{macro}.lib"), out / "macros" / f"{macro}.lib") for macro in MACROS]

    # ROUTER SET-UP
    rc_tcl = copy(need(platform / "setRC.tcl"), out / "setRC.tcl")
    tracks_tcl = copy(need(platform / "openRoad" / "make_tracks.tcl"), out / "make_tracks.tcl")
    layer_props = copy(need(platform / "KLayout" / "asap7.lyp"), out / "klayout" / "asap7.lyp")

    # The layout technology must read our copies of the LEF, so a kit file
    # without the two entries to replace stops the set-up.
    layout_tech = out / "klayout" / "asap7.lyt"
    source = need(platform / "KLayout" / "asap7.lyt")
    text = source.read_text()
    text, bases = re.subn(r"<base-path>.*?</base-path>", f"<base-path>{layout_tech.parent}</base-path>", text)
    lef_files = "".join(f"<lef-files>{path}</lef-files>" for path in [tech_lef, *cell_lefs, *macro_lefs])
    text, lists = re.subn(r"(\s*<lef-files>.*?</lef-files>)+", "\n   " + lef_files, text, count=1)
    if not bases or not lists:
        sys.exit(f"tech_setup: {source} has no <base-path> or no <lef-files>")
    layout_tech.write_text(text)

    dont_use = out / "dont_use.txt"
    dont_use.write_text("\n".join(DONT_USE) + "\n")

    # Nothing that was written may name an SLVT or SRAM-Vt cell. The scan
    # runs before tech.tcl is written, because make takes tech.tcl as the
    # sign that the set-up is complete.
    offenders = []
    for path in sorted(out.rglob("*")):
        if path.is_file() and FORBIDDEN.search(path.read_bytes()):
            offenders.append(path)
    if offenders:
        for path in offenders:
            print(f"tech_setup: SLVT or SRAM cell named in {path}", file=sys.stderr)
        sys.exit(1)

    # Macros ship a typical view only, so every corner reads the same file.
    (out / "tech.tcl").write_text(
        f"set TECH_DIR {out}\n"
        f"set TECH_LEF {tech_lef}\n"
        f"set CELL_LEFS [list \\\n    {tcl_list(cell_lefs)}]\n"
        f"set MACRO_LEFS [list \\\n    {tcl_list(macro_lefs)}]\n"
        f"set LIBS_SS [list \\\n    {tcl_list(libs['SS'])}]\n"
        f"set LIBS_TT [list \\\n    {tcl_list(libs['TT'])}]\n"
        f"set LIBS_FF [list \\\n    {tcl_list(libs['FF'])}]\n"
        f"set MACRO_LIBS_SS [list \\\n    {tcl_list(macro_libs)}]\n"
        f"set MACRO_LIBS_TT $MACRO_LIBS_SS\n"
        f"set MACRO_LIBS_FF $MACRO_LIBS_SS\n"
        f"set CELL_GDS [list \\\n    {tcl_list(cell_gds)}]\n"
        f"set DONT_USE [list {' '.join(DONT_USE)}]\n"
        f"set RC_TCL {rc_tcl}\n"
        f"set TRACKS_TCL {tracks_tcl}\n"
        f"set LAYOUT_TECH {layout_tech}\n"
        f"set LAYER_PROPS {layer_props}\n"
        f"set SITE asap7sc7p5t\n"
        f"set TAP_CELL TAPCELL_ASAP7_75t_R\n"
    )

    written = sum(1 for path in out.rglob("*") if path.is_file())
    print(f"tech_setup: {written} files in {out}, RVT and LVT only")


if __name__ == "__main__":
    main()
