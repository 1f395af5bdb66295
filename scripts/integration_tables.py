#!/usr/bin/env python3
# Integration note tables

"""Writes the figure tables of the integration notes from one build's reports.

Usage: scripts/integration_tables.py --run "R11 (top) and T9 (tile)" --commit 1f8a51a [--build BUILD] [--out FILE]

It reads these files under BUILD (default build/), and signoff/pending from the checkout:

- jablonec_thp/final.odb: outline, tile and SRAM placement, signal and supply pins, power grid (OpenROAD's Python);
- jablonec_thp/tile_views/lane_tile.lef: the tile's supply pins;
- analysis/flat/routed/MODE_CORNER/: figures.txt, clock_insertion.rpt, setup_paths.rpt and hold_paths.rpt;
- own_checks/jablonec_thp/clock_MODE_CORNER.txt and own_checks/LEVEL/cell_mix.json;
- analysis/power/routed/typical/summary.json;
- signoff/LEVEL/report.json, signoff/LEVEL/ir/RAIL.log, signoff/summary.txt and signoff/flat-timing.log.

Each table stands between the comments ".. begin [NAME]" and ".. end [NAME]", so that the notes include it where it
belongs. A missing file or a line that is not understood stops the script with an error, and nothing is written.

Seen to fail: with --build pointing at a folder without reports it ends with "FAIL ... report.json does not exist"
and exit status 1, and with flat timing's figures.txt holding "clk_skew_ps n/a" it ends with "FAIL ... line not
understood: clk_skew_ps n/a"; the output file was left as it was both times.
"""

import argparse
import collections
import json
import os
import pathlib
import re
import statistics
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
MODES = ["func", "shift"]
CORNERS = {"slow": "SS", "fast": "FF"}
LEVELS = ["lane_tile", "jablonec_thp"]
LOADS = ["full", "eight", "idle"]
LOAD_NAMES = {"full": "full load (16 lanes)", "eight": "eight lanes", "idle": "idle"}
PERIOD_NS = 0.903

# The specification's limits, for the tables' limit columns
INSERTION_LIMIT_PS = 595.0
SKEW_LIMIT_PS = 100.0
PORT_SPREAD_LIMIT_PS = 45.0
POWER_LIMITS = {"full": None, "eight": 60.0, "idle": 15.0}
GATED_LIMIT_PCT = 90.0
IR_LIMITS_PCT = {"lane_tile": 1.0, "jablonec_thp": 2.0}
IR_BLOCK_LIMIT_PCT = 3.0


class Unreadable(Exception):
    """A report that is missing or holds a line that is not understood."""


def fail(text):
    print(f"integration tables: FAIL {text}", flush=True)
    sys.exit(1)


def read_text(path):
    if not path.is_file():
        raise Unreadable(f"{path} does not exist")
    text = path.read_text(errors="replace")
    if not text.strip():
        raise Unreadable(f"{path} is empty")
    return text


def read_json(path):
    try:
        return json.loads(read_text(path))
    except ValueError as error:
        raise Unreadable(f"{path} is not JSON: {error}")


def search(pattern, text, path, what, flags=0):
    match = re.search(pattern, text, re.M | flags)
    if not match:
        raise Unreadable(f"{path}: no {what}")
    return match


# Tables

def list_table(header, rows, widths=None):
    """Return a list-table, every cell as given."""
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        if len(row) != len(header):
            raise ValueError(f"row {row} does not fit the header {header}")
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}".rstrip())
    return "\n".join(lines)


def ps(value):
    return f"{value:.1f}"


def um(value):
    return f"{value:.3f}"


# Routed database

