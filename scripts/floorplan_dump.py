# Placed database as JSON

import json
import sys

import odb

database_path, out_path = sys.argv[-2], sys.argv[-1]
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()


def microns(box):
    return [box.xMin() / units, box.yMin() / units, box.xMax() / units, box.yMax() / units]


def layer_name(layer):
    return layer.getName() if layer else None


def routing_layer(level):
    layer = database.getTech().findRoutingLayer(level) if level else None
    return layer.getName() if layer else None


# Read outline and routing layers
result = {
    "top": block.getName(),
    "die": microns(block.getDieArea()),
    "core": microns(block.getCoreArea()),
    "min_routing_layer": routing_layer(block.getMinRoutingLayer()),
    "max_routing_layer": routing_layer(block.getMaxRoutingLayer()),
    "instances": [],
    "blockages": [],
    "obstructions": [],
    "special_wires": [],
    "ports": [],
}

# Read every instance with its pins and nets
for inst in block.getInsts():
    master = inst.getMaster()
    halo = inst.getHalo()
    pins = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND") and master.getType() != "BLOCK":
            continue
        net = iterm.getNet()
        pins.append([iterm.getMTerm().getName(), net.getName() if net else None, iterm.getIoType()])
    entry = {
        "name": inst.getName(),
        "master": master.getName(),
        "type": master.getType(),
        "box": microns(inst.getBBox()),
        "orient": inst.getOrient(),
        "status": inst.getPlacementStatus(),
        "halo": microns(halo) if halo else None,
        "pins": pins,
    }
    if master.getType() == "BLOCK":
        shapes = []
        for iterm in inst.getITerms():
            for layer, box in iterm.getGeometries():
                shapes.append([iterm.getMTerm().getName(), layer.getName(), microns(box)])
        entry["pin_shapes"] = shapes
    result["instances"].append(entry)

# Read placement blockages and routing obstructions
for blockage in block.getBlockages():
    result["blockages"].append({"box": microns(blockage.getBBox()), "soft": blockage.isSoft(),
                                "max_density": blockage.getMaxDensity()})
for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    result["obstructions"].append({"layer": layer_name(box.getTechLayer()), "box": microns(box),
                                   "instance": obstruction.getInstance().getName() if obstruction.getInstance() else None})

# Read the supply grid
for net in block.getNets():
    for swire in net.getSWires():
        for shape in swire.getWires():
            if shape.isVia():
                continue
            result["special_wires"].append([net.getName(), layer_name(shape.getTechLayer()), microns(shape)])

# Read the ports
for bterm in block.getBTerms():
    net = bterm.getNet()
    result["ports"].append([bterm.getName(), net.getName() if net else None, bterm.getIoType()])

with open(out_path, "w") as file:
    json.dump(result, file)
print(f"dumped {len(result['instances'])} instances, {len(result['blockages'])} blockages, "
      f"{len(result['obstructions'])} obstructions, {len(result['special_wires'])} supply shapes to {out_path}")
