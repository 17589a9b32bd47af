# ancd held-wire patch route (run by flow/patch.tcl in a session of its own)
#
# The detailed router moves wires that it was not asked to route: with the other wires
# kept, the first route of each ECO round left 470 to 483 clock nets with the tree's
# non-default rule partly open, and every full route ended 0.20 to 0.25 ns below the
# sized figure (runs/r17_eco_round3.rst). This session routes the changed nets alone:
#  - it reads the patched layout from a DEF, in which the changed nets have no wires,
#  - it turns every other routed net into a special net whose wires are special
#    shapes, so that both routers see them as fixed and leave them where they are,
#  - it routes the nets left without wires, globally and in detail,
#  - and it copies the new wiring of those nets, as DEF text, into the patched DEF.
# A database is not used as the input, since the routers read DEF-built special nets
# and their shapes as fixed obstructions; the written DEF is read into the stage's
# database by flow/patch.tcl.
#
# Environment: ANCD_PATCH_DEF (the patched DEF, changed nets without wires),
# ANCD_PATCH_NETS (the changed nets, one a line), ANCD_PATCH_CELLS (the changed cells,
# one a line), ANCD_PATCH_OUT (the spliced DEF),
# ANCD_PATCH_WORK (a folder for the route's own files), NUM_CORES.

import os
import re
import sys
import time

import odb
from openroad import Design, Tech

start = time.time()


def log(text):
    print(f"[patch route {time.time() - start:7.1f} s] {text}", flush=True)


def fail(text):
    print(f"patch route: ERROR: {text}", flush=True)
    sys.exit(1)


platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
sram_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
srams = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"]
patched_def = os.environ["ANCD_PATCH_DEF"]
net_list = os.environ["ANCD_PATCH_NETS"]
spliced_def = os.environ["ANCD_PATCH_OUT"]
work = os.environ["ANCD_PATCH_WORK"]
threads = int(os.environ.get("NUM_CORES", "4"))
os.makedirs(work, exist_ok=True)

with open(net_list) as handle:
    changed = [line.strip() for line in handle if line.strip()]
if not changed:
    fail(f"{net_list} lists no nets")

tech = Tech()
for lef in [f"{platform}/lef/sg13g2_tech.lef", f"{platform}/lef/sg13g2_stdcell.lef"] + \
        [f"{sram_dir}/lef/{sram}.lef" for sram in srams]:
    tech.readLef(lef)
design = Design(tech)
design.readDef(patched_def)
block = design.getBlock()
tcl = design.evalTclString
tcl(f"set_thread_count {threads}")
log(f"read {patched_def}")


# Split the NETS section of a DEF into one text block a net, keyed by the net's name
def net_blocks(text):
    begin = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not begin or not end:
        fail("a DEF without a NETS section")
    body = text[begin.end():end.start()]
    blocks = {}
    order = []
    for block_text in re.split(r"(?m)^(?=    - )", body):
        if not block_text.strip():
            continue
        match = re.match(r"    - (\S+)", block_text)
        if not match:
            fail(f"unparsed NETS entry: {block_text[:80]!r}")
        blocks[match.group(1)] = block_text
        order.append(match.group(1))
    return begin, end, blocks, order


with open(patched_def) as handle:
    patched_text = handle.read()
begin, end, patched_blocks, patched_order = net_blocks(patched_text)

