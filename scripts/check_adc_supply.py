# ADC supply drop check
#
#   openroad -python -exit scripts/check_adc_supply.py --level pictor8
import argparse
import csv
import os
import sys
from pathlib import Path

import numpy as np
import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
import level as levels  # noqa: E402

SUPPLY_V = 1.2
CURRENT_A = 9e-3
LIMIT_PCT = 2.0
NETS = {"AVDD": SUPPLY_V, "AVSS": 0.0}
ADC = "u_adc"


def from_signoff(folder):
    """The drop at the ADC in each net's voltage file, or None where a file is missing."""
    drops = {}
    for net, nominal in NETS.items():
        path = os.path.join(folder, f"{net}.voltage.csv")
        if not os.path.exists(path):
            return None
        with open(path, newline="") as handle:
            rows = [row for row in csv.DictReader(handle) if row["Instance"].replace("\\", "") == ADC]
        if not rows:
            sys.exit(f"check_adc_supply: FAIL, {path} has no row for {ADC}")
        drops[net] = max(abs(float(row["Voltage"]) - nominal) for row in rows)
        print(f"check_adc_supply: {net} read from {path}", flush=True)
    return drops


class Network:
    """Nodes on the net's shapes and the conductances between them."""

    def __init__(self):
        self.nodes = []
        self.edges = []

    def node(self, point):
        self.nodes.append(point)
        return len(self.nodes) - 1

    def resistor(self, a, b, ohms):
        self.edges.append((a, b, max(ohms, 1e-6)))

    def solve(self, grounded, load, current):
        """Drop at the load node with the grounded nodes held at 0 V."""
        size = len(self.nodes)
        matrix = np.zeros((size, size))
        for a, b, ohms in self.edges:
            g = 1.0 / ohms
            matrix[a, a] += g
            matrix[b, b] += g
            matrix[a, b] -= g
            matrix[b, a] -= g
        injected = np.zeros(size)
        injected[load] = current
        free = [index for index in range(size) if index not in grounded]
        reduced = matrix[np.ix_(free, free)]
        voltages = np.linalg.solve(reduced, injected[free])
        return voltages[free.index(load)]


