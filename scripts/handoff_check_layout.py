# Hand-off abstract against the routed block

# Run by scripts/handoff_check.py under openroad -python, which gives the routed top, the kit's technology LEF,
# the abstract and a file for the outline that the GDS check reads.

import json
import os
import re
import sys
from collections import Counter, defaultdict

import odb

routed_path, tech_lef, abstract_lef, outline_json = sys.argv[1:5]
failures = []


def report(text):
    print(f"check: lef: {text}", flush=True)


def failure(text):
    failures.append(text)
    print(f"check: lef: FAIL {text}", flush=True)


def shapes_of(boxes):
    return {(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in boxes}


# Read the routed block
routed = odb.dbDatabase.create()
odb.read_db(routed, routed_path)
block = routed.getChip().getBlock()
die = block.getDieArea()
report(f"routed {block.getName()}: outline {die.xMin()} {die.yMin()} {die.xMax()} {die.yMax()}, "
       f"{len(block.getBTerms())} pins")

# Read the abstract
abstract = odb.dbDatabase.create()
odb.read_lef(abstract, tech_lef)
library = odb.read_lef(abstract, abstract_lef)
masters = list(library.getMasters()) if library else []
if len(masters) != 1:
    failure(f"{abstract_lef} holds {len(masters)} macros, not one")
    sys.stdout.flush()
    os._exit(1)
macro = masters[0]

# Compare name and outline
if macro.getName() != block.getName():
    failure(f"macro {macro.getName()}, routed block {block.getName()}")
if (die.xMin(), die.yMin()) != (0, 0) or (macro.getWidth(), macro.getHeight()) != (die.xMax(), die.yMax()):
    failure(f"size {macro.getWidth()} x {macro.getHeight()} against the outline {die.xMax()} x {die.yMax()}")
else:
    report(f"macro {macro.getName()}, size {macro.getWidth() / 1000:g} x {macro.getHeight() / 1000:g} um as routed")

# Compare the signal pins
terms = {term.getName(): term for term in macro.getMTerms()}
supplies = {"POWER", "GROUND"}
signal_bterms = {term.getName(): term for term in block.getBTerms() if term.getSigType() not in supplies}
signal_mterms = {name for name, term in terms.items() if term.getSigType() not in supplies}
for name in sorted(set(signal_bterms) - signal_mterms):
    failure(f"pin {name} of the routed block is missing")
for name in sorted(signal_mterms - set(signal_bterms)):
    failure(f"pin {name} is not a pin of the routed block")
sides = Counter()
matched = 0
width, height = die.xMax(), die.yMax()
for name in sorted(set(signal_bterms) & signal_mterms):
    bterm = signal_bterms[name]
    mterm = terms[name]
    if bterm.getIoType() != mterm.getIoType():
        failure(f"pin {name} is {mterm.getIoType()} in the abstract, {bterm.getIoType()} routed")
    routed_shapes = shapes_of(box for bpin in bterm.getBPins() for box in bpin.getBoxes())
    abstract_shapes = shapes_of(box for mpin in mterm.getMPins() for box in mpin.getGeometry())
    if routed_shapes != abstract_shapes:
        failure(f"pin {name}: {sorted(abstract_shapes)[:2]} in the abstract, {sorted(routed_shapes)[:2]} routed")
        continue
    matched += 1
    for layer, x_low, y_low, x_high, y_high in abstract_shapes:
        side = ("north" if y_high == height else "south" if y_low == 0 else "west" if x_low == 0
                else "east" if x_high == width else "inside")
        if side == "inside":
            failure(f"pin {name} on {layer} does not reach the outline")
        sides[(re.sub(r"\[\d+\]$", "", name), side, layer)] += 1
report(f"{matched} of {len(signal_bterms)} routed signal pins match in layer and shape, by side and layer:")
for (group, side, layer), count in sorted(sides.items()):
    report(f"  {group:16s} {side:6s} {layer:3s} {count:5d}")

# Compare the power pins with the M8 and M9 straps
for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
    term = terms.get(name)
    net = block.findNet(name)
    if term is None or net is None:
        failure(f"power pin {name} missing from the abstract or the routed block")
        continue
    if term.getSigType() != use:
        failure(f"power pin {name} is {term.getSigType()}, not {use}")
    straps = {shape for shape in shapes_of(box for swire in net.getSWires() for box in swire.getWires()
                                           if not box.isVia()) if shape[0] in ("M8", "M9")}
    pins = shapes_of(box for mpin in term.getMPins() for box in mpin.getGeometry())
    layers = Counter(shape[0] for shape in pins)
    if set(layers) != {"M8", "M9"} or pins != straps:
        failure(f"power pin {name}: {dict(layers)} shapes, against {len(straps)} M8 and M9 straps routed")
    else:
        report(f"power pin {name}: {layers['M8']} M8 and {layers['M9']} M9 straps, as routed")

# Check the obstructions
routing = [layer.getName() for layer in abstract.getTech().getLayers() if layer.getType() == "ROUTING"]
blocked = defaultdict(list)
for box in macro.getObstructions():
    blocked[box.getTechLayer().getName()].append(box)
wanted = routing[:routing.index("M7") + 1]
above = [layer for layer in routing[routing.index("M7") + 1:] if layer in blocked]
lacking = [layer for layer in wanted if layer not in blocked]
if above or lacking:
    failure(f"obstructions on {sorted(blocked)}: {above} above M7, {lacking} missing")
else:
    report(f"obstructions on {' '.join(layer for layer in routing if layer in blocked)}, none above M7")

# Write the outline and the tile copies for the GDS check
tiles = []
for instance in block.getInsts():
    if instance.getMaster().getName() == "lane_tile":
        box = instance.getBBox()
        tiles.append({"name": instance.getName(), "orient": instance.getOrient(),
                      "box": [box.xMin(), box.yMin(), box.xMax(), box.yMax()]})
with open(outline_json, "w") as output:
    json.dump({"block": block.getName(), "dbu": block.getDbUnitsPerMicron(),
               "outline": [die.xMin(), die.yMin(), die.xMax(), die.yMax()], "tiles": tiles}, output, indent=1)

# Leave with the verdict
# openroad -python turns sys.exit into a traceback and status 1, so the status is set directly.
report("PASS" if not failures else f"FAIL with {len(failures)} failures")
sys.stdout.flush()
os._exit(1 if failures else 0)
