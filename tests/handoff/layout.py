# ============================================================================
# layout.py: LEF and GDS of the hand-off read in KLayout
# ============================================================================

import os
import sys
import xml.etree.ElementTree as ElementTree

import pya

failures = []


def fail(message):
    failures.append(message)
    print(f"  FAIL: {message}")


def um(value):
    return f"{value * layout_dbu:.2f}"


# ----------------------------------------------------------------------------
# Kit technology
# ----------------------------------------------------------------------------

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(technology.base_path(), config.map_file)
config.lef_files = [tech_lef]
config.produce_pin_props = True
config.pin_property_name = "pin"

# Layer names of the kit, by GDS layer and datatype
layer_names = {}
properties_file = os.path.join(technology.base_path(), technology.layer_properties_file)
for entry in ElementTree.parse(properties_file).getroot().iter("properties"):
    name = entry.findtext("name")
    source = entry.findtext("source") or ""
    if name and "/" in source:
        layer, datatype = source.split("@")[0].split("/")
        layer_names[(int(layer), int(datatype))] = name

# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------

abstract = pya.Layout()
try:
    abstract.read(lef_file, options)
except RuntimeError as error:
    fail(f"LEF not read: {error}")
layout_dbu = abstract.dbu

macro = abstract.cell(top)
outline = None
if macro is None:
    fail(f"LEF has no macro {top}")
else:
    pins = {}
    obstructions = set()
    outline_layers = []
    for index in abstract.layer_indexes():
        info = abstract.get_info(index)
        shapes = macro.shapes(index)
        if shapes.is_empty():
            continue
        if info.name == "OUTLINE":
            outline_layers.append(index)
        elif info.name.endswith(".LEFOBS"):
            obstructions.add(info.name.split(".")[0])
        for shape in shapes.each():
            pin = shape.property("pin")
            if pin is not None:
                pins.setdefault(pin, set()).add(info.name.split(".")[0])

    if outline_layers:
        outline = macro.bbox_per_layer(outline_layers[0])
        print(f"lef: macro {top}, outline {um(outline.width())} x {um(outline.height())} um "
              f"at ({um(outline.left)}, {um(outline.bottom)})")
    else:
        fail("LEF macro has no outline")

    supplies = {name: layers for name, layers in pins.items() if name in ("VDD", "VSS")}
    signals = {name: layers for name, layers in pins.items() if name not in supplies}
    by_layer = {}
    for layers in signals.values():
        for layer in layers:
            by_layer[layer] = by_layer.get(layer, 0) + 1
    print(f"lef: {len(pins)} pins, {len(signals)} signal "
          f"({', '.join(f'{layer} {count}' for layer, count in sorted(by_layer.items()))})")

    for name in ("VDD", "VSS"):
        layers = supplies.get(name, set())
        if "TopMetal1" not in layers:
            fail(f"LEF has no {name} pin on TopMetal1")
            continue
        count = 0
        for index in abstract.layer_indexes():
            info = abstract.get_info(index)
            if info.name.startswith("TopMetal1.") and info.name.endswith("LEFPIN"):
                count += sum(1 for shape in macro.shapes(index).each() if shape.property("pin") == name)
        print(f"lef: {name} on TopMetal1, {count} rectangles")

    print(f"lef: obstructions on {', '.join(sorted(obstructions)) or 'no layer'}")
    for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"):
        if layer not in obstructions:
            fail(f"LEF has no obstruction on {layer}")
    # TopMetal2 stays free for the top's straps (Archway-AQM integration notes, section 7)
    if "TopMetal2" in obstructions or any("TopMetal2" in layers for layers in pins.values()):
        fail("LEF blocks TopMetal2")

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

stream = pya.Layout()
try:
    stream.read(gds_file)
except RuntimeError as error:
    fail(f"GDS not read: {error}")

top_cells = [cell.name for cell in stream.top_cells()]
if top_cells != [top]:
    fail(f"GDS top cells are {top_cells}, not [{top}]")
else:
    layout_dbu = stream.dbu
    top_cell = stream.cell(top)
    extent = top_cell.bbox()
    print(f"gds: top {top}, {stream.cells()} cells, extent {um(extent.width())} x {um(extent.height())} um")
    if outline is not None and (extent.left, extent.bottom, extent.right, extent.top) != (
            outline.left, outline.bottom, outline.right, outline.top):
        fail(f"GDS extent {extent} differs from the LEF outline {outline}")

    placed = {}
    for instance in top_cell.each_inst():
        placed[instance.cell.name] = placed.get(instance.cell.name, 0) + instance.size()
    for name in macros.split(","):
        cell = stream.cell(name)
        if cell is None or cell.is_empty() or cell.child_cells() == 0:
            fail(f"GDS has no layout for {name}")
            continue
        box = cell.bbox()
        print(f"gds: {name} placed {placed.get(name, 0)} times, layout merged "
              f"({cell.child_cells()} subcells, {um(box.width())} x {um(box.height())} um)")

    used = []
    for index in stream.layer_indexes():
        info = stream.get_info(index)
        if not top_cell.bbox_per_layer(index).empty():
            used.append(layer_names.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}"))
    print(f"gds: {len(used)} layers: {' '.join(sorted(used))}")
    if any(name.startswith("TopMetal2") for name in used):
        fail("GDS draws on TopMetal2")
    unknown = [name for name in used if "." not in name]
    if unknown:
        fail(f"GDS layers unknown to the kit: {' '.join(unknown)}")

sys.exit(1 if failures else 0)
