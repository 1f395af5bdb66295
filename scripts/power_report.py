#!/usr/bin/env python3
# Standard-cell power at three loads
"""Report the block's standard-cell power at full load, with eight lanes and at idle, from the bench's workload on
the netlists of both levels."""

import argparse
import hashlib
import json
import os
import re
import resource
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor, wait
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LIB_DIR = PLATFORM_DIR / "lib" / "NLDM"

# Limits of the requirements, as fractions of full load
IDLE_LIMIT = 0.15
EIGHT_LIMIT = 0.60

# Typical Liberty of the flow's three flavors
LIBRARY_DATES = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SIMPLE": "211120"}
FLAVORS = ["LVT", "RVT", "SLVT"]
SRAM_LIBERTY = ["fakeram7_128x64.lib", "fakeram_256x64.lib"]
LOADS = ["full", "eight", "idle"]
CORNERS = {"typical": ("TT", "TT, 0.7 V, 25 C"), "slow": ("SS", "SS, 0.63 V, 100 C")}
PERIOD_NS = 0.903


def fail(text):
    print(f"power: FAIL {text}", flush=True)
    sys.exit(1)


def corner_liberty(tag):
    """Return the cell Liberty files of one corner, failing on any that is missing."""
    files = []
    for flavor in FLAVORS:
        for group, date in LIBRARY_DATES.items():
            files.append(LIB_DIR / f"asap7sc7p5t_{group}_{flavor}_{tag}_nldm_{date}.lib.gz")
        files.append(LIB_DIR / f"asap7sc7p5t_SEQ_{flavor}_{tag}_nldm_220123.lib")
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        fail(f"Liberty missing: {' '.join(missing)}")
    return files