def read_database(odb_path):
    """Return the outline, the macros, every pin and the supply straps of the routed top."""
    from openroad import Design, Tech

    if not odb_path.is_file():
        raise Unreadable(f"{odb_path} does not exist")
    # Keep the technology referenced, since the design reads into it
    tech = Tech()
    design = Design(tech)
    design.readDb(str(odb_path))
    block = design.getBlock()
    dbu = block.getDefUnits()
    die = block.getDieArea()
    result = {"die": (die.xMin() / dbu, die.yMin() / dbu, die.xMax() / dbu, die.yMax() / dbu),
              "tiles": {}, "srams": [], "pins": {}, "supply_pins": {}, "straps": {}}

    # Read the macros
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        box = inst.getBBox()
        entry = {"name": inst.getName().replace("\\", ""), "master": master.getName(), "orient": inst.getOrient(),
                 "box": (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)}
        if master.getName() == "lane_tile":
            match = re.match(r"g_lane\[(\d+)\]", entry["name"])
            if not match:
                raise Unreadable(f"{odb_path}: tile {entry['name']} carries no lane number")
            result["tiles"][int(match.group(1))] = entry
        else:
            result["srams"].append(entry)

    # Read the pins, each with its edge
    for bterm in block.getBTerms():
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            raise Unreadable(f"{odb_path}: port {bterm.getName()} has no pin")
        if bterm.getSigType() in ("POWER", "GROUND"):
            result["supply_pins"][bterm.getName()] = [
                (box.getTechLayer().getName(), box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu,
                 box.yMax() / dbu) for box in boxes]
            continue
        box = boxes[0]
        if box.yMax() == die.yMax():
            edge = "north"
        elif box.yMin() == die.yMin():
            edge = "south"
        elif box.xMin() == die.xMin():
            edge = "west"
        elif box.xMax() == die.xMax():
            edge = "east"
        else:
            raise Unreadable(f"{odb_path}: pin {bterm.getName()} is on no edge of the die")
        result["pins"][bterm.getName()] = {
            "layer": box.getTechLayer().getName(), "edge": edge, "x": (box.xMin() + box.xMax()) / 2 / dbu,
            "size": ((box.xMax() - box.xMin()) / dbu, (box.yMax() - box.yMin()) / dbu)}

    # Read the supply straps, leaving out the short shapes of via stacks
    for net_name in ("VDD", "VSS"):
        net = block.findNet(net_name)
        if net is None:
            raise Unreadable(f"{odb_path}: no net {net_name}")
        by_layer = collections.defaultdict(list)
        for wire in net.getSWires():
            for box in wire.getWires():
                if box.isVia():
                    continue
                width = min(box.xMax() - box.xMin(), box.yMax() - box.yMin()) / dbu
                length = max(box.xMax() - box.xMin(), box.yMax() - box.yMin()) / dbu
                if length < 5.0:
                    continue
                vertical = (box.yMax() - box.yMin()) > (box.xMax() - box.xMin())
                centre = (box.xMin() + box.xMax()) / 2 / dbu if vertical else (box.yMin() + box.yMax()) / 2 / dbu
                by_layer[box.getTechLayer().getName()].append((vertical, width, round(centre, 3)))
        result["straps"][net_name] = dict(by_layer)
    return result


def lane_pin_rows(database):
    """Return one row per lane: orientation, tile extent, PCS and DAC pins in symbol order."""
    tiles = database["tiles"]
    pins = database["pins"]
    if sorted(tiles) != list(range(16)):
        raise Unreadable(f"the routed top holds tiles {sorted(tiles)}, not lanes 0 to 15")
    rows = []
    for lane in range(16):
        tile = tiles[lane]
        spans = {}
        for bus, bits, edge in (("pcs_data", 2, "north"), ("dac_code", 6, "south")):
            centres = []
            for symbol in range(96):
                xs = []
                for bit in range(bits):
                    name = f"{bus}[{lane * 96 * bits + symbol * bits + bit}]"
                    if name not in pins:
                        raise Unreadable(f"the routed top has no pin {name}")
                    if pins[name]["edge"] != edge:
                        raise Unreadable(f"pin {name} is on the {pins[name]['edge']} edge, not the {edge}")
                    xs.append(pins[name]["x"])
                centres.append(sum(xs) / bits)
            steps = [after - before for before, after in zip(centres, centres[1:])]
            if all(step > 0 for step in steps):
                order = "west to east"
            elif all(step < 0 for step in steps):
                order = "east to west"
            else:
                raise Unreadable(f"lane {lane}: {bus} symbols are not in order along the edge")
            first = pins[f"{bus}[{lane * 96 * bits}]"]["x"]
            last = pins[f"{bus}[{lane * 96 * bits + 96 * bits - 1}]"]["x"]
            spans[bus] = (first, last, order)
        if spans["pcs_data"][2] != spans["dac_code"][2]:
            raise Unreadable(f"lane {lane}: PCS and DAC pins run in opposite orders")
        valid = pins.get(f"pcs_valid[{lane}]")
        if valid is None or valid["edge"] != "north":
            raise Unreadable(f"pcs_valid[{lane}] is not on the north edge")
        box = tile["box"]
        rows.append([str(lane), f"``{tile['orient']}``", f"{um(box[0])} to {um(box[2])}",
                     f"{um(spans['pcs_data'][0])} to {um(spans['pcs_data'][1])}", um(valid["x"]),
                     f"{um(spans['dac_code'][0])} to {um(spans['dac_code'][1])}", spans["pcs_data"][2]])
    return rows