def overlap(a, b):
    x0, y0 = max(a[0], b[0]), max(a[1], b[1])
    x1, y1 = min(a[2], b[2]), min(a[3], b[3])
    if x0 > x1 or y0 > y1:
        return None
    return ((x0 + x1) / 2, (y0 + y1) / 2)


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def from_straps(block):
    """The drop at the ADC on each net's straps, solved as resistors with the pads held ideal."""
    tech = block.getDataBase().getTech()
    drops = {}
    for name in NETS:
        net = block.findNet(name)
        if net is None:
            sys.exit(f"check_adc_supply: FAIL, no net {name}")
        wires, vias = [], []
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getBlockVia() or box.getTechVia()
                    cuts = [shape for shape in via.getBoxes() if shape.getTechLayer().getType() == "CUT"]
                    if box.getBlockVia() and via.hasParams():
                        params = via.getViaParams()
                        count = params.getNumCutRows() * params.getNumCutCols()
                    else:
                        count = len(cuts)
                    x, y = box.getViaXY()
                    vias.append((cuts[0].getTechLayer(), count, (x, y)))
                else:
                    wires.append((box.getTechLayer().getName(), rect(box)))
        if not wires:
            sys.exit(f"check_adc_supply: FAIL, {name} has no straps")

        network = Network()
        points = [[] for _ in wires]

        def attach(index, point):
            node = network.node(point)
            points[index].append(node)
            return node

        # Joins between touching shapes of one layer
        for i, (layer, a) in enumerate(wires):
            for j in range(i + 1, len(wires)):
                if wires[j][0] == layer and (point := overlap(a, wires[j][1])):
                    network.resistor(attach(i, point), attach(j, point), 0.0)

        # Via arrays between the layers below and above their cuts
        for cut_layer, count, (x, y) in vias:
            below, above = cut_layer.getLowerLayer().getName(), cut_layer.getUpperLayer().getName()
            ends = [next((i for i, (layer, box) in enumerate(wires) if layer == side and overlap(box, (x, y, x, y))), None)
                    for side in (below, above)]
            if None in ends:
                continue
            network.resistor(attach(ends[0], (x, y)), attach(ends[1], (x, y)), cut_layer.getResistance() / count)

        # Pads hold their pins ideal; the ADC's pins are one node that draws the current
        grounded, loads = set(), []
        for iterm in net.getITerms():
            inst = iterm.getInst()
            for shape_layer, shape in iterm.getGeometries():
                layer = shape_layer.getName()
                for i, (on, box) in enumerate(wires):
                    if on == layer and (point := overlap(box, rect(shape))):
                        node = attach(i, point)
                        if inst.getName() == ADC:
                            loads.append(node)
                        elif inst.getMaster().isPad():
                            grounded.add(node)
        if not grounded or not loads:
            sys.exit(f"check_adc_supply: FAIL, {name} straps reach {len(grounded)} pad and {len(loads)} ADC pin points")
        load = network.node((0, 0))
        for node in loads:
            network.resistor(node, load, 0.0)

        # Each strap conducts along its length between the points on it
        for i, (layer, box) in enumerate(wires):
            sheet = tech.findLayer(layer).getResistance()
            along_x = box[2] - box[0] >= box[3] - box[1]
            width = (box[3] - box[1]) if along_x else (box[2] - box[0])
            ordered = sorted(points[i], key=lambda node: network.nodes[node][0 if along_x else 1])
            for a, b in zip(ordered, ordered[1:]):
                length = abs(network.nodes[b][0 if along_x else 1] - network.nodes[a][0 if along_x else 1])
                network.resistor(a, b, sheet * length / width)

        drops[name] = network.solve(grounded, load, CURRENT_A)
        print(f"check_adc_supply: {name} from {len(wires)} strap shapes, {len(vias)} via arrays, "
              f"{len(grounded)} pad points", flush=True)
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", nargs="?", help="routed database, by default the level's final database")
    parser.add_argument("--ir", help="folder of sign-off's IR files, by default the level's")
    levels.add_argument(parser)
    args = parser.parse_args()
    level = levels.from_arguments(args)
    args.layout = args.layout or str(level.build / "6_final.odb")
    args.ir = args.ir or str(level.signoff / "ir")
    level.announce("check_adc_supply", layout=args.layout, IR_folder=args.ir)

    drops = from_signoff(args.ir)
    if drops is not None:
        source = f"sign-off's IR files in {args.ir}"
    else:
        print(f"check_adc_supply: no IR files in {args.ir}, solving the straps of {args.layout}", flush=True)
        db = odb.read_db(odb.dbDatabase.create(), args.layout)
        if db is None or db.getChip() is None:
            print(f"check_adc_supply: FAIL, cannot read {args.layout}")
            return 1
        if fault := level.foreign(db.getChip().getBlock().getName()):
            print(f"check_adc_supply: FAIL, {args.layout} {fault}")
            return 1
        drops = from_straps(db.getChip().getBlock())
        source = f"the strap geometry of {args.layout}"

    failed = False
    limit = SUPPLY_V * LIMIT_PCT / 100.0
    for net, drop in drops.items():
        share = 100.0 * drop / SUPPLY_V
        verdict = "pass" if drop <= limit else "FAIL"
        failed |= drop > limit
        print(f"check_adc_supply: {net} drop {1e3 * drop:.2f} mV ({share:.3f}% of {SUPPLY_V} V at "
              f"{1e3 * CURRENT_A:g} mA), limit {LIMIT_PCT:g}%: {verdict}")
    total = sum(drops.values())
    print(f"check_adc_supply: supply lost across both nets {1e3 * total:.2f} mV ({100.0 * total / SUPPLY_V:.3f}%)")
    print(f"check_adc_supply: figures from {source}")
    print("check_adc_supply: FAIL" if failed else "check_adc_supply: PASS")
    return 1 if failed else 0


sys.exit(main())
