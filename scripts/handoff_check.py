#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import subprocess
import sys
from pathlib import Path

import klayout.db as db

BLOCKS = ("corr_tile", "l2c_corr")
MODES = ("func", "shift", "func_1ghz")
# Each hand-off mode is a mode of one sign-off run: the run's suffix and mode
SIGNOFF_MODES = {"func": ("", "func"), "shift": ("", "shift"), "func_1ghz": ("_1ghz", "func")}
# The final stage's report is timed with the 1 GHz constraints.
FLOW_MODE = "func_1ghz"
CORNERS = ("ss", "ff")


def expected_files(block):
    names = [f"{block}.gds", f"{block}.lef", f"{block}_ss.lib", f"{block}_ff.lib", f"{block}.v",
             f"{block}_physical.v", f"{block}.spef"]
    names += [f"{block}_{mode}.sdc" for mode in MODES]
    return [f"{block}/{name}" for name in names]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for chunk in iter(lambda: file.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


class Check:
    def __init__(self):
        self.rows = []
        self.failed = False

    def add(self, path, reader, passed, text):
        self.rows.append((path, reader, "PASS" if passed else "FAIL", text))
        self.failed |= not passed

    def note(self, path, reader, text):
        self.rows.append((path, reader, "NOTE", text))


# PASS lines of one router session, or the reasons it did not pass
def session_result(results, name):
    path = results / f"{name}.txt"
    if not path.is_file():
        return False, [f"no result from the session {name}"]
    lines = [line for line in path.read_text().splitlines() if line.strip()]
    failures = [line[5:] for line in lines if line.startswith("FAIL ")]
    passes = [line[5:] for line in lines if line.startswith("PASS ")]
    if failures:
        return False, failures
    if not passes or len(passes) != len(lines):
        return False, [f"unreadable result {path}"]
    return True, passes


def lef_size(path):
    match = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", path.read_text(), re.M)
    return (float(match.group(1)), float(match.group(2))) if match else None


# GDS
# KLayout reads the stream. Its one top cell must be the block at the size of
# the LEF, and only the SRAMs may be empty cells.
def check_gds(check, handoff, block, sram_names):
    path = handoff / block / f"{block}.gds"
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        check.add(path, "KLayout", False, f"unreadable: {error}")
        return
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [block]:
        check.add(path, "KLayout", False, f"top cells {tops}, not {block}")
        return
    box = layout.top_cells()[0].dbbox()
    size = lef_size(handoff / block / f"{block}.lef")
    if size is None or abs(box.width() - size[0]) > 0.001 or abs(box.height() - size[1]) > 0.001:
        check.add(path, "KLayout", False, f"extent {box.width():.3f} x {box.height():.3f} um, LEF {size}")
        return
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    unexpected = [name for name in empty if name not in sram_names]
    if unexpected:
        check.add(path, "KLayout", False, f"cells without layout: {', '.join(unexpected)}")
        return
    check.add(path, "KLayout", True, f"top {block}, {box.width():.3f} x {box.height():.3f} um, "
              f"{layout.cells()} cells, empty SRAM cells: {', '.join(empty) or 'none'}")


# SET-UP SCRIPT
# The handed-off copy must rebuild the technology views from the platform.
def check_tech(check, handoff, platform, work):
    path = handoff / "tech_setup.py"
    out = work / "tech"
    run = subprocess.run([sys.executable, str(path), "--platform", platform, "--out", str(out)],
                         capture_output=True, text=True)
    tech_tcl = out / "tech.tcl"
    if run.returncode != 0 or not tech_tcl.is_file():
        tail = (run.stderr or run.stdout).strip().splitlines()[-1:] or ["no output"]
        check.add(path, "Python", False, f"exit {run.returncode}: {tail[0]}")
        return
    text = tech_tcl.read_text()
    missing = [name for name in ("TECH_LEF", "CELL_LEFS", "LIBS_SS", "LIBS_FF", "MACRO_LEFS") if f"set {name} " not in text]
    if missing:
        check.add(path, "Python", False, f"{tech_tcl} sets no {', '.join(missing)}")
        return
    check.add(path, "Python", True, f"wrote {tech_tcl}")


def check_vt_mix(check, handoff):
    path = handoff / "vt_mix.rpt"
    lines = [line for line in path.read_text().splitlines() if line.strip()]
    failures = [line for line in lines if line.startswith("FAIL")]
    if not lines or failures:
        check.add(path, "text", False, failures[0] if failures else "empty")
        return
    check.add(path, "text", True, f"{len(lines)} lines, no FAIL")


TIMING = re.compile(r": (\S+) (\S+) (\S+) setup (-?[0-9.]+) ps hold (-?[0-9.]+) ps$")
FLOW_SLACK = re.compile(r"^(ss|ff)\s+(setup|hold)\s+worst\s+(-?[0-9.]+) ps", re.M)


def timing_slacks(check, results, block, mode, corner, suffix, sdc, spef):
    name = f"{block}_{mode}_{corner}{suffix}"
    passed, lines = session_result(results, name)
    match = TIMING.search(lines[-1]) if passed else None
    if not match:
        check.add(sdc, "router timer", False, f"{name}: {'; '.join(lines)}")
        return None
    setup, hold = float(match.group(4)), float(match.group(5))
    check.add(sdc, "router timer", True, f"{mode} {corner.upper()} with {spef}: setup {setup:.1f} ps, hold {hold:.1f} ps")
    return setup, hold


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", type=Path, required=True)
    parser.add_argument("--results", type=Path, required=True)
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--signoff", type=Path, required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--tolerance", type=float, default=3.0, help="ps")
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--final", action="append", default=[],
                        help="BLOCK=FOLDER:STAGE of a level whose final layout is not its route")
    args = parser.parse_args()
    finals = {}
    for entry in args.final:
        block, place = entry.split("=", 1)
        folder, stage = place.rsplit(":", 1)
        finals[block] = (Path(folder), stage)

    check = Check()
    comparison = []

    # FILES
    files = [f for block in BLOCKS for f in expected_files(block)] + ["tech_setup.py", "vt_mix.rpt"]
    present = set()
    for name in files:
        path = args.handoff / name
        if path.is_file() and path.stat().st_size > 0:
            present.add(name)
        else:
            check.add(path, "-", False, "missing or empty")

    sram_names = {path.stem for path in (args.build / "tech" / "macros").glob("*.lef")}
    for block in BLOCKS:
        prefix = args.handoff / block

        # GDS
        if f"{block}/{block}.gds" in present and f"{block}/{block}.lef" in present:
            check_gds(check, args.handoff, block, sram_names)

        # LEF AND LIBERTY
        passed, lines = session_result(args.results, f"{block}_views")
        for name in (f"{block}.lef", f"{block}_ss.lib", f"{block}_ff.lib"):
            if f"{block}/{name}" not in present:
                continue
            found = [line for line in lines if f"/{name}:" in line]
            reader = "router read_lef" if name.endswith(".lef") else "router read_liberty"
            check.add(prefix / name, reader, passed and bool(found),
                      (found[0].split(": ", 1)[1] if passed and found else "; ".join(lines)))

        # NETLISTS
        # Both must hold the same instances once fill and taps are set aside.
        counts = {}
        for name, session in ((f"{block}.v", f"{block}_netlist"), (f"{block}_physical.v", f"{block}_physical")):
            if f"{block}/{name}" not in present:
                continue
            passed, lines = session_result(args.results, session)
            check.add(prefix / name, "router read_verilog, link_design", passed,
                      lines[-1].split(": ", 1)[-1] if passed else "; ".join(lines))
            match = re.search(r"(\d+) instances, (\d+) fill and tap$", lines[-1]) if passed else None
            if match:
                counts[session] = int(match.group(1)) - int(match.group(2))
        if len(set(counts.values())) > 1:
            check.add(prefix / f"{block}.v", "router read_verilog, link_design", False,
                      f"{counts[f'{block}_netlist']} instances, the physical netlist "
                      f"{counts[f'{block}_physical']} without fill and taps")

        # SPEF AND SDC
        # The copy is timed with the hand-off SPEF, which the flow's routed
        # report is set beside, and with sign-off's extraction. There it must
        # give the slack of the project's constraints, read through sign-off's
        # arrival procedures in the same timer, and sign-off's own. Where the
        # constraints miss sign-off too, the gap is the timers' and is noted.
        spef = prefix / f"{block}.spef"
        final_dir, final_stage = finals.get(block, (args.build / block / "pnr", "5_route"))
        flow_report = final_dir / "reports" / f"{final_stage}_timing.rpt"
        flow_slack = {}
        if flow_report.is_file():
            flow_slack = {(corner, side): float(value) for corner, side, value in FLOW_SLACK.findall(flow_report.read_text())}
        run_figures = {}
        for run in sorted({suffix for suffix, _ in SIGNOFF_MODES.values()}):
            signoff_json = args.signoff / f"{block}{run}" / "report.json"
            run_figures[run] = {}
            if not signoff_json.is_file():
                check.add(signoff_json, "-", False, "no sign-off report to compare with")
                continue
            report = json.loads(signoff_json.read_text())
            routed_def = (final_dir / "6_final.def").resolve()
            hashes = [value for name, value in report.get("inputs", {}).items() if Path(name).resolve() == routed_def]
            if hashes != [sha256(routed_def)]:
                check.add(signoff_json, "-", False, f"sign-off did not read the routed {routed_def}")
            else:
                run_figures[run] = report.get("figures", {})

        for mode in MODES:
            run, signoff_mode = SIGNOFF_MODES[mode]
            signoff_json = args.signoff / f"{block}{run}" / "report.json"
            figures = run_figures[run]
            sdc = prefix / f"{block}_{mode}.sdc"
            if f"{block}/{block}_{mode}.sdc" not in present:
                continue
            runs = {}
            for suffix, label in (("_own", spef.name), ("_signoff", "sign-off SPEF"),
                                  ("_arrival", "constraints, sign-off SPEF")):
                for corner in CORNERS:
                    runs[suffix, corner] = timing_slacks(check, args.results, block, mode, corner, suffix, sdc, label)
            for corner, side, index in (("ss", "setup", 0), ("ff", "hold", 1)):
                row = {"block": block, "mode": mode, "check": f"{side} {corner.upper()}"}
                for suffix, key in (("_own", "own"), ("_signoff", "copy"), ("_arrival", "project")):
                    if runs[suffix, corner] is not None:
                        row[key] = runs[suffix, corner][index]
                if mode == FLOW_MODE and (corner, side) in flow_slack:
                    row["flow"] = flow_slack[(corner, side)]
                figure = f"{side}_slack_{signoff_mode}_{corner.upper()}_ns"
                if figure in figures:
                    row["signoff"] = figures[figure] * 1000
                elif figures:
                    check.add(signoff_json, "-", False, f"no figure {figure}")
                comparison.append(row)

                what = f"{mode} {side} {corner.upper()}"
                if "copy" not in row or "project" not in row or "signoff" not in row:
                    check.add(sdc, "router timer", False, f"{what} not compared with sign-off")
                    continue
                to_project = row["copy"] - row["project"]
                to_signoff = row["copy"] - row["signoff"]
                if abs(to_project) > args.tolerance:
                    check.add(sdc, "router timer", False, f"{what} {row['copy']:.1f} ps, {to_project:+.1f} ps from the "
                              f"project's constraints")
                elif abs(to_signoff) <= args.tolerance:
                    check.add(sdc, "router timer", True, f"{what} {row['copy']:.1f} ps, sign-off {row['signoff']:.1f} ps "
                              f"({to_signoff:+.1f})")
                elif abs(row["project"] - row["signoff"]) > args.tolerance:
                    check.note(sdc, "router timer", f"{what} {row['copy']:.1f} ps, sign-off {row['signoff']:.1f} ps "
                               f"({to_signoff:+.1f}); the project's constraints give {row['project']:.1f} ps "
                               f"in this timer, so the gap is the timers'")
                else:
                    check.add(sdc, "router timer", False, f"{what} {row['copy']:.1f} ps, sign-off {row['signoff']:.1f} ps, "
                              f"{to_signoff:+.1f} ps is more than {args.tolerance} ps")

        # The SPEF is read in every timing session of the level.
        if f"{block}/{block}.spef" in present:
            with open(spef, errors="replace") as file:
                match = re.search(r'^\*DESIGN "([^"]+)"', file.read(4096), re.M)
            sessions = [session_result(args.results, f"{block}_{mode}_{corner}_own")[0] for mode in MODES for corner in CORNERS]
            if not match or match.group(1) != block:
                check.add(spef, "router read_spef", False, f"design {match.group(1) if match else 'not named'}")
            else:
                check.add(spef, "router read_spef", all(sessions),
                          f"design {block}, read in {sum(sessions)} of {len(sessions)} timing sessions")

    # SET-UP SCRIPT AND VT MIX
    if "tech_setup.py" in present:
        check_tech(check, args.handoff, args.platform, args.work)
    if "vt_mix.rpt" in present:
        check_vt_mix(check, args.handoff)

    # REPORT
    lines = ["HAND-OFF READ-BACK", ""]
    for path, reader, status, text in check.rows:
        lines.append(f"{status} {path} [{reader}] {text}")
    columns = (("own", "own SPEF"), ("flow", "flow"), ("copy", "sign-off SPEF"), ("project", "constraints"),
               ("signoff", "sign-off"))
    lines += ["", "SLACK (ps): the copy with the hand-off SPEF, the flow's routed report, the copy with sign-off's SPEF,",
              "the project's constraints with sign-off's SPEF, and sign-off", "",
              f"{'block':10} {'mode':9} {'check':9}" + "".join(f" {title:>13}" for key, title in columns)]
    for row in comparison:
        cells = "".join(f" {row[key]:13.1f}" if key in row else f" {'-':>13}" for key, title in columns)
        lines.append(f"{row['block']:10} {row['mode']:9} {row['check']:9}{cells}")
    lines += ["", "FAIL" if check.failed else "PASS"]
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main())
