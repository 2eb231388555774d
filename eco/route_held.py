# ==================================================================
#  route_held.py  Route listed nets, every other wire held
# ==================================================================

import hashlib
import os
import re
import sys
import time

import odb
from openroad import Design, Tech

def_file = os.environ["ECO_DEF"]
net_file = os.environ["ECO_NETS"]
out_dir = os.environ["ECO_OUT"]
threads = int(os.environ["ECO_THREADS"])
flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
os.makedirs(out_dir, exist_ok=True)

times = {}
start = time.time()
mark = start

def lap(step):
    global mark
    now = time.time()
    times[step] = now - mark
    mark = now
    print(f"{step}: {times[step]:.1f} s", flush=True)

# NETS section as text, one entry a net
def read_net_entries(path):
    with open(path) as handle:
        text = handle.read()
    head, rest = text.split("\nNETS ", 1)
    head += "\nNETS "
    body, tail = rest.split("\nEND NETS\n", 1)
    count_line, _, body = body.partition("\n")
    entries = {}
    order = []
    for chunk in ("\n" + body).split("\n    - ")[1:]:
        name = chunk.split(" ", 1)[0]
        entries[name] = "    - " + chunk
        order.append(name)
    return head + count_line + "\n", order, entries, "END NETS\n" + tail

head, net_order, input_entries, tail = read_net_entries(def_file)

with open(net_file) as handle:
    listed = [line.strip() for line in handle if line.strip()]
routed_names = set(listed)
missing = sorted(name for name in routed_names if name not in input_entries)
if missing:
    sys.exit(f"nets in the list but not in the DEF: {' '.join(missing[:10])}")
lap("text read")

# Scratch session
tech = Tech()
lef_dir = f"{flow_home}/platforms/asap7/lef"
for lef in ["asap7_tech_1x_201209.lef",
            "asap7sc7p5t_28_R_1x_220121a.lef",
            "asap7sc7p5t_28_L_1x_220121a.lef",
            "asap7sc7p5t_28_SL_1x_220121a.lef",
            "fakeram_256x64.lef",
            "fakeregfile_128x64.lef"]:
    tech.readLef(f"{lef_dir}/{lef}")
design = Design(tech)
design.readDef(def_file)
block = design.getBlock()
lap("scratch read")

# Nets freed around named cells
# A pin of a listed net can lose all access points under held M1 to M2
# wiring (DRT-1231), or be reached only across it. Cells named in
# ECO_FREE_CELLS get their signal nets routed, and so does every held
# signal net with pin-level wiring over them. Clock wires stay, as in the
# flow's ECO route.
pin_layers = {"M1", "V1", "M2", "V2"}
free_boxes = []
free_cells_file = os.environ.get("ECO_FREE_CELLS", "")
if free_cells_file:
    with open(free_cells_file) as handle:
        for cell_name in [line.strip() for line in handle if line.strip()]:
            instance = block.findInst(cell_name)
            if instance is None:
                sys.exit(f"cell {cell_name} in {free_cells_file} not found")
            box = instance.getBBox()
            free_boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            for iterm in instance.getITerms():
                net = iterm.getNet()
                if net is not None and net.getSigType() == "SIGNAL":
                    routed_names.add(net.getName())

