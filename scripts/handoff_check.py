#!/usr/bin/env python3
# Hand-off views read back
"""Read every hand-off view back and hold it to the routed databases that sign-off judged."""

import argparse
import filecmp
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent))
from flat_timing import CORNER_TAGS, corner_liberty  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
PLATFORM_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
TECH_LEF = PLATFORM_DIR / "lef" / "asap7_tech_1x_201209.lef"
CELL_LEFS = [PLATFORM_DIR / "lef" / f"asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in ("L", "R", "SL")]
SRAMS = ["fakeram7_128x64", "fakeram_256x64"]
SPEF_CORNERS = ["SS", "TT", "FF"]

# Every view, under the hand-off folder
VIEWS = [
    "gds/jablonec_thp.gds",
    "lef/jablonec_thp.lef",
    "netlist/jablonec_thp.v",
    "netlist/jablonec_thp_pg.v",
    "netlist/lane_tile.v",
    "netlist/lane_tile_pg.v",
    "liberty/jablonec_thp_slow.lib",
    "liberty/jablonec_thp_fast.lib",
    *[f"spef/{level}_{corner}.spef" for level in ("jablonec_thp", "lane_tile") for corner in SPEF_CORNERS],
    "sdc/jablonec_thp_func.sdc",
    "sdc/jablonec_thp_shift.sdc",
]

# The specification's functional port budgets, in ps from the mean register arrival: group, direction, clock
BUDGETS = [
    ("pcs_data*", "input", "clk", 361),
    ("pcs_valid*", "input", "clk", 361),
    ("lane_enable*", "input", "clk", 452),
    ("dac_code*", "output", "clk", 452),
    ("ring_in_*", "input", "ring_clk", 3600),
    ("ring_out_*", "output", "ring_clk", 3600),
]

# Tool warnings that concern the kit's own files, each with its reason; any other warning or error fails
KNOWN_WARNINGS = {
    "STA-1212": "the kit's cell Liberty has timing groups on output ports",
    "1212": "the kit's cell Liberty has timing groups on output ports",
    "ORD-2011": "taps, fill and decap have a LEF but no Liberty",
    "ORD-0039": "openroad -python ignores the user's .openroad",
}


class Check:
    def __init__(self, handoff, work):
        self.handoff = handoff
        self.work = work
        self.verdicts = []

    def result(self, part, passed, text):
        verdict = "PASS" if passed else "FAIL"
        self.verdicts.append((part, verdict, text))
        print(f"check: {verdict} {part}: {text}", flush=True)

    def view(self, name):
        return self.handoff / name

    def run(self, part, command, environment=None):
        """Run one tool session, echo its check lines, and return them, or None when the session fails."""
        log_path = self.work / (re.sub(r"[^\w.]+", "_", part) + ".log")
        started = time.time()
        with open(log_path, "w") as log:
            process = subprocess.run(command, cwd=ROOT, env={**os.environ, **(environment or {})},
                                     stdout=log, stderr=subprocess.STDOUT, text=True)
        lines = log_path.read_text(errors="replace").splitlines()
        reported = [line for line in lines if line.startswith("check:")]
        for line in reported:
            print(line, flush=True)
        rejected = []
        for line in lines:
            if not re.search(r"error|warning", line, re.I) or line.startswith("check:"):
                continue
            code = re.search(r"\[(?:WARNING|ERROR) (\S+)\]|^Warning (\d+):", line)
            known = code and (code.group(1) or code.group(2)) in KNOWN_WARNINGS and "ERROR" not in line
            if not known or str(self.handoff) in line:
                rejected.append(line.strip())
        minutes = (time.time() - started) / 60
        if process.returncode != 0 or rejected:
            failures = [line.split(" FAIL ", 1)[1] for line in reported
                        if " FAIL " in line and " FAIL with " not in line]
            if rejected:
                reason = f"{rejected[0]} ({len(rejected)} lines rejected"
            elif failures:
                reason = f"{failures[0]} ({len(failures)} failures"
            else:
                reason = f"exit status {process.returncode} ("
            self.result(part, False, f"{reason}; {log_path})")
            return None
        print(f"check: {part}: session passed in {minutes:.1f} min", flush=True)
        return reported


def inventory(check):
    missing = [name for name in VIEWS if not check.view(name).is_file() or check.view(name).stat().st_size == 0]
    check.result("inventory", not missing, f"{len(VIEWS) - len(missing)} of {len(VIEWS)} views present"
                 + (f", missing or empty: {' '.join(missing)}" if missing else ""))
    return set(missing)


def layout(check, routed_top, missing):
    if "lef/jablonec_thp.lef" in missing:
        check.result("lef", False, "not run: the abstract is missing")
        return None
    outline = check.work / "outline.json"
    outline.unlink(missing_ok=True)
    reported = check.run("lef", ["openroad", "-python", "-no_splash", str(ROOT / "scripts" / "handoff_check_layout.py"),
                                 str(routed_top), str(TECH_LEF), str(check.view("lef/jablonec_thp.lef")),
                                 str(outline)])
    if reported is None:
        return json.loads(outline.read_text()) if outline.is_file() else None
    failed = [line for line in reported if " FAIL" in line]
    check.result("lef", not failed and reported[-1].endswith("PASS"),
                 "pins, power pins, outline and obstructions as routed" if not failed else failed[0])
    return json.loads(outline.read_text())


def gds(check, outline, missing):
    if "gds/jablonec_thp.gds" in missing or outline is None:
        check.result("gds", False, "not run: the GDS or the routed outline is missing")
        return
    layout = db.Layout()
    try:
        layout.read(str(check.view("gds/jablonec_thp.gds")))
    except RuntimeError as error:
        check.result("gds", False, f"unreadable: {error}")
        return
    problems = []
    tops = layout.top_cells()
    if [cell.name for cell in tops] != [outline["block"]]:
        problems.append(f"top cells {[cell.name for cell in tops]}, routed block {outline['block']}")
    else:
        top = tops[0]
        scale = layout.dbu * outline["dbu"]
        box = top.bbox()
        found = [round(value * scale) for value in (box.left, box.bottom, box.right, box.top)]
        if found != outline["outline"]:
            problems.append(f"outline {found}, routed {outline['outline']} (in routed database units)")
        placed = sorted([round(value * scale) for value in (instance.bbox().left, instance.bbox().bottom,
                                                           instance.bbox().right, instance.bbox().top)]
                        for instance in top.each_inst() if instance.cell.name == "lane_tile")
        routed = sorted(tile["box"] for tile in outline["tiles"])
        if placed != routed:
            problems.append(f"{len(placed)} lane_tile copies in the GDS, {len(routed)} routed, or placed elsewhere")
        tile = layout.cell("lane_tile")
        if tile is None or tile.is_empty() or not any(not tile.shapes(index).is_empty()
                                                      for index in layout.layer_indexes()):
            problems.append("lane_tile holds no layout of its own")
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    unexpected = [name for name in empty if name not in SRAMS]
    if unexpected:
        problems.append(f"empty cells {' '.join(unexpected)}")
    text = (f"top cell {outline['block']}, outline and all {len(outline['tiles'])} lane_tile copies as routed; "
            f"cells without layout: {' '.join(empty) or 'none'} (the kit has no layout for its SRAMs)")
    check.result("gds", not problems, text if not problems else "; ".join(problems))


def readback(check, build, missing):
    slow_cells = [path for path in corner_liberty(CORNER_TAGS["slow"]) if path.stem.split(".")[0] not in SRAMS]
    sram_liberty = [PLATFORM_DIR / "lib" / "NLDM" / f"{name}.lib" for name in SRAMS]
    sram_lefs = [PLATFORM_DIR / "lef" / f"{name}.lef" for name in SRAMS]
    tile_views = build / "jablonec_thp" / "tile_views"
    levels = {
        "lane_tile": {"routed": build / "lane_tile" / "final.odb", "lef": [TECH_LEF, *CELL_LEFS],
                      "liberty": slow_cells},
        "jablonec_thp": {"routed": build / "jablonec_thp" / "final.odb",
                         "lef": [TECH_LEF, *CELL_LEFS, *sram_lefs, tile_views / "lane_tile.lef"],
                         "liberty": [*slow_cells, *sram_liberty, tile_views / "lane_tile_slow.lib"]},
    }

    # Hold the corners' parasitics to one extraction
    for level in levels:
        files = [check.view(f"spef/{level}_{corner}.spef") for corner in SPEF_CORNERS]
        if any(f"spef/{file.name}" in missing for file in files):
            check.result(f"spef {level}", False, "not run: a corner's parasitics are missing")
            continue
        same = all(filecmp.cmp(files[0], file, shallow=False) for file in files[1:])
        check.result(f"spef {level}", same, "one extraction serves SS, TT and FF" if same
                     else "the corners' files differ, though the kit has one set of extraction rules")

    # Read each netlist, with the parasitics and constraints onto the one without power pins
    sessions = [("lane_tile", "", False, "spef/lane_tile_SS.spef", ""),
                ("lane_tile", "_pg", True, "", ""),
                ("jablonec_thp", "", False, "spef/jablonec_thp_SS.spef", "sdc/jablonec_thp_func.sdc"),
                ("jablonec_thp", "", False, "", "sdc/jablonec_thp_shift.sdc"),
                ("jablonec_thp", "_pg", True, "", "")]
    for level, suffix, power_pins, spef, sdc in sessions:
        netlist = f"netlist/{level}{suffix}.v"
        part = f"readback {netlist}" + (f" {Path(sdc).name}" if sdc else "")
        needed = [name for name in (netlist, spef, sdc) if name and name in missing]
        setup = levels[level]
        absent = [str(path) for path in [setup["routed"], *setup["lef"], *setup["liberty"]] if not path.is_file()]
        if needed or absent:
            check.result(part, False, f"not run: missing {' '.join(needed + absent)}")
            continue
        # Link a netlist with power pins to the LEF alone, since the SRAMs' Liberty has no power pins
        environment = {
            "CHECK_NETLIST": str(check.view(netlist)),
            "CHECK_TOP": level,
            "CHECK_LEF": " ".join(str(path) for path in setup["lef"]),
            "CHECK_LIBERTY": "" if power_pins else " ".join(str(path) for path in setup["liberty"]),
            "CHECK_ROUTED": str(setup["routed"]),
            "CHECK_POWER_PINS": "1" if power_pins else "0",
            "CHECK_SPEF": str(check.view(spef)) if spef else "",
            "CHECK_SDC": str(check.view(sdc)) if sdc else "",
        }
        reported = check.run(part, ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
                                    str(ROOT / "scripts" / "handoff_check_readback.tcl")], environment)
        if reported is not None:
            passed = bool(reported) and reported[-1].endswith("PASS")
            check.result(part, passed, "links as routed" + (", parasitics read" if spef else "")
                         + (", constraints read" if sdc else ""))