def outline_rows(database):
    """Return the outline's sizes, read from the placed tiles."""
    tiles = database["tiles"]
    x0, y0, x1, y1 = database["die"]
    boxes = [tiles[lane]["box"] for lane in range(16)]
    widths = {round(box[2] - box[0], 3) for box in boxes}
    heights = {round(box[3] - box[1], 3) for box in boxes}
    bottoms = {round(box[1], 3) for box in boxes}
    tops = {round(box[3], 3) for box in boxes}
    if len(widths) != 1 or len(heights) != 1 or len(bottoms) != 1 or len(tops) != 1:
        raise Unreadable("the tiles differ in size or do not stand in one row")
    pitches = {round(boxes[lane + 1][0] - boxes[lane][0], 3) for lane in list(range(7)) + list(range(8, 15))}
    channels = {round(boxes[lane + 1][0] - boxes[lane][2], 3) for lane in list(range(7)) + list(range(8, 15))}
    if len(pitches) != 1 or len(channels) != 1:
        raise Unreadable(f"the lane pitch is not uniform: {sorted(pitches)}")
    width = widths.pop()
    height = heights.pop()
    return [
        ["Die", f"{um(x1 - x0)} x {um(y1 - y0)} um, {(x1 - x0) * (y1 - y0) / 1e6:.4f} mm2"],
        ["Tile outline", f"{um(width)} x {um(height)} um, 16 copies in one row from y = {um(bottoms.pop())} "
                         f"to {um(tops.pop())} um"],
        ["Lane pitch within each half", f"{um(pitches.pop())} um"],
        ["Channel between tiles", f"{um(channels.pop())} um"],
        ["South and north channels", f"{um(boxes[0][1] - y0)} and {um(y1 - boxes[0][3])} um"],
        ["Row ends", f"tile 0 starts {um(boxes[0][0] - x0)} um from the west edge, tile 15 ends "
                     f"{um(x1 - boxes[15][2])} um from the east edge"],
        ["Top region with its two channels", f"x = {um(boxes[7][2])} to {um(boxes[8][0])} um "
                                             f"({um(boxes[8][0] - boxes[7][2])} um), between lanes 7 and 8"],
    ]


def sram_rows(database):
    srams = sorted(database["srams"], key=lambda entry: entry["name"])
    if len(srams) != 3:
        raise Unreadable(f"the routed top holds {len(srams)} SRAMs, not 3")
    return [[f"``{entry['name']}``", f"``{entry['master']}``", f"``{entry['orient']}``",
             f"({um(entry['box'][0])}, {um(entry['box'][1])})", f"({um(entry['box'][2])}, {um(entry['box'][3])})"]
            for entry in srams]


def top_pin_rows(database):
    """Return the top region's pins west to east, grouped into runs of one bus."""
    pins = [(entry["x"], name, entry["layer"]) for name, entry in database["pins"].items()
            if not re.match(r"(pcs_data|pcs_valid|dac_code)\[", name)]
    if not pins:
        raise Unreadable("the routed top has no pins besides the lane pins")
    off_edge = [name for name, entry in database["pins"].items()
                if entry["edge"] != "north" and not name.startswith("dac_code[")]
    if off_edge:
        raise Unreadable(f"pins off the north edge: {', '.join(off_edge[:5])}")
    if "clk" not in database["pins"]:
        raise Unreadable("the routed top has no clk pin")
    pins.sort()
    runs = []
    for x, name, layer in pins:
        base = re.sub(r"\[\d+\]$", "", name)
        if runs and runs[-1]["base"] == base and runs[-1]["layer"] == layer and base != name:
            runs[-1]["names"].append(name)
            runs[-1]["last_x"] = x
        else:
            runs.append({"base": base, "layer": layer, "names": [name], "first_x": x, "last_x": x})
    rows = []
    for run in runs:
        names = run["names"]
        label = f"``{names[0]}``" if len(names) == 1 else f"``{names[0]}`` to ``{names[-1]}``"
        place = um(run["first_x"]) if len(names) == 1 else f"{um(run['first_x'])} to {um(run['last_x'])}"
        rows.append([label, str(len(names)), run["layer"], place])
    return rows


def pin_shape_rows(database):
    by_edge = collections.defaultdict(lambda: {"count": 0, "layers": collections.Counter(), "sizes": set()})
    for entry in database["pins"].values():
        group = by_edge[entry["edge"]]
        group["count"] += 1
        group["layers"][entry["layer"]] += 1
        group["sizes"].add((round(entry["size"][0], 3), round(entry["size"][1], 3)))
    rows = []
    for edge in ("north", "south", "east", "west"):
        if edge not in by_edge:
            continue
        group = by_edge[edge]
        layers = ", ".join(f"{count} on {layer}" for layer, count in sorted(group["layers"].items()))
        sizes = ", ".join(f"{um(w)} x {um(h)}" for w, h in sorted(group["sizes"]))
        rows.append([edge, str(group["count"]), layers, sizes])
    return rows


