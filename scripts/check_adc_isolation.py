# ADC supply isolation check
#
#   openroad -python -exit scripts/check_adc_isolation.py --level pictor8
import argparse
import sys
from collections import defaultdict
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
import level as levels  # noqa: E402

ANALOG_NETS = ["AVDD", "AVSS"]
ADC_MASTER = "adc_dual10"
ADC_PINS = {"AVDD": "avdd", "AVSS": "avss"}
BUCKET_UM = 50.0
# Shapes of other supplies are collected this far around the ADC supply's own shapes
REACH_UM = 1.0


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def joined(a, b):
    """Overlapping or touching, edges and corners included."""
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def gap_between(a, b):
    """Largest of the x and y gaps between two boxes, 0 where they meet."""
    return max(0, a[0] - b[2], b[0] - a[2], a[1] - b[3], b[1] - a[3])


def via_shapes(via, x, y):
    """Every layer box of a via placed at (x, y)."""
    shapes = []
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is None:
            continue
        shapes.append((layer.getName(), (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)))
    return shapes


def special_shapes(net):
    shapes = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getBlockVia() or box.getTechVia()
                x, y = box.getViaXY()
                for layer, shape in via_shapes(via, x, y):
                    shapes.append((layer, shape, "via " + via.getName()))
            else:
                shapes.append((box.getTechLayer().getName(), rect(box), "strap"))
    return shapes


def routed_shapes(net):
    shapes = []
    wire = net.getWire()
    if wire is None:
        return shapes
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path, piece = odb.dbWirePath(), odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                placed, own = shape.getBox(), via.getBBox()
                for layer, part in via_shapes(via, placed.xMin() - own.xMin(), placed.yMin() - own.yMin()):
                    shapes.append((layer, part, "wire via"))
            else:
                shapes.append((shape.getTechLayer().getName(), rect(shape.getBox()), "wire"))
    return shapes


def pin_shapes(iterm):
    inst = iterm.getInst().getName()
    pin = iterm.getMTerm().getName()
    return [(layer.getName(), rect(box), f"pin {inst}/{pin}") for layer, box in iterm.getGeometries()]


def port_shapes(bterm):
    shapes = []
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            shapes.append((box.getTechLayer().getName(), rect(box), f"port {bterm.getName()}"))
    return shapes


def is_pad(master):
    return master.isPad() or master.getType().startswith("PAD")


def is_bond(master):
    return master.getType() == "COVER" or "bondpad" in master.getName()


