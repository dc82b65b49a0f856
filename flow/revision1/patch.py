# Metal revision patch
import json
import os
import sys

import odb

TOP_LAYER = "Metal3"
LAYER_ORDER = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
               "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]


def log(text):
    print(f"patch: {text}", flush=True)


def fail(text):
    print(f"patch: error: {text}", flush=True)
    sys.exit(1)


def read_changes(path):
    changes = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "connect" and len(words) == 4:
                changes.append(("connect", words[1], words[2], words[3]))
            elif words[0] == "disconnect" and len(words) == 3:
                changes.append(("disconnect", words[1], words[2], None))
            elif words[0] == "reroute" and len(words) == 2:
                changes.append(("reroute", None, None, words[1]))
            else:
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
    if not changes:
        fail(f"{path}: no changes")
    return changes


def load_block(path):
    db = odb.dbDatabase.create()
    db = odb.read_db(db, path)
    if db is None or db.getChip() is None:
        fail(f"cannot read {path}")
    return db, db.getChip().getBlock()


def wire_layers(net):
    """Routing and cut layers that a net's wire uses."""
    layers = set()
    wire = net.getWire()
    if wire is None:
        return layers
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                via = box.getTechVia() or box.getVia()
                for part in via.getBoxes():
                    layers.add(part.getTechLayer().getName())
            else:
                layers.add(box.getTechLayer().getName())
    return layers


def above_top(layers):
    limit = LAYER_ORDER.index(TOP_LAYER)
    return sorted(layer for layer in layers if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > limit)