# The router's patches (RECT) are not among the path shapes that odb iterates, so they
# are read from the DEF: "NEW layer ( x y ) RECT ( dx1 dy1 dx2 dy2 )".
# A line with a non-default rule reads "NEW layer TAPER ( x y ) RECT ...": r23 missed
# those patches, and sign-off found a held clock net's patch 0.17 um from a rerouted
# wire. Every RECT of a held net must match the pattern, or the script stops.
rect_pattern = re.compile(
    r"(?:ROUTED|NEW)\s+(\S+)(?:\s+TAPER|\s+TAPERRULE\s+\S+)?\s+\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)\s+"
    r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")
for keyword in ("VIRTUAL", "MASK", "+ SHIELD", "FIXEDBUMP"):
    if keyword in patched_text[begin.end():end.start()]:
        fail(f"the NETS section uses {keyword}, which this script does not copy")

# Find the nets to route: those with two or more terminals and no wire
to_route = []
for net in block.getNets():
    if net.isSpecial() or net.getWire() is not None:
        continue
    if len(net.getITerms()) + len(net.getBTerms()) > 1:
        to_route.append(net.getName())
missing = [name for name in changed if block.findNet(name) is None]
if missing:
    fail(f"{len(missing)} listed nets are not in the DEF: {missing[:5]}")
unlisted = sorted(set(to_route) - set(changed))
if unlisted:
    fail(f"{len(unlisted)} nets without wires are not in the list: {unlisted[:5]}")
log(f"nets to route: {len(to_route)} of {len(changed)} listed")

# Hold every other routed net: its wire becomes special shapes on a special net
# The router reads a special shape as a path along its longer side; shape type NONE
# gets half a width of extension at each end (a false end-of-line miss against a held
# jog in the first trial), any other type is taken as drawn. COREWIRE is used.
# A rectangle that is odd in both directions cannot be read as a path (DRT-0102).
kind = "COREWIRE"


def add_rect(swire, layer, x1, y1, x2, y2, net_name):
    if (x2 - x1) % 2 and (y2 - y1) % 2:
        fail(f"net {net_name}: shape {x1} {y1} {x2} {y2} on {layer.getName()} is odd in both directions")
    odb.dbSBox_create(swire, layer, x1, y1, x2, y2, kind)


# A signal net whose Metal1 or Metal2 shapes or vias cross a changed cell (ANCD_PATCH_CELLS,
# its outline widened by a micron) is routed again rather than held: in the third trial
# a held Metal2 wire ran over the new input pin of a resized cell, and the router, which
# could not move it, shorted the pin's net to it.
cell_file = os.environ.get("ANCD_PATCH_CELLS", "")
release_boxes = []
if cell_file:
    margin = block.getDbUnitsPerMicron()
    with open(cell_file) as handle:
        for cell_name in (line.strip() for line in handle):
            if not cell_name:
                continue
            inst = block.findInst(cell_name)
            if inst is None:
                fail(f"changed cell {cell_name} is not in the DEF")
            box = inst.getBBox()
            release_boxes.append((box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin))
low_layers = {"Metal1", "Metal2"}


def crosses_changed_cell(layer_names_and_boxes):
    for layer_name, x1, y1, x2, y2 in layer_names_and_boxes:
        if layer_name not in low_layers:
            continue
        for bx1, by1, bx2, by2 in release_boxes:
            if x1 < bx2 and bx1 < x2 and y1 < by2 and by1 < y2:
                return True
    return False


held = 0
shapes = 0
released = []
for net in block.getNets():
    wire = net.getWire()
    if net.isSpecial() or wire is None:
        continue
    name = net.getName()
    if name in changed:
        fail(f"listed net {name} still has a wire")
    if name not in patched_blocks:
        fail(f"routed net {name} has no NETS entry in the DEF")
    items = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia()
                if via is None:
                    via = shape.getVia()
                x, y = shape.getViaXY()
                bottom = via.getBottomLayer().getName()
                items.append(("via", via, x, y, bottom, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
            else:
                items.append(("rect", shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    matches = list(rect_pattern.finditer(patched_blocks[name]))
    if len(matches) != len(re.findall(r"\bRECT\b", patched_blocks[name])):
        fail(f"net {name}: {len(re.findall(r'RECT', patched_blocks[name]))} RECT patches, {len(matches)} read")
    for match in matches:
        layer = tech.getDB().getTech().findLayer(match.group(1))
        if layer is None:
            fail(f"net {name}: unknown layer {match.group(1)}")
        x, y, dx1, dy1, dx2, dy2 = (int(value) for value in match.groups()[1:])
        items.append(("rect", layer, x + dx1, y + dy1, x + dx2, y + dy2))
    footprint = []
    for item in items:
        if item[0] == "via":
            footprint.append(("Metal2" if item[4] in ("Metal1", "Metal2") else "upper", *item[5:]))
        else:
            footprint.append((item[1].getName(), *item[2:]))
    if release_boxes and net.getSigType() != "CLOCK" and crosses_changed_cell(footprint):
        odb.dbWire_destroy(wire)
        released.append(name)
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    for item in items:
        if item[0] == "via":
            odb.dbSBox_create(swire, item[1], item[2], item[3], kind)
        else:
            add_rect(swire, item[1], *item[2:], name)
    shapes += len(items)
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
to_route.extend(released)
log(f"released {len(released)} nets that cross a changed cell: {released}")
log(f"held {held} nets as {shapes} fixed shapes")

# Route the changed nets, globally with the flow's settings (flow/global_route.tcl),
# then in detail as flow/detail_route.tcl does
tcl("set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5")
tcl("set_global_routing_layer_adjustment Metal2 0.3")
tcl("set_global_routing_layer_adjustment Metal3 0.3")
tcl("set_global_routing_layer_adjustment Metal4-Metal5 0.1")
tcl(f"global_route -allow_congestion -congestion_report_file {work}/congestion.rpt -verbose")
log("global route done")
tcl("set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5")
tcl(f"detailed_route -output_drc {work}/drc.rpt -droute_end_iter 64 -verbose 1")
violations = int(tcl("drt::detailed_route_num_drvs"))
log(f"detailed route done: {violations} violations")
routed_def = f"{work}/routed.def"
tcl(f"write_def {routed_def}")
if violations > 0:
    fail(f"the patch route left {violations} violations ({work}/drc.rpt, {routed_def})")
unrouted = [name for name in to_route if block.findNet(name).getWire() is None]
if unrouted:
    fail(f"{len(unrouted)} nets left without wires: {unrouted[:5]}")

# Copy the routed nets' DEF entries and any new via into the patched DEF
with open(routed_def) as handle:
    routed_text = handle.read()
_, _, routed_blocks, _ = net_blocks(routed_text)
for name in to_route:
    if name not in routed_blocks or "ROUTED" not in routed_blocks[name]:
        fail(f"net {name} has no routed entry in {routed_def}")
    patched_blocks[name] = routed_blocks[name]


def via_blocks(text):
    match = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS\n", text, re.M | re.S)
    if not match:
        return match, {}
    entries = {}
    for entry in re.split(r"(?m)^(?=    - )", match.group(1)):
        if entry.strip():
            entries[re.match(r"    - (\S+)", entry).group(1)] = entry
    return match, entries


patched_vias_match, patched_vias = via_blocks(patched_text)
_, routed_vias = via_blocks(routed_text)
new_vias = [name for name in routed_vias if name not in patched_vias]
for name in new_vias:
    patched_vias[name] = routed_vias[name]
nets_text = f"NETS {len(patched_order)} ;\n" + "".join(patched_blocks[name] for name in patched_order) + "END NETS\n"
spliced = patched_text[:begin.start()] + nets_text + patched_text[end.end():]
if new_vias:
    if patched_vias_match is None or patched_vias_match.end() > begin.start():
        fail("the route made vias and the patched DEF has no VIAS section ahead of NETS")
    vias_text = f"VIAS {len(patched_vias)} ;\n" + "".join(patched_vias.values()) + "END VIAS\n"
    spliced = spliced[:patched_vias_match.start()] + vias_text + spliced[patched_vias_match.end():]
with open(spliced_def, "w") as handle:
    handle.write(spliced)
log(f"wrote {spliced_def}: {len(to_route)} nets routed, {len(new_vias)} new vias, {held} held")