def pitch_of(centres):
    """Return the most common spacing of a set of strap centres, or None for one strap."""
    unique = sorted(set(centres))
    if len(unique) < 2:
        return None
    steps = [round(after - before, 3) for before, after in zip(unique, unique[1:])]
    return collections.Counter(steps).most_common(1)[0][0]


def supply_pin_rows(database, lef_path):
    rows = []
    pins = database["supply_pins"]
    for net in ("VDD", "VSS"):
        if net not in pins:
            raise Unreadable(f"the routed top has no {net} pin")
        shapes = pins[net]
        layers = {shape[0] for shape in shapes}
        widths = {round(shape[3] - shape[1], 3) for shape in shapes}
        if len(layers) != 1 or len(widths) != 1:
            raise Unreadable(f"{net} pins use several layers or widths: {sorted(layers)}, {sorted(widths)}")
        pitch = pitch_of([(shape[1] + shape[3]) / 2 for shape in shapes])
        spans = {(round(shape[2], 3), round(shape[4], 3)) for shape in shapes}
        span = " and ".join(f"y = {um(low)} to {um(high)} um" for low, high in sorted(spans))
        rows.append(["``jablonec_thp``", net, layers.pop(), str(len(shapes)), f"{um(widths.pop())} um",
                     f"{um(pitch)} um" if pitch else "", f"from x = {um(min(s[1] for s in shapes))} um, {span}"])

    # Read the tile's supply pins from its abstract
    text = read_text(lef_path)
    for net in ("VDD", "VSS"):
        block = search(rf"^\s*PIN {net}\b(.*?)^\s*END {net}\b", text, lef_path, f"PIN {net}", re.S)
        body = block.group(1)
        layers = re.findall(r"LAYER (\S+) ;", body)
        rects = [tuple(float(value) for value in rect)
                 for rect in re.findall(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", body)]
        if not rects or len(set(layers)) != 1:
            raise Unreadable(f"{lef_path}: PIN {net} is not one layer of rectangles")
        widths = {round(rect[2] - rect[0], 3) for rect in rects}
        if len(widths) != 1:
            raise Unreadable(f"{lef_path}: PIN {net} has straps of several widths")
        pitch = pitch_of([(rect[0] + rect[2]) / 2 for rect in rects])
        spans = {(rect[1], rect[3]) for rect in rects}
        span = " and ".join(f"y = {um(low)} to {um(high)} um" for low, high in sorted(spans))
        rows.append(["``lane_tile``", net, layers[0], str(len(rects)), f"{um(widths.pop())} um",
                     f"{um(pitch)} um" if pitch else "", f"tile frame, {span}"])
    return rows


def grid_rows(database):
    rows = []
    straps = database["straps"]
    for layer in sorted(set(straps["VDD"]) | set(straps["VSS"]), key=lambda name: int(name[1:])):
        cells = []
        for net in ("VDD", "VSS"):
            entries = straps[net].get(layer, [])
            if not entries:
                raise Unreadable(f"{net} has no strap on {layer}")
            cells.append(entries)
        entries = cells[0]
        vertical = {entry[0] for entry in entries}
        widths = {entry[1] for entry in entries}
        if len(vertical) != 1:
            raise Unreadable(f"VDD straps on {layer} run both ways")
        pitch = pitch_of([entry[2] for entry in entries])
        rows.append([layer, "vertical" if vertical.pop() else "horizontal",
                     ", ".join(f"{um(width)}" for width in sorted(round(width, 3) for width in widths)),
                     um(pitch) if pitch else "", str(len({entry[2] for entry in entries})),
                     str(len({entry[2] for entry in cells[1]}))])
    return rows


# Flat timing

def read_flat(build):
    """Return each mode and corner's figures, per-holder insertion, reference arrivals and verdict."""
    flat = {}
    log_path = build / "signoff" / "flat-timing.log"
    log = read_text(log_path)
    for mode in MODES:
        for corner in CORNERS:
            folder = build / "analysis" / "flat" / "routed" / f"{mode}_{corner}"
            figures_path = folder / "figures.txt"
            figures = {}
            for line in read_text(figures_path).splitlines():
                parts = line.split()
                if len(parts) != 2:
                    raise Unreadable(f"{figures_path}: line not understood: {line}")
                try:
                    figures[parts[0]] = float(parts[1])
                except ValueError:
                    raise Unreadable(f"{figures_path}: line not understood: {line}")
            needed = ["setup_wns_ps", "setup_tns_ps", "setup_failing_endpoints", "hold_wns_ps",
                      "hold_failing_endpoints", "clk_insertion_ps", "clk_least_ps", "clk_skew_ps",
                      "ring_clk_insertion_ps", "ring_clk_least_ps", "ring_clk_skew_ps"]
            absent = [name for name in needed if name not in figures]
            if absent:
                raise Unreadable(f"{figures_path}: no {', '.join(absent)}")

            # Read the least and most late arrival of each holder
            insertion_path = folder / "clock_insertion.rpt"
            holders = {}
            clock = None
            for line in read_text(insertion_path).splitlines():
                if line.startswith("clock "):
                    clock = search(r"^clock (\S+): \d+ register clock pins", line, insertion_path,
                                   "clock line").group(1)
                    holders[clock] = {}
                    continue
                if line.startswith("holder"):
                    continue
                match = re.match(r"^(\S+)\s+(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*$", line)
                if not match or clock is None:
                    raise Unreadable(f"{insertion_path}: line not understood: {line}")
                holders[clock][match.group(1)] = (int(match.group(2)), float(match.group(3)),
                                                  float(match.group(4)))
            expected = {f"g_lane[{lane}].u_tile" for lane in range(16)} | {"top"}
            if set(holders.get("clk", {})) != expected:
                raise Unreadable(f"{insertion_path}: clk holders are not the 16 tiles and the top")

            # Read the clock arrival that the port budgets count from
            references = {}
            for kind in ("setup", "hold"):
                path = folder / f"{kind}_paths.rpt"
                for block in read_text(path).split("Startpoint:")[1:]:
                    launch = re.match(r"\s*\S+ \(input port clocked by (\S+)\)", block)
                    capture = re.search(r"^Endpoint: \S+ \(output port clocked by (\S+)\)", block, re.M)
                    match = re.search(r"^\s+(-?[\d.]+)\s+-?[\d.]+\s+clock network delay \(propagated\)\n"
                                      r"\s+-?[\d.]+\s+-?[\d.]+ [v^]? ?(?:input|output) external delay", block, re.M)
                    port_clock = launch.group(1) if launch else capture.group(1) if capture else None
                    if port_clock is None or match is None:
                        continue
                    references.setdefault((port_clock, kind), set()).add(float(match.group(1)))
            for key, values in references.items():
                if len(values) != 1:
                    raise Unreadable(f"{folder}: {key[0]} port paths count from {sorted(values)}, not one arrival")

            # Read the verdict of the session
            match = search(rf"^flat: (PASS|FAIL) {mode} {corner}\b", log, log_path, f"verdict for {mode} {corner}")
            flat[(mode, corner)] = {"figures": figures, "holders": holders,
                                    "references": {key: values.pop() for key, values in references.items()},
                                    "verdict": match.group(1)}
    return flat


def insertion_rows(flat):
    rows = []
    holders = [(f"lane {lane}", f"g_lane[{lane}].u_tile") for lane in range(16)]
    holders.append(("top's registers and SRAMs", "top"))
    for label, holder in holders:
        row = [label]
        for corner in CORNERS:
            for mode in MODES:
                count, least, most = flat[(mode, corner)]["holders"]["clk"][holder]
                row.append(f"{ps(least)} to {ps(most)}")
        rows.append(row)
    return rows


def flat_rows(flat):
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            entry = flat[(mode, corner)]
            figures = entry["figures"]
            rows.append([mode, CORNERS[corner], ps(figures["setup_wns_ps"]),
                         f"{figures['setup_failing_endpoints']:.0f}", ps(figures["hold_wns_ps"]),
                         f"{ps(figures['clk_least_ps'])} to {ps(figures['clk_insertion_ps'])}",
                         ps(figures["clk_skew_ps"]),
                         f"{ps(figures['ring_clk_least_ps'])} to {ps(figures['ring_clk_insertion_ps'])}",
                         entry["verdict"]])
    return rows


def reference_rows(flat, reports):
    rows = []
    for mode in MODES:
        for clock, corner, kind, side in (("clk", "slow", "setup", "late"), ("clk", "fast", "hold", "early"),
                                          ("ring_clk", "slow", "setup", "late")):
            references = flat[(mode, corner)]["references"]
            if (clock, kind) not in references:
                raise Unreadable(f"flat timing's {kind} paths in {mode} at {corner} hold no port path of {clock}")
            name = f"clock_arrival_{clock}_{mode}_{CORNERS[corner]}_ns"
            figures = reports["jablonec_thp"]["figures"]
            if name not in figures:
                raise Unreadable(f"the top's sign-off report has no {name}")
            rows.append([mode, CORNERS[corner], f"``{clock}``", f"{kind} ({side} arrival)",
                         ps(references[(clock, kind)]), ps(figures[name] * 1000)])
    return rows


def port_spread_rows(build):
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            path = build / "own_checks" / "jablonec_thp" / f"clock_{mode}_{corner}.txt"
            match = search(r"^(PASS|FAIL) port-register spread: (\d+) registers of 16 tiles, mean (-?[\d.]+) ps, "
                           r"farthest ([-+]?[\d.]+) ps at lane (\d+)", read_text(path), path, "port-register spread")
            rows.append([mode, CORNERS[corner], match.group(2), match.group(3), match.group(4),
                         f"lane {match.group(5)}", match.group(1)])
    return rows


# Power

def power_rows(build):
    path = build / "analysis" / "power" / "routed" / "typical" / "summary.json"
    summary = read_json(path)
    try:
        loads = summary["loads"]
        full = loads["full"]["cells_mw"]
        rows = []
        for load in LOADS:
            entry = loads[load]
            share = 100 * entry["cells_mw"] / full
            limit = POWER_LIMITS[load]
            rows.append([LOAD_NAMES[load], f"{entry['cells_mw']:.1f}", f"{share:.1f}%",
                         f"at most {limit:.0f}%" if limit else "", f"{entry['tiles_mw']:.1f}",
                         f"{entry['tile_min_mw']:.2f} to {entry['tile_max_mw']:.2f}", f"{entry['top_cells_mw']:.1f}",
                         f"{entry['clock_mw']:.1f}", f"{entry['leakage_mw']:.2f}", f"{entry['sram_mw']:.1f}"])
        windows = []
        for load in LOADS:
            start, end = summary["windows_ns"][load]
            coverage = summary["coverage"][load]
            windows.append([LOAD_NAMES[load], f"{start:.3f} to {end:.3f}", f"{(end - start) / PERIOD_NS:.0f}",
                            f"{coverage['pins_annotated']} of {coverage['pins']}"])
        if summary["stage"] != "routed":
            raise Unreadable(f"{path}: figures of the {summary['stage']} views, not the routed ones")
    except (KeyError, TypeError, ValueError, ZeroDivisionError) as error:
        raise Unreadable(f"{path}: field missing or unreadable: {error}")
    return rows, windows


def gated_rows(build):
    figures = {}
    for level in LEVELS:
        path = build / "own_checks" / level / "cell_mix.json"
        data = read_json(path)
        try:
            figures[level] = (int(data["flops"]), int(data["gated"]), data["ungated_by_port"],
                              int(data["macros"].get("lane_tile", 0)))
        except (KeyError, TypeError, ValueError) as error:
            raise Unreadable(f"{path}: field missing or unreadable: {error}")
    tile_flops, tile_gated, tile_ungated, _ = figures["lane_tile"]
    top_flops, top_gated, top_ungated, copies = figures["jablonec_thp"]
    if copies != 16:
        raise Unreadable(f"the top's cell mix counts {copies} tile copies, not 16")

    def ungated(ports):
        return ", ".join(f"{count} on ``{port}``" for port, count in sorted(ports.items())) or "none"

    block_flops = top_flops + copies * tile_flops
    block_gated = top_gated + copies * tile_gated
    return [
        ["``lane_tile``, one copy", str(tile_flops), str(tile_gated), f"{100 * tile_gated / tile_flops:.1f}%",
         ungated(tile_ungated), f"at least {GATED_LIMIT_PCT:.0f}%"],
        ["top's own flops", str(top_flops), str(top_gated), f"{100 * top_gated / top_flops:.1f}%",
         ungated(top_ungated), ""],
        ["whole block (16 tiles and the top)", str(block_flops), str(block_gated),
         f"{100 * block_gated / block_flops:.1f}%", "", f"at least {GATED_LIMIT_PCT:.0f}%"],
    ]


# Sign-off

def read_reports(build):
    reports = {}
    for level in LEVELS:
        path = build / "signoff" / level / "report.json"
        report = read_json(path)
        for key in ("verdict", "checks", "figures", "not_run"):
            if key not in report:
                raise Unreadable(f"{path}: no {key}")
        reports[level] = report
    return reports


def ir_rows(build, reports):
    rows = []
    drops = collections.defaultdict(float)
    for level in LEVELS:
        check = reports[level]["checks"].get("ir")
        if not check or check.get("status") not in ("pass", "fail"):
            raise Unreadable(f"the {level} sign-off report has no judged ir check")
        items = {item["name"]: item for item in check.get("items", [])}
        for rail in ("VDD", "VSS"):
            item = items.get(f"drop/{rail}")
            if item is None:
                raise Unreadable(f"the {level} ir check has no drop/{rail} item")
            match = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)",
                             item["text"])
            if not match:
                raise Unreadable(f"the {level} ir item drop/{rail} is not understood: {item['text']}")
            # Read the power and supply that the analysis used; the ground rail's log gives 0 V
            log_path = build / "signoff" / level / "ir" / f"{rail}.log"
            log = read_text(log_path)
            power = float(search(r"^Total power\s*:\s*(\S+) W", log, log_path, "total power").group(1))
            supply_path = build / "signoff" / level / "ir" / "VDD.log"
            volts = float(search(r"^Supply voltage\s*:\s*(\S+) V", read_text(supply_path), supply_path,
                                 "supply voltage").group(1))
            drop = float(match.group(1))
            drops[rail] += drop
            rows.append([f"``{level}``", rail, f"{drop:.2f}", match.group(3), f"at most {float(match.group(2)):g}%",
                         f"``{match.group(4)}`` at ({match.group(5)}, {match.group(6)})",
                         f"{power * 1000:.1f} mW at {volts:g} V", item["status"].upper()])
    for rail in ("VDD", "VSS"):
        rows.append(["both levels added", rail, f"{drops[rail]:.2f}", "", f"at most {IR_BLOCK_LIMIT_PCT:g}%", "", "",
                     "PASS" if drops[rail] <= IR_BLOCK_LIMIT_PCT else "FAIL"])
    return rows


