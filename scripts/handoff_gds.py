#!/usr/bin/env python3
# GDS of the whole block
"""Copy the top's judged GDS into the hand-off, once the tile's layout is seen merged into it."""

import argparse
import shutil
import sys
import time
from collections import Counter
from pathlib import Path

import klayout.db as db


def fail(text):
    print(f"gds: FAIL {text}", flush=True)
    sys.exit(1)


def read(path):
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{path} missing or empty")
    layout = db.Layout()
    layout.read(str(path))
    return layout


def content(layout, cell):
    """Count a cell's own shapes by layer, and its child instances by cell name."""
    shapes = Counter()
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = count
    children = Counter(instance.cell.name for instance in cell.each_inst())
    return shapes, children


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top_gds", type=Path)
    parser.add_argument("tile_gds", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--tile", default="lane_tile")
    parser.add_argument("--copies", type=int, default=16)
    args = parser.parse_args()
    started = time.time()

    # Read both layouts
    top = read(args.top_gds)
    tile = read(args.tile_gds)
    print(f"gds: read {args.top_gds} and {args.tile_gds}", flush=True)

    # Find the tile in the top
    tile_tops = tile.top_cells()
    if len(tile_tops) != 1 or tile_tops[0].name != args.tile:
        fail(f"{args.tile_gds} has top cells {[cell.name for cell in tile_tops]}, not {args.tile} alone")
    merged = top.cell(args.tile)
    if merged is None:
        fail(f"{args.top_gds} has no cell {args.tile}")
    copies = sum(1 for cell in top.top_cells() for instance in cell.each_inst() if instance.cell.name == args.tile)
    if copies != args.copies:
        fail(f"{args.top_gds} places {args.tile} {copies} times, not {args.copies}")

    # Compare the merged tile with the tile's own layout
    # Each of the tile's layers must hold as many shapes in the merged cell as in the tile's own GDS, and the cell
    # the same child cells, so the copies carry the judged tile and not an empty abstract.
    merged_shapes, merged_children = content(top, merged)
    own_shapes, own_children = content(tile, tile_tops[0])
    if not merged_shapes:
        fail(f"{args.tile} is empty in {args.top_gds}: the top's GDS was streamed before the tile's GDS existed")
    if merged_shapes != own_shapes or merged_children != own_children:
        differing = sorted(set(merged_shapes) ^ set(own_shapes)
                           | {key for key in merged_shapes if merged_shapes[key] != own_shapes.get(key)})
        fail(f"{args.tile} in {args.top_gds} differs from {args.tile_gds} (layers {differing[:8]}, "
             f"{sum(merged_children.values())} against {sum(own_children.values())} child instances)")
    bbox_merged = merged.dbbox()
    bbox_own = tile_tops[0].dbbox()
    if bbox_merged != bbox_own:
        fail(f"{args.tile} extends over {bbox_merged} in the top, {bbox_own} alone")
    print(f"gds: {args.tile} merged into all {copies} copies: {sum(own_shapes.values())} shapes on "
          f"{len(own_shapes)} layers and {sum(own_children.values())} cell instances, as in {args.tile_gds}", flush=True)

    # Name the cells that hold no layout
    empty = sorted(cell.name for cell in top.each_cell() if cell.is_empty() and cell.name != args.tile)
    if empty:
        print(f"gds: cells without layout in {args.top_gds}: {' '.join(empty)}", flush=True)

    # Copy the judged file as it is
    args.output.parent.mkdir(parents=True, exist_ok=True)
    partial = args.output.with_suffix(".partial")
    shutil.copyfile(args.top_gds, partial)
    partial.rename(args.output)
    print(f"gds: wrote {args.output} ({args.output.stat().st_size / 1e6:.1f} MB) in {time.time() - started:.0f} s",
          flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