def check_connections(block, analog, others):
    """Pins on the ADC supply: the ADC's own supply pin, pad terminals and bond pads alone."""
    faults = []
    pads_of = defaultdict(set)
    bonds = [inst for inst in block.getInsts() if is_bond(inst.getMaster())]
    for net_name in analog:
        net = block.findNet(net_name)
        for iterm in net.getITerms():
            inst = iterm.getInst()
            master = inst.getMaster()
            mterm = iterm.getMTerm()
            where = f"{inst.getName()}/{mterm.getName()} ({master.getName()})"
            if master.getName() == ADC_MASTER:
                if mterm.getName() != ADC_PINS[net_name]:
                    faults.append(f"{net_name} reaches {where}, not the ADC's {ADC_PINS[net_name]} pin")
            elif is_bond(master):
                continue
            elif is_pad(master):
                if mterm.getSigType() in ("POWER", "GROUND"):
                    faults.append(f"{net_name} is on the ring supply pin {where}, which abuts the ring")
                else:
                    pads_of[net_name].add(inst.getName())
            else:
                faults.append(f"{net_name} reaches {where}, which is neither the ADC nor a pad")

    # A pad is shared when its terminal side or its bond pad carries an ADC supply and another supply.
    # The ring's own supply pins run through every pad cell, so they are judged above, not here.
    for inst in block.getInsts():
        master = inst.getMaster()
        if not is_pad(master):
            continue
        terminal = set()
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is not None and iterm.getMTerm().getSigType() not in ("POWER", "GROUND"):
                terminal.add(net.getName())
        bonded = set()
        outline = rect(inst.getBBox())
        for bond in bonds:
            if joined(outline, rect(bond.getBBox())):
                bonded.update(iterm.getNet().getName() for iterm in bond.getITerms() if iterm.getNet())
        # A supply pad cell joins its bond pad to one of its ring pins inside the cell
        if bonded & set(analog) - terminal:
            faults.append(f"bond pad of {inst.getName()} ({master.getName()}) carries "
                          f"{', '.join(sorted(bonded & set(analog) - terminal))}, which the pad cell does not take")
        terminal |= bonded
        if terminal & set(analog) and terminal & set(others):
            faults.append(f"pad {inst.getName()} ({master.getName()}) joins "
                          f"{', '.join(sorted(terminal & set(analog)))} and {', '.join(sorted(terminal & set(others)))}")
        if len(terminal & set(analog)) > 1:
            faults.append(f"pad {inst.getName()} joins {' and '.join(sorted(terminal & set(analog)))}")

    for net_name in analog:
        pads = sorted(pads_of[net_name])
        print(f"check_adc_isolation: {net_name} pads {', '.join(pads) if pads else 'none'}", flush=True)
        if not pads:
            faults.append(f"{net_name} has no pad of its own")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", nargs="?", help="final database (.odb), by default the level's")
    levels.add_argument(parser)
    args = parser.parse_args()
    level = levels.from_arguments(args)
    args.layout = args.layout or str(level.build / "6_final.odb")

    level.announce("check_adc_isolation", layout=args.layout)
    db = odb.read_db(odb.dbDatabase.create(), args.layout)
    if db is None or db.getChip() is None:
        print(f"check_adc_isolation: FAIL, cannot read {args.layout}")
        return 1
    block = db.getChip().getBlock()
    if fault := level.foreign(block.getName()):
        print(f"check_adc_isolation: FAIL, {args.layout} {fault}")
        return 1
    units = block.getDbUnitsPerMicron()

    for name in ANALOG_NETS:
        if block.findNet(name) is None:
            print(f"check_adc_isolation: FAIL, no net {name}")
            return 1
    others = sorted(net.getName() for net in block.getNets()
                    if net.getSigType() in ("POWER", "GROUND") and net.getName() not in ANALOG_NETS)
    print(f"check_adc_isolation: {', '.join(ANALOG_NETS)} against {', '.join(others)}", flush=True)
    if not {"VDD", "VSS"} <= set(others):
        print("check_adc_isolation: FAIL, the core supplies VDD and VSS are not both in the database")
        return 1

    # Pads and pins on the ADC supply
    faults = check_connections(block, ANALOG_NETS, others)

    # Collect the ADC supply's shapes
    analog_shapes = []
    for name in ANALOG_NETS:
        net = block.findNet(name)
        shapes = special_shapes(net) + routed_shapes(net)
        for iterm in net.getITerms():
            shapes += pin_shapes(iterm)
        for bterm in net.getBTerms():
            shapes += port_shapes(bterm)
        if not shapes:
            print(f"check_adc_isolation: FAIL, {name} has no shapes")
            return 1
        analog_shapes += [(name, *shape) for shape in shapes]
        print(f"check_adc_isolation: {name} has {len(shapes)} shapes", flush=True)

    # Collect other supplies' shapes near them
    reach = round(REACH_UM * units)
    area = (min(s[2][0] for s in analog_shapes) - reach, min(s[2][1] for s in analog_shapes) - reach,
            max(s[2][2] for s in analog_shapes) + reach, max(s[2][3] for s in analog_shapes) + reach)
    nearby = []
    for name in others:
        net = block.findNet(name)
        shapes = special_shapes(net) + routed_shapes(net)
        for bterm in net.getBTerms():
            shapes += port_shapes(bterm)
        nearby += [(name, *shape) for shape in shapes if joined(shape[1], area)]
    for inst in block.getInsts():
        if not joined(rect(inst.getBBox()), area):
            continue
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is not None and net.getName() in others:
                nearby += [(net.getName(), *shape) for shape in pin_shapes(iterm) if joined(shape[1], area)]
    print(f"check_adc_isolation: {len(nearby)} shapes of other supplies within "
          f"({area[0] / units:.1f}, {area[1] / units:.1f}) to ({area[2] / units:.1f}, {area[3] / units:.1f}) um", flush=True)

    # Compare shapes on one layer, bucketed by position
    size = round(BUCKET_UM * units)
    buckets = defaultdict(list)
    for entry in nearby + analog_shapes:
        _net, layer, box, _what = entry
        for bx in range(box[0] // size, box[2] // size + 1):
            for by in range(box[1] // size, box[3] // size + 1):
                buckets[(layer, bx, by)].append(entry)
    seen = set()
    closest = None
    for net, layer, box, what in analog_shapes:
        for bx in range(box[0] // size, box[2] // size + 1):
            for by in range(box[1] // size, box[3] // size + 1):
                for other, _layer, other_box, other_what in buckets[(layer, bx, by)]:
                    if other == net:
                        continue
                    gap = gap_between(box, other_box)
                    if closest is None or gap < closest[0]:
                        closest = (gap, layer, net, other)
                    key = tuple(sorted([(net, box), (other, other_box)]))
                    if gap > 0 or key in seen:
                        continue
                    seen.add(key)
                    faults.append(f"{net} {what} and {other} {other_what} meet on {layer} at "
                                  f"({max(box[0], other_box[0]) / units:.2f}, {max(box[1], other_box[1]) / units:.2f}) um")
    print(f"check_adc_isolation: {len(analog_shapes)} ADC supply shapes compared, {len(seen)} joined to another supply",
          flush=True)
    if closest is not None:
        gap, layer, net, other = closest
        print(f"check_adc_isolation: closest approach {gap / units:.3f} um on {layer}, {net} to {other}", flush=True)

    for fault in faults[:20]:
        print(f"  {fault}")
    if len(faults) > 20:
        print(f"  and {len(faults) - 20} more")
    if faults:
        print(f"check_adc_isolation: FAIL, {len(faults)} joins between the ADC supply and another supply")
        return 1
    print("check_adc_isolation: PASS")
    return 0


sys.exit(main())