def signoff_rows(reports):
    rows = []
    for level in LEVELS:
        report = reports[level]
        checks = report["checks"]
        passed = sorted(name for name, check in checks.items() if check["status"] == "pass")
        other = [f"{name} {check['status']} ({'; '.join(check.get('notes', [])) or 'no note'})"
                 for name, check in sorted(checks.items()) if check["status"] != "pass"]
        figures = report["figures"]
        for name in ("setup_slack_ns", "hold_slack_ns"):
            if name not in figures:
                raise Unreadable(f"the {level} sign-off report has no {name}")
        bars = " at the release bars" if report.get("release") else ""
        rows.append([f"``{level}``", f"``SIGNOFF {report['verdict']}``{bars}", f"{len(passed)} of {len(checks)}",
                     "; ".join(other) or "none", ", ".join(report["not_run"]) or "none",
                     ps(figures["setup_slack_ns"] * 1000), ps(figures["hold_slack_ns"] * 1000)])
    return rows


def verdict_rows(build):
    path = build / "signoff" / "summary.txt"
    rows = []
    for line in read_text(path).splitlines():
        if not line.strip():
            continue
        match = re.match(r"^(SIGNOFF \w+ signoff (\S+)( at the release bars)?|(PASS|FAIL) (\S+)(?: \((\S+)\))?)$",
                         line.strip())
        if not match:
            raise Unreadable(f"{path}: line not understood: {line}")
        if match.group(2):
            rows.append([f"``signoff`` on ``{match.group(2)}``",
                         f"``{line.split(' signoff ')[0]}``" + (" at the release bars" if match.group(3) else "")])
        else:
            rows.append([f"``make {match.group(5)}``", match.group(4)])
    return rows