def run(command, log_path, cwd=ROOT, environment=None):
    """Run a command into a log, and fail with the log's tail when it fails."""
    with open(log_path, "w") as log:
        result = subprocess.run(command, cwd=cwd, env=environment, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        tail = Path(log_path).read_text(errors="replace").splitlines()[-15:]
        print("\n".join(tail))
        fail(f"{command[0]} exited with {result.returncode}; see {log_path}")


# Cell models

def write_cell_models(sim_dir, liberty):
    """Write Verilog models of the kit's cells from their Liberty, and of its clock gates from ours."""
    script = sim_dir / "cells.ys"
    lines = [f"read_liberty -ignore_miss_func {path}" for path in liberty]
    lines.append(f"write_verilog -noattr {sim_dir / 'cells_liberty.v'}")
    script.write_text("\n".join(lines) + "\n")
    run(["yosys", "-q", "-s", str(script)], sim_dir / "cells.log")

    # Yosys can't model the clock gates' state table, so each gets the project's latch model
    template = (ROOT / "tests" / "power" / "clock_gate_cell.v").read_text()
    gate_names = set()
    for path in liberty:
        if path.name.startswith("asap7sc7p5t_SEQ_"):
            gate_names.update(re.findall(r"cell \((ICG\w+)\)", path.read_text()))
    if not gate_names:
        fail("no clock-gate cell found in the sequential Liberty")
    models = sim_dir / "cells.v"
    with open(models, "w") as out:
        out.write((sim_dir / "cells_liberty.v").read_text())
        for name in sorted(gate_names):
            out.write(template.replace("ICG_MODEL_NAME", name))
    print(f"power: cell models for {len(gate_names)} clock gates and the Liberty cells in {models}", flush=True)
    return models


# Netlist connectivity

ESCAPED = r"\\\S+\s"
SIMPLE = r"[A-Za-z_][\w$]*(?:\[\d+\])?"


def net_name(text):
    """Return a net reference as one name: escaped names lose the backslash and the closing space."""
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def read_netlist(path):
    """Return the module's name, its ports, and each net's leaf pins as (instance, pin) pairs."""
    text = path.read_text()
    module = re.search(r"^module\s+(\S+)", text, re.M).group(1)
    body = text[text.index(";") + 1:]
    ports = []
    pins = {}
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith("endmodule") or statement.startswith("wire"):
            continue
        if statement.startswith("input") or statement.startswith("output") or statement.startswith("inout"):
            match = re.match(r"(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)", statement)
            if match.group(1) is None:
                ports.append(match.group(3))
            else:
                high, low = int(match.group(1)), int(match.group(2))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.append(f"{match.group(3)}[{bit}]")
            continue
        if statement.startswith("assign"):
            continue
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise ValueError(f"{path}: statement not understood: {statement[:120]}")
        cell, instance, connections = match.group(1), net_name(match.group(2)), match.group(3)
        instances[instance] = cell
        for pin, value in re.findall(r"\.(\w+)\(((?:[^()]|\\\S+\s)*)\)", connections, re.S):
            value = value.strip()
            if not value:
                continue
            if value.startswith("{"):
                parts = [part for part in re.findall(rf"{ESCAPED}|{SIMPLE}|\d+'b[01]", value[1:-1])]
                width = len(parts)
                for index, part in enumerate(parts):
                    if "'" not in part:
                        pins.setdefault(net_name(part), []).append((instance, f"{pin}[{width - 1 - index}]"))
            elif "'" not in value:
                pins.setdefault(net_name(value), []).append((instance, pin))
    return module, ports, pins, instances


# Activity

def read_net_saif(path):
    """Return the duration, the time unit, and each scope's nets with their high time and toggle count."""
    scopes = {}
    stack = []
    closers = []
    duration = None
    unit = None
    net_line = re.compile(r"^\s*\((\S+) \(T0 \d+\) \(T1 (\d+)\) \(TZ \d+\) \(TX \d+\) \(TB \d+\) \(TC (\d+)\)\)\s*$")
    with open(path) as saif:
        for line in saif:
            stripped = line.strip()
            match = net_line.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                scopes.setdefault(tuple(stack), {})[name] = (int(match.group(2)), int(match.group(3)))
            elif stripped.startswith("(INSTANCE "):
                stack.append(stripped.split(None, 1)[1].replace("\\", ""))
                scopes.setdefault(tuple(stack), {})
                closers.append(True)
            elif stripped == "(NET":
                closers.append(False)
            elif stripped == ")" and closers:
                if closers.pop():
                    stack.pop()
            elif stripped.startswith("(DURATION "):
                duration = int(stripped.split()[1].rstrip(")"))
            elif stripped.startswith("(TIMESCALE "):
                unit = stripped[len("(TIMESCALE "):].rstrip(")").strip()
    if duration is None or unit is None:
        fail(f"{path} has no DURATION or TIMESCALE")
    return duration, unit, scopes


def saif_escape(name):
    """Write a name as OpenSTA names it, with its brackets escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


def write_pin_saif(net_saif, pin_saif, window_units, top, tile, tile_instances):
    """Give every leaf pin its net's activity, and write the pins in OpenSTA's SAIF form.

    The window's SAIF gives each net's high time and toggles since the window opened, but counts its DURATION from
    time zero, so the window's own length replaces it."""
    duration, unit, scopes = read_net_saif(net_saif)
    dut = None
    for scope in scopes:
        if scope and scope[-1] == "dut":
            dut = scope
            break
    if dut is None:
        fail(f"{net_saif} has no scope of the design")
    counts = {"pins": 0, "pins_annotated": 0}

    def record(out, indent, name, high, toggles):
        high = min(high, window_units)
        out.write(f"{indent}({saif_escape(name)} (T0 {window_units - high}) (T1 {high}) (TZ 0) (TX 0) (TB 0) "
                  f"(TC {toggles}))\n")

    def write_level(out, indent, nets, module_pins, ports):
        # Ports of the top
        annotated_ports = [port for port in ports if port in nets]
        if annotated_ports:
            out.write(f"{indent}(NET\n")
            for port in annotated_ports:
                record(out, indent + "  ", port, *nets[port])
            out.write(f"{indent})\n")

        # Leaf pins, by instance
        by_instance = {}
        for net, connections in module_pins.items():
            for instance, pin in connections:
                counts["pins"] += 1
                if net in nets:
                    by_instance.setdefault(instance, []).append((pin, nets[net]))
                    counts["pins_annotated"] += 1
        for instance, entries in by_instance.items():
            out.write(f"{indent}(INSTANCE {saif_escape(instance)}\n{indent}  (NET\n")
            for pin, (high, toggles) in entries:
                record(out, indent + "    ", pin, high, toggles)
            out.write(f"{indent}  )\n{indent})\n")

    top_module, top_ports, top_pins, _ = top
    _, _, tile_pins, _ = tile
    leaf_top_pins = {net: [(instance, pin) for instance, pin in connections if instance not in tile_instances]
                     for net, connections in top_pins.items()}
    with open(pin_saif, "w") as out:
        out.write(f'(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(PROGRAM_NAME "power_report")\n'
                  f"(DIVIDER / )\n(TIMESCALE {unit})\n(DURATION {window_units})\n(INSTANCE dut\n")
        write_level(out, "  ", scopes[dut], leaf_top_pins, top_ports)
        for instance in sorted(tile_instances):
            scope = dut + (instance,)
            if scope not in scopes:
                fail(f"{net_saif} has no scope {'/'.join(scope)}")
            out.write(f"  (INSTANCE {saif_escape(instance)}\n")
            write_level(out, "    ", scopes[scope], tile_pins, [])
            out.write("  )\n")
        out.write(")\n)\n")
    clock = scopes[dut].get("clk")
    return counts, clock, duration


# Power reports

def read_power(path):
    """Return the design's groups from OpenSTA's JSON power report, in watts."""
    # OpenSTA writes escaped brackets in instance names, which JSON does not allow
    return json.loads(Path(path).read_text().replace("\\", "\\\\"))


def workload_result(log_path, window_cycles):
    """Return whether a workload run passed, and the load windows that it printed (None where it printed none)."""
    lines = [line for line in log_path.read_text().splitlines() if not line.startswith("- ")]
    passed = bool(lines) and lines[-1].strip() == "BENCH PASS" and not any("BENCH FAIL" in line for line in lines)
    figures = {}
    for line in lines:
        if line.startswith("FIGURE "):
            _, name, value = line.split()
            figures[name] = float(value)
    windows = {}
    for load in LOADS:
        if f"{load}_start_ns" not in figures or f"{load}_end_ns" not in figures:
            return passed, None
        start, end = figures[f"{load}_start_ns"], figures[f"{load}_end_ns"]
        if window_cycles:
            end = min(end, start + window_cycles * PERIOD_NS)
        windows[load] = (start, end)
    return passed, windows


def rtl_windows(sim_dir, models, window_cycles):
    """Build the bench on the RTL and run the workload, for the load windows that the netlist runs open."""
    rtl_dir = sim_dir / "rtl"
    if rtl_dir.exists():
        shutil.rmtree(rtl_dir)
    rtl_dir.mkdir(parents=True)
    design = json.loads((ROOT / "designs" / "jablonec_thp.json").read_text())
    sources = [ROOT / name for name in design["files"]] + [ROOT / "models" / "fakeram7_128x64.v",
                                                           ROOT / "models" / "fakeram_256x64.v", models]
    sources += [ROOT / name for name in design["bench"]["files"]]
    run(["verilator", "--binary", "--timing", "-j", "1", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
         "--timescale", "1ns/1ps", "--top-module", design["bench"]["top"], "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "-Wno-MULTIDRIVEN", "--Mdir", str(rtl_dir / "obj"), "-o", "rtl_sim", *map(str, sources)],
        rtl_dir / "build.log")
    log = rtl_dir / "workload.log"
    run([str(rtl_dir / "obj" / "rtl_sim"), "+test=workload", f"+period_ns={PERIOD_NS}"], log)
    passed, windows = workload_result(log, window_cycles)
    if not passed or windows is None:
        fail(f"the workload does not pass on the RTL or printed no windows; see {log}")
    return windows


def record_activity(args, sim_dir, sources, liberty, netlists):
    """Build the bench on the netlists and run it once for each load's window, and write each load's activity for
    every leaf pin. Returns the windows and the pins' coverage.

    The windows are the ones that the workload prints. They are taken from a run on the RTL, built while the
    netlists' bench is built, and the idle run, which goes on to the workload's end, must print the same ones on
    the netlists; any window that differs is recorded again with the netlists' own."""
    started = time.time()
    sim_dir.mkdir(parents=True, exist_ok=True)
    for stale in sim_dir.glob("*.saif"):
        stale.unlink()

    # Build the bench on the netlists, and on the RTL beside it for the windows
    models = write_cell_models(sim_dir, liberty)
    sources = [models if path.name == "clock_gate_cell.v" else path for path in sources if path.suffix != ".py"]
    command = ["verilator", "--binary", "--timing", "--trace-saif", "--trace-underscore",
               "--trace-max-width", "16384", "-j", str(args.threads),
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0", "--timescale", "1ns/1ps",
               "--top-module", "power_window", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "--Mdir", str(sim_dir / "obj"), "-o", "power_sim", *map(str, sources)]
    binary = sim_dir / "obj" / "power_sim"
    digest = hashlib.sha256(" ".join(command).encode())
    for path in sources:
        digest.update(path.read_bytes())
    build_stamp = sim_dir / "build.stamp"
    with ThreadPoolExecutor(max_workers=1) as pool:
        print("power: running +test=workload on the RTL for the load windows", flush=True)
        rtl = pool.submit(rtl_windows, sim_dir, models, args.window_cycles)
        if binary.is_file() and build_stamp.is_file() and build_stamp.read_text().strip() == digest.hexdigest():
            print(f"power: reusing {binary}, built from the same sources", flush=True)
        else:
            print("power: building the bench on the netlists with Verilator", flush=True)
            build_stamp.unlink(missing_ok=True)
            if (sim_dir / "obj").exists():
                shutil.rmtree(sim_dir / "obj")
            run(command, sim_dir / "build.log")
            build_stamp.write_text(digest.hexdigest() + "\n")
            print(f"power: built in {(time.time() - started) / 60:.1f} minutes", flush=True)
        wait([rtl])
        windows = rtl.result()
    for load in LOADS:
        start, end = windows[load]
        print(f"power: {load} load window {start:.3f} to {end:.3f} ns ({(end - start) / PERIOD_NS:.0f} cycles), "
              f"from the RTL", flush=True)

    # Record each load's activity in a run of its own
    def record_load(load):
        start, end = windows[load]
        log = sim_dir / f"{load}.log"
        run([str(binary), "+test=workload", f"+period_ns={PERIOD_NS}", f"+power_from_ns={start:.3f}",
             f"+power_to_ns={end:.3f}", f"+power_file={sim_dir / (load + '_nets.saif')}"], log)
        text = log.read_text()
        if "BENCH FAIL" in text or "POWER window closes" not in text:
            fail(f"the {load} window did not close cleanly; see {log}")
        return load

    print(f"power: recording the three loads, {min(args.threads, 3)} at a time", flush=True)
    with ThreadPoolExecutor(max_workers=min(args.threads, 3)) as pool:
        for load in pool.map(record_load, LOADS):
            print(f"power: {load} load recorded", flush=True)

    # Judge the bench on the netlists by the idle run, the last window, which ends with the workload
    # A run whose log lacks the verdict is followed by a run of the whole workload, for the verdict and the windows.
    passed, netlist_windows = workload_result(sim_dir / f"{LOADS[-1]}.log", args.window_cycles)
    if not passed or netlist_windows is None:
        print(f"power: the {LOADS[-1]} run ended without the workload's verdict; running +test=workload whole",
              flush=True)
        workload_log = sim_dir / "workload.log"
        run([str(binary), "+test=workload", f"+period_ns={PERIOD_NS}"], workload_log)
        passed, netlist_windows = workload_result(workload_log, args.window_cycles)
        if not passed or netlist_windows is None:
            fail(f"the workload does not pass on the netlists; see {workload_log}")
    print("power: the workload passes on the netlists", flush=True)
    moved = [load for load in LOADS if netlist_windows[load] != windows[load]]
    if moved:
        print(f"power: the netlists' windows differ from the RTL's for {' '.join(moved)}; recording them again",
              flush=True)
        windows = netlist_windows
        with ThreadPoolExecutor(max_workers=min(args.threads, 3)) as pool:
            for load in pool.map(record_load, moved):
                print(f"power: {load} load recorded again", flush=True)

    # Give each leaf pin its net's activity
    top = read_netlist(netlists["top"])
    tile = read_netlist(netlists["tile"])
    tile_instances = {name for name, cell in top[3].items() if cell == "lane_tile"}
    if len(tile_instances) != 16:
        fail(f"the top netlist has {len(tile_instances)} tile copies, not 16")
    coverage = {}
    for load in LOADS:
        start, end = windows[load]
        window_units = round((end - start) * 1000)
        counts, clock, duration = write_pin_saif(sim_dir / f"{load}_nets.saif", sim_dir / f"{load}.saif",
                                                 window_units, top, tile, tile_instances)
        if clock is None:
            fail(f"{load}: no activity for the clock port")
        clock_cycles = clock[1] / 2
        expected = (end - start) / PERIOD_NS
        if abs(clock_cycles - expected) > 2:
            fail(f"{load}: clk toggled for {clock_cycles:.0f} cycles in a window of {expected:.0f}")
        coverage[load] = counts
        print(f"power: {load}: {counts['pins_annotated']} of {counts['pins']} connected leaf pins take their net's "
              f"activity; clk ran {clock_cycles:.0f} cycles", flush=True)

    return windows, coverage


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", choices=["routed", "placed"], default="routed")
    parser.add_argument("--views", type=Path, help="folder of the levels' netlists and parasitics")
    parser.add_argument("--corner", choices=sorted(CORNERS), default="typical",
                        help="Liberty corner of the power figures; the cell models come from the typical one")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--window-cycles", type=int, default=0,
                        help="cycles recorded from the start of each load; 0 records the bench's whole window")
    args = parser.parse_args()
    started = time.time()

    # Find the levels' netlists and parasitics
    views = args.views or ROOT / "build" / "analysis" / "views" / args.stage
    netlists = {"top": views / "jablonec_thp.v", "tile": views / "lane_tile.v"}
    parasitics = {"top": views / "jablonec_thp.spef", "tile": views / "lane_tile.spef"}
    missing = [str(path) for path in [*netlists.values(), *parasitics.values()]
               if not path.is_file() or path.stat().st_size == 0]
    if missing:
        fail(f"no {args.stage} views: {' '.join(missing)} missing; run make analysis-views ANALYSIS_STAGE={args.stage}")
    flat_spef = views / "flat.spef"
    if not flat_spef.is_file() or flat_spef.stat().st_mtime < max(path.stat().st_mtime for path in parasitics.values()):
        fail(f"{flat_spef} is missing or older than the levels' parasitics; run make analysis-views "
             f"ANALYSIS_STAGE={args.stage}")
    liberty = corner_liberty("TT")
    power_liberty = corner_liberty(CORNERS[args.corner][0])
    stage_dir = ROOT / "build" / "analysis" / "power" / args.stage
    sim_dir = stage_dir / "sim"
    out = stage_dir / args.corner
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    print(f"power: {args.stage} views from {views}, results in {out}", flush=True)

    # Start OpenSTA on the flat block while the activity is recorded
    # The session reads the cells, the netlists and the parasitics and finds the delays, in less time than the
    # simulator's conversion of the netlists, then waits for the activity files. It runs on one thread until then,
    # so that the report stays within its threads while the bench on the RTL runs beside that conversion.
    sim_dir.mkdir(parents=True, exist_ok=True)
    ready = sim_dir / "activity.ready"
    ready.unlink(missing_ok=True)
    environment = dict(os.environ)
    environment.update({
        "POWER_LIBERTY": " ".join(str(path) for path in power_liberty + [LIB_DIR / name for name in SRAM_LIBERTY]),
        "POWER_CORNER": args.corner,
        "POWER_TOP_NETLIST": str(netlists["top"]),
        "POWER_TILE_NETLIST": str(netlists["tile"]),
        "POWER_SPEF": str(flat_spef),
        "POWER_SDC": str(ROOT / "constraints" / "jablonec_thp_func.sdc"),
        "POWER_CLOCKS": "propagated" if args.stage == "routed" else "ideal",
        "POWER_SAIF_DIR": str(sim_dir),
        "POWER_READY": str(ready),
        "POWER_PARENT": str(os.getpid()),
        "POWER_THREADS": str(args.threads),
        "POWER_SCOPE": "dut",
        "POWER_OUT": str(out),
    })
    print("power: starting OpenSTA on the flat block beside the simulation", flush=True)
    sta_log_path = out / "sta.log"
    with open(sta_log_path, "w") as sta_log:
        sta = subprocess.Popen(["sta", "-threads", "1", "-no_init", "-no_splash", "-exit",
                                str(ROOT / "scripts" / "power_report.tcl")], cwd=ROOT, env=environment,
                               stdout=sta_log, stderr=subprocess.STDOUT)
    try:
        # Simulate once for each set of netlists and bench
        # The activity does not depend on the corner, so a report at another corner reads the recorded one.
        sources = [ROOT / "tests" / "power" / "power_trace.vlt", ROOT / "rtl" / "thp_pkg.sv",
                   ROOT / "models" / "fakeram7_128x64.v", ROOT / "models" / "fakeram_256x64.v",
                   netlists["top"], netlists["tile"], ROOT / "tb" / "lane_model_pkg.sv",
                   ROOT / "tb" / "jablonec_thp_tb.sv", ROOT / "tests" / "power" / "power_window.sv",
                   ROOT / "tests" / "power" / "clock_gate_cell.v", Path(__file__)]
        digest = hashlib.sha256()
        for path in sources:
            digest.update(path.read_bytes())
        digest.update(str(args.window_cycles).encode())
        stamp = sim_dir / "activity.stamp"
        if stamp.is_file() and stamp.read_text().strip() == digest.hexdigest():
            print(f"power: reusing the activity recorded in {sim_dir} for the same netlists and bench", flush=True)
            summary = json.loads((sim_dir / "activity.json").read_text())
            windows, coverage = summary["windows_ns"], summary["coverage"]
        else:
            stamp.unlink(missing_ok=True)
            windows, coverage = record_activity(args, sim_dir, sources, liberty, netlists)
            (sim_dir / "activity.json").write_text(json.dumps({"windows_ns": windows, "coverage": coverage},
                                                              indent=2))
            stamp.write_text(digest.hexdigest() + "\n")
    except BaseException:
        sta.terminate()
        sta.wait()
        raise

    # Report power in OpenSTA
    ready.write_text("ready\n")
    print(f"power: annotating the flat block in OpenSTA ({(time.time() - started) / 60:.1f} minutes in)", flush=True)
    status = sta.wait()
    if status != 0:
        print("\n".join(sta_log_path.read_text(errors="replace").splitlines()[-15:]))
        fail(f"sta exited with {status}; see {sta_log_path}")
    sta_log = sta_log_path.read_text()
    for line in sta_log.splitlines():
        if line.startswith("power: "):
            print(f"power: OpenSTA: {line[len('power: '):]}", flush=True)
    annotated = [int(value) for value in re.findall(r"Annotated (\d+) pin activities", sta_log)]
    if len(annotated) != len(LOADS):
        fail(f"OpenSTA did not read every load's activity; see {out}/sta.log")

    # Add up the tiles and the top's own standard cells
    results = {}
    for index, load in enumerate(LOADS):
        design = read_power(out / f"{load}_power.json")
        instances = read_power(out / f"{load}_instances.json")
        tiles = [entry for entry in instances if entry["name"].endswith("u_tile")]
        srams = [entry for entry in instances if not entry["name"].endswith("u_tile")]
        if len(tiles) != 16 or len(srams) != 3:
            fail(f"{load}: the instance report has {len(tiles)} tiles and {len(srams)} SRAMs")
        total = design["Total"]["total"]
        tile_sum = sum(entry["total"] for entry in tiles)
        sram_sum = sum(entry["total"] for entry in srams)
        results[load] = {
            "cells_mw": (total - sram_sum) * 1e3,
            "tiles_mw": tile_sum * 1e3,
            "top_cells_mw": (total - sram_sum - tile_sum) * 1e3,
            "tile_min_mw": min(entry["total"] for entry in tiles) * 1e3,
            "tile_max_mw": max(entry["total"] for entry in tiles) * 1e3,
            "sram_mw": sram_sum * 1e3,
            "clock_mw": design["Clock"]["total"] * 1e3,
            "leakage_mw": design["Total"]["leakage"] * 1e3,
            "annotated_pins": annotated[index],
        }

    # Write the table
    full = results["full"]["cells_mw"]
    if full <= 0:
        fail("full-load power is not positive")
    idle_ratio = results["idle"]["cells_mw"] / full
    eight_ratio = results["eight"]["cells_mw"] / full
    table = ["load   cells_mW  tiles_mW  top_mW  tile_min_mW  tile_max_mW  clock_mW  leakage_mW  sram_mW  "
             "annotated_pins"]
    for load in LOADS:
        r = results[load]
        table.append(f"{load:6} {r['cells_mw']:9.3f} {r['tiles_mw']:9.3f} {r['top_cells_mw']:7.3f} "
                     f"{r['tile_min_mw']:12.3f} {r['tile_max_mw']:12.3f} {r['clock_mw']:9.3f} "
                     f"{r['leakage_mw']:11.4f} {r['sram_mw']:8.3f} {r['annotated_pins']:14d}")
    table.append(f"idle / full  {idle_ratio * 100:.1f}% (limit {IDLE_LIMIT * 100:.0f}%)")
    table.append(f"eight / full {eight_ratio * 100:.1f}% (limit {EIGHT_LIMIT * 100:.0f}%)")
    table.append(f"corner {args.corner} ({CORNERS[args.corner][1]}); {args.stage} views; "
                 f"SRAMs left out of the cells' figures")
    (out / "summary.txt").write_text("\n".join(table) + "\n")
    (out / "summary.json").write_text(json.dumps({"stage": args.stage, "loads": results, "windows_ns": windows,
                                                  "idle_ratio": idle_ratio, "eight_ratio": eight_ratio,
                                                  "coverage": coverage}, indent=2) + "\n")
    for line in table:
        print(f"power: {line}", flush=True)
    peak_gb = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024 / 1024
    print(f"power: {(time.time() - started) / 60:.1f} minutes in all, largest step {peak_gb:.1f} GB", flush=True)

    # Judge the ratios
    passed = idle_ratio <= IDLE_LIMIT and eight_ratio <= EIGHT_LIMIT
    if args.stage != "routed":
        print("power: FAIL placed views are for development; the requirements measure the routed database",
              flush=True)
        return 1
    print(f"power: {'PASS' if passed else 'FAIL'} idle {idle_ratio * 100:.1f}%, eight lanes {eight_ratio * 100:.1f}%",
          flush=True)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