# Free cells by 5 um bucket, since a shape is tested against each
BUCKET = 5000
free_buckets = {}
for free_box in free_boxes:
    for bx in range(free_box[0] // BUCKET, free_box[2] // BUCKET + 1):
        for by in range(free_box[1] // BUCKET, free_box[3] // BUCKET + 1):
            free_buckets.setdefault((bx, by), []).append(free_box)

def over_free_cells(shape):
    box = shape.getBox()
    if shape.isVia():
        via = shape.getTechVia() or shape.getVia()
        layer_names = {layer_box.getTechLayer().getName() for layer_box in via.getBoxes()}
    else:
        layer_names = {shape.getTechLayer().getName()}
    if not layer_names & pin_layers:
        return False
    keys = {(bx, by) for bx in range(box.xMin() // BUCKET, box.xMax() // BUCKET + 1)
            for by in range(box.yMin() // BUCKET, box.yMax() // BUCKET + 1)}
    return any(box.xMin() < x2 and x1 < box.xMax() and box.yMin() < y2 and y1 < box.yMax()
               for key in keys for x1, y1, x2, y2 in free_buckets.get(key, ()))

# Held nets become special
# dbWirePathItr leaves out the router's patches (RECT), and the Python
# decoder cannot return their offsets, so they are taken from the DEF text.
patch_pattern = re.compile(
    r"(?:NEW|ROUTED) (\S+) \( (-?\d+) (-?\d+)(?: -?\d+)? \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)")
via_origin = {}
layers = {layer.getName(): layer for layer in block.getTech().getLayers()}
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
iterator = odb.dbWirePathItr()
decoder = odb.dbWireDecoder()
held = 0
held_unwired = []
shape_count = 0
patch_mismatch = []
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    name = net.getName()
    wire = net.getWire()
    if name in routed_names:
        if wire is not None:
            odb.dbWire_destroy(wire)
        continue
    if free_boxes and wire is not None and net.getSigType() == "SIGNAL":
        iterator.begin(wire)
        freed = False
        while not freed and iterator.getNextPath(path):
            while iterator.getNextShape(path_shape):
                if over_free_cells(path_shape.shape):
                    freed = True
                    break
        if freed:
            routed_names.add(name)
            odb.dbWire_destroy(wire)
            continue
    held += 1
    if wire is None:
        net.setSpecial()
        if len(net.getITerms()) + len(net.getBTerms()) > 1:
            held_unwired.append(name)
        continue

    swire = odb.dbSWire_create(net, "ROUTED")
    iterator.begin(wire)
    while iterator.getNextPath(path):
        while iterator.getNextShape(path_shape):
            shape = path_shape.shape
            box = shape.getBox()
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                if via.getName() not in via_origin:
                    via_box = via.getBBox()
                    via_origin[via.getName()] = (via_box.xMin(), via_box.yMin())
                offset_x, offset_y = via_origin[via.getName()]
                odb.dbSBox_create(swire, via, box.xMin() - offset_x, box.yMin() - offset_y, "NONE")
            else:
                odb.dbSBox_create(swire, shape.getTechLayer(), box.xMin(), box.yMin(),
                                  box.xMax(), box.yMax(), "NONE")
            shape_count += 1

    patches = patch_pattern.findall(input_entries[name])
    for layer_name, x, y, x1, y1, x2, y2 in patches:
        x, y = int(x), int(y)
        odb.dbSBox_create(swire, layers[layer_name],
                          x + int(x1), y + int(y1), x + int(x2), y + int(y2), "NONE")
        shape_count += 1

    # Patch count cross-check against the database's own wire
    decoder.begin(wire)
    rects = 0
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.RECT:
            rects += 1
    if rects != len(patches):
        patch_mismatch.append(name)

    odb.dbWire_destroy(wire)
    net.setSpecial()
print(f"held nets {held} ({shape_count} shapes), held without wires but with pins {len(held_unwired)}, "
      f"patch count mismatches {len(patch_mismatch)}", flush=True)
if patch_mismatch:
    sys.exit(f"patches not matched on {' '.join(patch_mismatch[:10])}")
lap("conversion")

# Global route
design.evalTclString(f"set_thread_count {threads}")
design.evalTclString("set_routing_layers -signal M2-M7 -clock M4-M7")
design.evalTclString("set_global_routing_layer_adjustment M2 0.5")
design.evalTclString("set_global_routing_layer_adjustment M3 0.35")
design.evalTclString("set_global_routing_layer_adjustment M4-M7 0.25")
# Guides from a global route of the whole design, where the held wiring
# is regular and counts as congestion, are taken when given
guide_file = os.environ.get("ECO_GUIDES", "")
if guide_file:
    design.evalTclString(f"read_guides {guide_file}")
else:
    design.evalTclString(f"global_route -congestion_report_file {out_dir}/congestion.rpt -verbose")
lap("global route")

# Detailed route
drc_report = f"{out_dir}/route_drc.rpt"
if os.path.exists(drc_report):
    os.remove(drc_report)
# The router stops with DRT-1231 when a routed pin has no access point. Its
# log names the pin: list that cell in ECO_FREE_CELLS and run again.
try:
    end_iter = int(os.environ.get("ECO_END_ITER", "64"))
    design.evalTclString(f"detailed_route -output_drc {drc_report} -droute_end_iter {end_iter} -verbose 1")
except RuntimeError as error:
    sys.exit(f"detailed route stopped ({error}); for DRT-1231, list the named pin's cell in ECO_FREE_CELLS")
markers = 0
if os.path.exists(drc_report):
    with open(drc_report) as handle:
        markers = len(re.findall(r"^\s*violation type", handle.read(), re.M))
lap("detailed route")

scratch_def = f"{out_dir}/scratch.def"
design.evalTclString(f"write_def {scratch_def}")
lap("scratch write")

# Splice
_, _, scratch_entries, _ = read_net_entries(scratch_def)
header_mismatch = []
unrouted = []
spliced_entries = dict(input_entries)
routed_list = listed + sorted(routed_names - set(listed))
for name in routed_list:
    entry = scratch_entries.get(name)
    if entry is None:
        unrouted.append(name)
        continue
    old_header = input_entries[name].split("\n", 1)[0].removesuffix(" ;")
    new_header = entry.split("\n", 1)[0].removesuffix(" ;")
    if old_header != new_header:
        header_mismatch.append(name)
    if "+ ROUTED" not in entry and "+ FIXED" not in entry:
        pins = len(re.findall(r"\( \S+ \S+ \)", new_header.split(" + ")[0]))
        if pins > 1:
            unrouted.append(name)
    spliced_entries[name] = entry

spliced_def = f"{out_dir}/spliced.def"
with open(spliced_def, "w") as handle:
    handle.write(head)
    for name in net_order:
        handle.write(spliced_entries[name] + "\n")
    handle.write(tail)
lap("splice")

# Checks on the written file
spliced_head, spliced_order, check_entries, spliced_tail = read_net_entries(spliced_def)
held_changed = [name for name in net_order
                if name not in routed_names and check_entries.get(name) != input_entries[name]]
outside_changed = spliced_head != head or spliced_tail != tail or spliced_order != net_order
with open(spliced_def, "rb") as handle:
    digest = hashlib.sha256(handle.read()).hexdigest()
lap("check")

summary = [
    f"input DEF            {def_file}",
    f"nets listed          {len(listed)}",
    f"nets freed as well   {len(routed_names) - len(set(listed))}",
    f"nets held            {held}",
    f"held shapes          {shape_count}",
    f"held, no wires       {len(held_unwired)}",
    f"threads              {threads}",
    f"router markers       {markers}",
    f"listed unrouted      {len(unrouted)}",
    f"header mismatches    {len(header_mismatch)}",
    f"held entries changed {len(held_changed)}",
    f"other text changed   {'yes' if outside_changed else 'no'}",
    f"spliced sha256       {digest}",
] + [f"time {step:<15} {seconds:8.1f} s" for step, seconds in times.items()] + [
    f"time total           {time.time() - start:8.1f} s"]
with open(f"{out_dir}/summary.txt", "w") as handle:
    handle.write("\n".join(summary) + "\n")
    for title, names in (("freed as well", sorted(routed_names - set(listed))),
                         ("held without wires", held_unwired), ("listed unrouted", unrouted),
                         ("header mismatches", header_mismatch), ("held entries changed", held_changed)):
        if names:
            handle.write(f"\n{title}:\n" + "".join(f"  {name}\n" for name in names))
print("\n".join(summary), flush=True)

if markers or unrouted or header_mismatch or held_changed or outside_changed:
    sys.exit("route_held: result not clean, see summary.txt")