def read_def_routes(path, wanted=None):
    """Regular wiring of the DEF's nets as statements of layer and items, since the database's
    Python interface gives no coordinates for patch rectangles."""
    routes = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                break
        else:
            fail(f"{path}: no NETS section")
        text = []
        for line in handle:
            if line.startswith("END NETS"):
                break
            text.append(line)
        else:
            fail(f"{path}: NETS section does not end")
    for entry in "".join(text).split(";"):
        tokens = entry.split()
        if len(tokens) < 2 or tokens[0] != "-":
            continue
        name = tokens[1]
        if wanted is not None and name not in wanted:
            continue
        statements = []
        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(tokens):
                statements.append([tokens[index + 1], []])
                index += 2
                point = None
                while index < len(tokens) and tokens[index] not in ("NEW", "+"):
                    token = tokens[index]
                    if token == "(":
                        close = tokens.index(")", index)
                        values = tokens[index + 1:close]
                        x = point[0] if values[0] == "*" else int(values[0])
                        y = point[1] if values[1] == "*" else int(values[1])
                        point = (x, y)
                        if len(values) == 3:
                            statements[-1][1].append(["point_ext", x, y, int(values[2])])
                        else:
                            statements[-1][1].append(["point", x, y])
                        index = close + 1
                    elif token == "RECT":
                        values = [int(value) for value in tokens[index + 2:index + 6]]
                        if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                            fail(f"{path}: {name}: cannot read a RECT")
                        if any(item[0] == "via" for item in statements[-1][1]):
                            fail(f"{path}: {name}: RECT after a via is not handled")
                        statements[-1][1].append(["rect"] + values)
                        index += 7
                    elif token in ("MASK", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE"):
                        fail(f"{path}: {name}: {token} in wiring is not handled")
                    else:
                        statements[-1][1].append(["via", token])
                        index += 1
            else:
                index += 1
        if statements:
            routes[name] = statements
    return routes


def statement_items(statements):
    """Encoder items of DEF statements."""
    items = []
    for layer, parts in statements:
        items.append(["path", layer, "ROUTED"])
        for part in parts:
            if part[0] == "point":
                items.append(["point", part[1], part[2], None])
            elif part[0] == "point_ext":
                items.append(["point_ext", part[1], part[2], part[3], None])
            elif part[0] == "via":
                items.append(["tech_via", part[1], None])
            elif part[0] == "rect":
                items.append(part)
    return items


def decode(wire):
    """The wire's opcodes with names in place of database objects."""
    codes = odb.dbWireDecoder
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    items = []
    while True:
        opcode = decoder.next()
        if opcode == codes.END_DECODE:
            return items
        if opcode == codes.PATH:
            items.append(["path", decoder.getLayer().getName(), decoder.getWireType()])
        elif opcode == codes.JUNCTION:
            items.append(["junction", decoder.getLayer().getName(), decoder.getWireType(),
                          decoder.getJunctionValue()])
        elif opcode == codes.SHORT:
            items.append(["short", decoder.getLayer().getName(), decoder.getWireType(),
                          decoder.getJunctionValue()])
        elif opcode == codes.POINT:
            x, y = decoder.getPoint()
            items.append(["point", x, y, decoder.getJunctionId()])
        elif opcode == codes.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            items.append(["point_ext", x, y, extension, decoder.getJunctionId()])
        elif opcode == codes.TECH_VIA:
            items.append(["tech_via", decoder.getTechVia().getName(), decoder.getJunctionId()])
        elif opcode == codes.VIA:
            items.append(["via", decoder.getVia().getName(), decoder.getJunctionId()])
        elif opcode == codes.RECT:
            items.append(["rect", None])
        elif opcode == codes.ITERM:
            iterm = decoder.getITerm()
            items.append(["iterm", iterm.getInst().getName(), iterm.getMTerm().getName()])
        elif opcode == codes.BTERM:
            items.append(["bterm", decoder.getBTerm().getName()])
        elif opcode == codes.RULE:
            items.append(["rule", decoder.getRule().getName()])
        else:
            fail(f"opcode {opcode} in the wire of {wire.getNet().getName()} is not handled")


def encode(block, net, items, append=False):
    """Write decoded opcodes onto the net's wire, appending to what is there when asked."""
    tech = block.getDb().getTech()
    wire = net.getWire()
    if wire is None:
        wire = odb.dbWire_create(net)
        append = False
    encoder = odb.dbWireEncoder()
    if append:
        encoder.append(wire)
    else:
        encoder.begin(wire)
    junctions = {}
    for item in items:
        kind = item[0]
        if kind == "path":
            encoder.newPath(tech.findLayer(item[1]), item[2])
        elif kind == "junction":
            if item[3] not in junctions:
                fail(f"{net.getName()}: branch from a point that was not copied")
            encoder.newPath(junctions[item[3]], item[2])
        elif kind == "short":
            if item[3] not in junctions:
                fail(f"{net.getName()}: short from a point that was not copied")
            encoder.newPathShort(junctions[item[3]], tech.findLayer(item[1]), item[2])
        elif kind == "point":
            junctions[item[3]] = encoder.addPoint(item[1], item[2])
        elif kind == "point_ext":
            junctions[item[4]] = encoder.addPoint(item[1], item[2], item[3])
        elif kind == "tech_via" and tech.findVia(item[1]) is not None:
            junctions[item[2]] = encoder.addTechVia(tech.findVia(item[1]))
        elif kind == "tech_via":
            via = block.findVia(item[1])
            if via is None:
                fail(f"{net.getName()}: no via {item[1]}")
            junctions[item[2]] = encoder.addVia(via)
        elif kind == "via":
            via = block.findVia(item[1])
            if via is None:
                fail(f"{net.getName()}: no block via {item[1]} in the patched database")
            junctions[item[2]] = encoder.addVia(via)
        elif kind == "rect":
            if item[1] is None:
                fail(f"{net.getName()}: patch rectangle without coordinates")
            encoder.addRect(*item[1:5])
        elif kind == "iterm":
            instance = block.findInst(item[1])
            encoder.addITerm(instance.findITerm(item[2]))
        elif kind in ("bterm", "rule", "via"):
            fail(f"{net.getName()}: {kind} opcode in a patch wire")
    encoder.end()


def statement_boxes(block, statement):
    """Metal and cut boxes of one DEF wiring statement."""
    tech = block.getDb().getTech()
    layer, parts = statement
    boxes = []
    point = None
    for part in parts:
        if part[0] in ("point", "point_ext"):
            if point is not None:
                width = tech.findLayer(layer).getWidth() // 2
                x1, x2 = sorted((point[0], part[1]))
                y1, y2 = sorted((point[1], part[2]))
                boxes.append((layer, x1 - width, y1 - width, x2 + width, y2 + width))
            point = (part[1], part[2])
        elif part[0] == "rect":
            boxes.append((layer, point[0] + part[1], point[1] + part[2], point[0] + part[3], point[1] + part[4]))
        elif part[0] == "via":
            via = tech.findVia(part[1]) or block.findVia(part[1])
            if via is None:
                fail(f"no via {part[1]}")
            for box in via.getBoxes():
                boxes.append((box.getTechLayer().getName(), point[0] + box.xMin(), point[1] + box.yMin(),
                              point[0] + box.xMax(), point[1] + box.yMax()))
            bottom = via.getBottomLayer().getName()
            layer = via.getTopLayer().getName() if layer == bottom else bottom
    if point is not None and len(boxes) == 0:
        width = tech.findLayer(layer).getWidth() // 2
        boxes.append((layer, point[0] - width, point[1] - width, point[0] + width, point[1] + width))
    return boxes


def pin_boxes(iterm):
    boxes = []
    for layer, rect in iterm.getGeometries():
        boxes.append((layer.getName(), rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
    if not boxes:
        fail(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()} has no pin shapes")
    return boxes


def overlaps(first, second):
    return (first[0] == second[0] and first[1] < second[3] and second[1] < first[3]
            and first[2] < second[4] and second[2] < first[4])


def connect(args):
    """Apply the change list to the base database and free the touched nets' wiring."""
    base, base_def, changes_file, out_odb, out_def, out_json = args
    db, block = load_block(base)
    changes = read_changes(changes_file)

    # Move the pins, clearing dont_touch for the edit only
    touched = {}
    removed = {}
    rerouted = set()
    dont_touch = []
    for action, instance_name, pin, net_name in changes:
        if action == "reroute":
            if block.findNet(net_name) is None:
                fail(f"no net {net_name}")
            touched.setdefault(net_name, set())
            rerouted.add(net_name)
            log(f"reroute {net_name}")
            continue
        instance = block.findInst(instance_name)
        if instance is None:
            fail(f"no instance {instance_name}")
        iterm = instance.findITerm(pin)
        if iterm is None:
            fail(f"no pin {pin} on {instance_name}")
        if instance.isDoNotTouch():
            instance.setDoNotTouch(False)
            dont_touch.append(("instance", instance_name))
        old = iterm.getNet()
        if old is not None:
            if old.isDoNotTouch():
                old.setDoNotTouch(False)
                dont_touch.append(("net", old.getName()))
            touched.setdefault(old.getName(), set())
            removed.setdefault(old.getName(), []).append(pin_boxes(iterm))
            iterm.disconnect()
        if action == "connect":
            net = block.findNet(net_name)
            if net is None:
                net = odb.dbNet_create(block, net_name)
                net.setSigType("SIGNAL")
                log(f"created net {net_name}")
            if net.isDoNotTouch():
                net.setDoNotTouch(False)
                dont_touch.append(("net", net_name))
            iterm.connect(net)
            touched.setdefault(net_name, set()).add((instance_name, pin))
        log(f"{action} {instance_name}/{pin} {old.getName() if old else '-'} -> {net_name or '-'}")

    # Keep the wiring of a net that only gains pins. Reroute a net that loses a pin whole where its
    # wiring stays on the patch layers; otherwise cut only the statements that land on the removed
    # pin, so that no mask above Metal3 changes
    base_routes = read_def_routes(base_def, set(touched))
    plan = {}
    for name in sorted(touched):
        net = block.findNet(name)
        upper = above_top(wire_layers(net))
        freed = name in rerouted
        if net.getWire() is None or (not upper and (removed.get(name) or freed)):
            if net.getWire() is not None:
                odb.dbWire_destroy(net.getWire())
            plan[name] = {"mode": "reroute", "added": sorted(touched[name])}
            log(f"{name}: rerouted whole")
            continue
        if freed:
            fail(f"{name}: wired on {', '.join(upper)}, so it cannot be rerouted on the patch layers")
        statements = base_routes.get(name)
        if statements is None:
            fail(f"{name}: no wiring in {base_def}")
        cut = []
        kept = []
        for statement in statements:
            boxes = statement_boxes(block, statement)
            hits = any(overlaps(box, pin) for box in boxes for pins in removed.get(name, []) for pin in pins)
            (cut if hits else kept).append(statement)
        if removed.get(name) and not cut:
            fail(f"{name}: no wiring lands on the removed pin")
        if cut:
            odb.dbWire_destroy(net.getWire())
            encode(block, net, statement_items(kept))
        plan[name] = {"mode": "keep", "added": sorted(touched[name]), "cut_statements": len(cut),
                      "kept_statements": len(kept), "upper_layers": upper,
                      "kept_boxes": [box for statement in kept for box in statement_boxes(block, statement)]}
        log(f"{name}: kept {len(kept)} wiring statements{' on ' + ', '.join(upper) + ' and below' if upper else ''}"
            f", cut {len(cut)}")

    # Restore dont_touch
    for kind, name in dont_touch:
        (block.findInst(name) if kind == "instance" else block.findNet(name)).setDoNotTouch(True)

    odb.write_db(db, out_odb)
    odb.write_def(block, out_def)
    with open(out_json, "w") as handle:
        json.dump(plan, handle, indent=1, sort_keys=True)
    log(f"wrote {out_odb}, {out_def} and {out_json}, {len(plan)} touched nets")


def hold_nets(block, touched, rects):
    """Turn every other routed net into special wiring, which the router treats as fixed."""
    tech = block.getDb().getTech()
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    count = 0
    boxes = 0
    for net in block.getNets():
        if net.isSpecial() or net.getName() in touched:
            continue
        wire = net.getWire()
        if wire is None:
            net.setSpecial()
            continue
        special = odb.dbSWire_create(net, "ROUTED")
        for layer, x1, y1, x2, y2 in rects.get(net.getName(), []):
            odb.dbSBox_create(special, tech.findLayer(layer), x1, y1, x2, y2, "NONE")
            boxes += 1
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                box = shape.shape
                if box.isVia():
                    x, y = box.getViaXY()
                    via = box.getTechVia() or box.getVia()
                    odb.dbSBox_create(special, via, x, y, "NONE")
                else:
                    odb.dbSBox_create(special, box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(),
                                      box.yMax(), "NONE")
                boxes += 1
        odb.dbWire_destroy(wire)
        net.setSpecial()
        count += 1
    log(f"held {count} nets as {boxes} special shapes")


def route(args):
    """Route the touched nets alone, in a scratch session from the DEF."""
    import openroad
    tech_lef, lef_list, def_file, plan_file, out_json, report_dir, threads = args
    with open(plan_file) as handle:
        plan = json.load(handle)
    tech = openroad.Tech()
    tech.readLef(tech_lef)
    for lef in lef_list.replace(",", " ").split():
        tech.readLef(lef)
    design = openroad.Design(tech)
    design.readDef(def_file)
    block = design.getBlock()
    db_tech = block.getDb().getTech()

    rects = {}
    for name, statements in read_def_routes(def_file).items():
        for layer, parts in statements:
            point = None
            for part in parts:
                if part[0] in ("point", "point_ext"):
                    point = part[1:3]
                elif part[0] == "rect":
                    rects.setdefault(name, []).append((layer, point[0] + part[1], point[1] + part[2],
                                                       point[0] + part[3], point[1] + part[4]))
    log(f"read {sum(len(value) for value in rects.values())} patch rectangles from {def_file}")
    hold_nets(block, set(plan), rects)

    # Stand each kept wire in as a pin of its net, so that new wiring ends on it
    for name, entry in plan.items():
        if entry["mode"] != "keep":
            continue
        net = block.findNet(name)
        for iterm in list(net.getITerms()):
            key = [iterm.getInst().getName(), iterm.getMTerm().getName()]
            if key not in entry["added"]:
                iterm.disconnect()
        wire = net.getWire()
        if wire is not None:
            odb.dbWire_destroy(wire)
        bterm = odb.dbBTerm_create(net, f"patch_keep_{len(list(block.getBTerms()))}")
        bterm.setSigType("SIGNAL")
        bterm.setIoType("INOUT")
        bpin = odb.dbBPin_create(bterm)
        boxes = 0
        for layer, x1, y1, x2, y2 in entry["kept_boxes"]:
            if layer in LAYER_ORDER[:LAYER_ORDER.index(TOP_LAYER) + 1] and layer.startswith("Metal"):
                odb.dbBox_create(bpin, db_tech.findLayer(layer), x1, y1, x2, y2)
                boxes += 1
        bpin.setPlacementStatus("FIRM")
        log(f"{name}: kept wire stands in as {bterm.getName()} with {boxes} boxes")

    # Route on the patch layers only, Metal1 taken for pin access
    commands = [
        f"set_thread_count {threads}",
        f"set_routing_layers -signal Metal2-{TOP_LAYER}",
        f"global_route -congestion_report_file {report_dir}/patch_congestion.rpt",
        f"set_routing_layers -signal Metal1-{TOP_LAYER}",
        f"detailed_route -output_drc {report_dir}/patch_drc.rpt -verbose 1",
        f"set patch_antenna_nets [check_antennas -report_file {report_dir}/patch_antenna.txt]",
    ]
    for command in commands:
        log(command)
        if design.evalTclString(f"catch {{{command}}} patch_message") != "0":
            fail(f"{command}: {design.evalTclString('set patch_message')}")
    antenna_nets = design.evalTclString("set patch_antenna_nets").strip()
    if antenna_nets != "0":
        fail(f"{antenna_nets} nets over their antenna ratio, see {report_dir}/patch_antenna.txt")
    log("no antenna violation on the patched nets")

    # Keep the new wiring of each touched net, read back from a DEF of the scratch session
    scratch_def = f"{report_dir}/patch_routed.def"
    odb.write_def(block, scratch_def)
    routes = read_def_routes(scratch_def, set(plan))
    wires = {}
    for name in sorted(plan):
        net = block.findNet(name)
        if name not in routes:
            fail(f"{name}: not routed")
        layers = above_top(wire_layers(net))
        if layers:
            fail(f"{name}: routed on {', '.join(layers)}")
        wires[name] = routes[name]
        log(f"{name}: {len(routes[name])} wire statements")
    with open(out_json, "w") as handle:
        json.dump(wires, handle, indent=1, sort_keys=True)


def splice(args):
    """Put the new wiring into the patched database."""
    connect_odb, plan_file, wires_file, out_odb, out_def = args
    db, block = load_block(connect_odb)
    with open(plan_file) as handle:
        plan = json.load(handle)
    with open(wires_file) as handle:
        wires = json.load(handle)
    for name, entry in sorted(plan.items()):
        net = block.findNet(name)
        if name not in wires:
            fail(f"{name}: no routed wire")
        encode(block, net, statement_items(wires[name]), append=entry["mode"] == "keep")
        log(f"{name}: spliced {len(wires[name])} opcodes ({entry['mode']})")
    odb.write_db(db, out_odb)
    odb.write_def(block, out_def)
    log(f"wrote {out_odb} and {out_def}")


if __name__ == "__main__":
    stages = {"connect": connect, "route": route, "splice": splice}
    if len(sys.argv) < 2 or sys.argv[1] not in stages:
        fail(f"usage: patch.py {'|'.join(stages)} ARGUMENTS")
    stages[sys.argv[1]](sys.argv[2:])