def pending_rows(path):
    """Return the rows of the pending list, which may be empty but must exist."""
    if not path.is_file():
        raise Unreadable(f"{path} does not exist")
    rows = []
    for line in path.read_text(errors="replace").splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        match = re.match(r"^(\S+)\s+(\S.*)$", line)
        if not match:
            raise Unreadable(f"{path}: line not understood: {line}")
        rows.append([f"``{match.group(1)}``", match.group(2).replace("*", "\\*")])
    return rows


# Output

def main():
    parser = argparse.ArgumentParser(description="Write the integration notes' figure tables from a build's reports.")
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build", help="build folder to read")
    parser.add_argument("--run", required=True, help="the runs that made the build, as the records name them")
    parser.add_argument("--commit", required=True, help="the commit of the flow that the build ran")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "doc" / "integration_tables.rst")
    arguments = parser.parse_args()

    # Run under OpenROAD's Python, which reads the database
    try:
        import openroad  # noqa: F401
    except ImportError:
        os.execvp("openroad", ["openroad", "-no_splash", "-threads", "1", "-python", "-exit", __file__]
                  + sys.argv[1:])

    build = arguments.build.resolve()
    print(f"integration tables: reading {build}", flush=True)
    sections = {}
    try:
        # Read the sign-off reports
        reports = read_reports(build)
        print("integration tables: sign-off reports read", flush=True)
        sections["signoff"] = list_table(
            ["Level", "Verdict", "Checks passed", "Checks not applicable", "Not run", "Setup WNS at SS (ps)",
             "Hold WNS at FF (ps)"], signoff_rows(reports))
        sections["verdicts"] = list_table(["Part of ``make signoff``", "Verdict"], verdict_rows(build))
        misses = pending_rows(ROOT / "signoff" / "pending")
        sections["misses"] = (list_table(["Key", "Figure and cause"], misses, widths=[15, 85]) if misses else
                              "No miss stands: ``signoff/pending`` has no row.")
        sections["ir"] = list_table(
            ["Level", "Rail", "Drop (%)", "Drop (mV)", "Limit", "Worst place (um, in the level's frame)",
             "Power and supply of the analysis",
             "Verdict"], ir_rows(build, reports))

        # Read flat timing
        flat = read_flat(build)
        print("integration tables: flat timing read in both modes at both corners", flush=True)
        sections["insertion"] = list_table(
            ["Registers", "SS, func (ps)", "SS, shift (ps)", "FF, func (ps)", "FF, shift (ps)"], insertion_rows(flat))
        sections["flat"] = list_table(
            ["Mode", "Corner", "Setup WNS (ps)", "Setup failing endpoints", "Hold WNS (ps)",
             f"``clk`` insertion (ps, limit {INSERTION_LIMIT_PS:.0f})", f"``clk`` skew (ps, limit {SKEW_LIMIT_PS:.0f})",
             "``ring_clk`` insertion (ps)", "Verdict"], flat_rows(flat))
        sections["reference"] = list_table(
            ["Mode", "Corner", "Clock", "Check", "Flat timing: arrival at the reference register (ps)",
             "Sign-off of the top: mean arrival at the top's registers (ps)"],
            reference_rows(flat, reports))
        sections["port_spread"] = list_table(
            ["Mode", "Corner", "Port registers", "Mean (ps)", f"Farthest from the mean (ps, limit {PORT_SPREAD_LIMIT_PS:.0f})",
             "At", "Verdict"], port_spread_rows(build))

        # Read the power report and the gated flops
        power, windows = power_rows(build)
        print("integration tables: power report and cell mix read", flush=True)
        sections["power"] = list_table(
            ["Load", "Standard cells (mW)", "Share of full load", "Limit", "16 tiles (mW)", "One tile (mW)",
             "Top's own cells (mW)", "Clock network (mW)", "Leakage (mW)", "SRAMs, apart (mW)"], power)
        sections["windows"] = list_table(["Load", "Window (ns)", "``clk`` cycles", "Leaf pins with activity"], windows)
        sections["gated"] = list_table(
            ["Flops of", "Flops", "Behind clock gates", "Share", "Ungated", "Limit"], gated_rows(build))

        # Read the routed database
        odb_path = build / "jablonec_thp" / "final.odb"
        print(f"integration tables: reading {odb_path}", flush=True)
        database = read_database(odb_path)
        sections["outline"] = list_table(["Item", "Figure"], outline_rows(database), widths=[30, 70])
        sections["lanes"] = list_table(
            ["Lane", "Placed", "Tile x (um)", "PCS pins x, symbol 0 to 95 (um)", "``pcs_valid`` x (um)",
             "DAC pins x, symbol 0 to 95 (um)", "Symbol order"], lane_pin_rows(database))
        sections["srams"] = list_table(["SRAM", "Macro", "Placed", "Lower left (um)", "Upper right (um)"],
                                       sram_rows(database))
        sections["top_pins"] = list_table(["Ports, west to east", "Pins", "Layer", "x (um)"], top_pin_rows(database))
        sections["pin_shapes"] = list_table(["Edge", "Pins", "Layers", "Shape, width x depth (um)"],
                                            pin_shape_rows(database))
        sections["supply_pins"] = list_table(
            ["Level", "Net", "Layer", "Straps", "Width", "Pitch", "Extent"],
            supply_pin_rows(database, build / "jablonec_thp" / "tile_views" / "lane_tile.lef"))
        sections["grid"] = list_table(["Layer", "Direction", "Width (um)", "Pitch of one net (um)", "VDD straps",
                                       "VSS straps"], grid_rows(database))
        print("integration tables: routed database read", flush=True)
    except Unreadable as error:
        fail(str(error))

    # Write the tables
    lines = [f".. Written by scripts/integration_tables.py from the reports of run {arguments.run}",
             f".. (flow of commit {arguments.commit}). Do not edit: run the script again on the build.",
             "",
             "JABLONEC-THP integration figures",
             "================================",
             "",
             ".. begin [source]",
             "",
             f"The figures in these tables come from run {arguments.run}, built from commit {arguments.commit}.",
             "",
             ".. end [source]",
             ""]
    for name, table in sections.items():
        lines += [f".. begin [{name}]", "", table, "", f".. end [{name}]", ""]
    arguments.out.write_text("\n".join(lines))
    print(f"integration tables: {len(sections)} tables written to {arguments.out}", flush=True)


if __name__ == "__main__":
    main()