def wrapper(check, missing):
    """Write a module that instantiates the model with every port of the routed top's netlist."""
    if "netlist/jablonec_thp.v" in missing:
        return None
    text = check.view("netlist/jablonec_thp.v").read_text()
    header = re.search(r"module jablonec_thp \(([^;]*)\);(.*?)\n\s*(?:wire|[A-Za-z_]\w* \S+ \()", text, re.S)
    if not header:
        check.result("wrapper", False, "netlist/jablonec_thp.v has no module header that this check reads")
        return None
    ports = [name.strip() for name in header.group(1).split(",")]
    declarations = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);\s*$", header.group(2), re.M)
    unparsed = [line for line in header.group(2).splitlines() if line.strip()
                and not re.match(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?\w+;\s*$", line)]
    if unparsed or sorted(name for _, _, name in declarations) != sorted(ports):
        check.result("wrapper", False, f"netlist/jablonec_thp.v: unparsed port lines {unparsed[:2]}")
        return None
    path = check.work / "handoff_wrapper.v"
    lines = [f"module handoff_wrapper ({', '.join(ports)});"]
    lines += [f"  {direction} {width}{name};" for direction, width, name in declarations]
    lines.append("  jablonec_thp u_block (" + ", ".join(f".{name}({name})" for name in ports) + ");")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")
    return path


def timing(check, missing):
    wrapper_path = wrapper(check, missing)
    figures = {}
    for corner in ("slow", "fast"):
        name = f"liberty/jablonec_thp_{corner}.lib"
        part = f"liberty {corner}"
        if name in missing or wrapper_path is None:
            check.result(part, False, "not run: the model or the routed netlist is missing")
            continue
        model = check.view(name)
        text = model.read_text(errors="replace")
        arrivals = dict(re.findall(r"mean_register_arrival (\w+) ([\d.]+)", text[:20000]))
        if sorted(arrivals) != ["clk", "ring_clk"]:
            check.result(part, False, f"{name} gives no mean register arrival for both clocks in its header")
            continue
        tree_paths = [len(re.findall(f"timing_type : {kind}_clock_tree_path;", text)) for kind in ("min", "max")]
        if tree_paths != [2, 2]:
            check.result(part, False, f"{name} has {tree_paths} min and max clock tree paths, not one a clock")
            continue
        environment = {
            "CHECK_CORNER": corner,
            "CHECK_MODEL": str(model),
            "CHECK_WRAPPER": str(wrapper_path),
            "CHECK_ARRIVALS": " ".join(f"{clock} {value}" for clock, value in arrivals.items()),
            "CHECK_BUDGETS": " ".join(f"{{{group}}} {direction} {clock} {budget}"
                                      for group, direction, clock, budget in BUDGETS),
        }
        reported = check.run(part, ["sta", "-threads", "1", "-no_init", "-no_splash", "-exit",
                                    str(ROOT / "scripts" / "handoff_check_timing.tcl")], environment)
        if reported is None:
            continue
        problems = []
        lines = 0
        for line in reported:
            match = re.match(r"check: liberty: \w+ (\S+) (setup|hold) (\d+) of (\d+) ports timed, worst slack (\S+) "
                             r"ps at (\S+), arrival (\S+) ps", line)
            if not match:
                continue
            group, kind, timed, ports, slack, _, arrival = match.groups()
            figures[(corner, group, kind)] = (slack, arrival)
            lines += 1
            if timed != ports or slack == "none":
                problems.append(f"{group} {kind}: {timed} of {ports} ports timed")
        if lines != len(BUDGETS) * 2:
            problems.append(f"{lines} port group timing lines, not {len(BUDGETS) * 2}")
        check.result(part, not problems, f"clock tree paths on both clocks, every budgeted port timed through the "
                     f"model from the mean arrivals {arrivals}"
                     if not problems else "; ".join(problems))

    # Hold the corners' order
    # A fast model written with the slow corner loaded gets the slow clock-to-output: the fast arrival at the DAC
    # outputs must come earlier than the slow one.
    slow = figures.get(("slow", "dac_code*", "setup"))
    fast = figures.get(("fast", "dac_code*", "setup"))
    if slow and fast and "none" not in (slow[1], fast[1]):
        check.result("corners", float(fast[1]) < float(slow[1]),
                     f"dac_code arrival {fast[1]} ps at FF against {slow[1]} ps at SS")
    else:
        check.result("corners", False, "not run: a model's dac_code timing is missing")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", type=Path, default=ROOT / "build" / "handoff")
    parser.add_argument("--build", type=Path, default=ROOT / "build")
    parser.add_argument("--work", type=Path, help="folder for the check's logs (default: HANDOFF/check)")
    args = parser.parse_args()
    check = Check(args.handoff.resolve(), (args.work or args.handoff / "check").resolve())
    check.work.mkdir(parents=True, exist_ok=True)
    started = time.time()
    print(f"check: views in {check.handoff}, logs in {check.work}", flush=True)

    # Read every view back
    missing = inventory(check)
    outline = layout(check, args.build / "jablonec_thp" / "final.odb", missing)
    gds(check, outline, missing)
    readback(check, args.build, missing)
    timing(check, missing)

    # Write the verdicts
    failed = [part for part, verdict, _ in check.verdicts if verdict != "PASS"]
    summary = check.work / "summary.txt"
    summary.write_text("".join(f"{verdict} {part}: {text}\n" for part, verdict, text in check.verdicts))
    minutes = (time.time() - started) / 60
    if failed:
        print(f"check: FAIL {len(failed)} of {len(check.verdicts)} parts ({', '.join(failed)}) in {minutes:.1f} min; "
              f"{summary}", flush=True)
        return 1
    print(f"check: PASS all {len(check.verdicts)} parts in {minutes:.1f} min; {summary}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
