# ADC keep-out check on the routed layout
#
#   openroad -python -exit scripts/check_adc_keepout.py --level pictor8
#   openroad -python -exit scripts/check_adc_keepout.py case.def --lef tech.lef cells.lef adc.lef
import argparse
import math
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
import level as levels  # noqa: E402

CELL_KEEPOUT_UM = 40.0
WIRE_KEEPOUT_UM = 20.0
ADC_MASTER = "adc_dual10"


def load(path, lefs):
    db = odb.dbDatabase.create()
    if path.endswith(".odb"):
        db = odb.read_db(db, path)
    else:
        for lef in lefs:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), path)
    block = db.getChip().getBlock()
    return block


def distance(box, other):
    """Distance between two rectangles in database units, 0 where they touch or overlap."""
    dx = max(0, other.xMin() - box.xMax(), box.xMin() - other.xMax())
    dy = max(0, other.yMin() - box.yMax(), box.yMin() - other.yMax())
    return math.hypot(dx, dy)


def wire_boxes(wire):
    """Every wire and via shape of a net's routing, as (layer name, box)."""
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path, piece = odb.dbWirePath(), odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            layer = shape.getTechLayer()
            shapes.append((layer.getName() if layer else "via", shape.getBox()))
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", nargs="?", help="routed database (.odb) or DEF, by default the level's final database")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files, first the technology, when reading a DEF")
    levels.add_argument(parser)
    args = parser.parse_args()
    level = levels.from_arguments(args)
    args.layout = args.layout or str(level.build / "6_final.odb")

    level.announce("check_adc_keepout", layout=args.layout)
    block = load(args.layout, args.lef)
    if fault := level.foreign(block.getName()):
        print(f"check_adc_keepout: FAIL, {args.layout} {fault}")
        return 1
    units = block.getDbUnitsPerMicron()
    adcs = [inst for inst in block.getInsts() if inst.getMaster().getName() == ADC_MASTER]
    if len(adcs) != 1:
        print(f"check_adc_keepout: FAIL, {len(adcs)} instances of {ADC_MASTER}")
        return 1
    adc = adcs[0]
    outline = adc.getBBox()
    own = {iterm.getNet().getName() for iterm in adc.getITerms() if iterm.getNet()}
    print(f"check_adc_keepout: {adc.getName()} at ({outline.xMin() / units:.2f}, {outline.yMin() / units:.2f}) "
          f"to ({outline.xMax() / units:.2f}, {outline.yMax() / units:.2f}), {len(own)} nets of its own", flush=True)
    faults = []

    # Standard cells within the cell keep-out
    cells = 0
    for inst in block.getInsts():
        if not inst.getMaster().isCore():
            continue
        cells += 1
        gap = distance(outline, inst.getBBox()) / units
        if gap < CELL_KEEPOUT_UM - 1e-3:
            faults.append(f"cell {inst.getName()} ({inst.getMaster().getName()}) {gap:.2f} um from the ADC")
    print(f"check_adc_keepout: {cells} standard cells checked against {CELL_KEEPOUT_UM:g} um", flush=True)

    # Signal, clock and supply wiring of other nets within the wire keep-out
    reach = round(WIRE_KEEPOUT_UM * units)
    checked, shapes = 0, 0
    for net in block.getNets():
        if net.getName() in own:
            continue
        checked += 1
        wire = net.getWire()
        if wire is not None:
            for layer, box in wire_boxes(wire):
                shapes += 1
                gap = distance(outline, box)
                if gap < reach - 1:
                    faults.append(f"net {net.getName()} {layer} wire {gap / units:.2f} um from the ADC")
        for swire in net.getSWires():
            for box in swire.getWires():
                shapes += 1
                gap = distance(outline, box)
                if gap < reach - 1:
                    layer = box.getTechLayer().getName() if not box.isVia() else "via"
                    faults.append(f"net {net.getName()} {layer} supply shape {gap / units:.2f} um from the ADC")
    print(f"check_adc_keepout: {shapes} wire shapes of {checked} other nets checked against {WIRE_KEEPOUT_UM:g} um", flush=True)

    for fault in faults[:20]:
        print(f"  {fault}")
    if len(faults) > 20:
        print(f"  and {len(faults) - 20} more")
    if faults:
        print(f"check_adc_keepout: FAIL, {len(faults)} intrusions into the ADC keep-out")
        return 1
    print("check_adc_keepout: PASS")
    return 0


sys.exit(main())
