# Picture of the whole block from its merged GDS: klayout -zz -rd gds=GDS -rd lefs=LEFS -rd png=PNG
# [-rd spare_defs="TOP_DEF PARTITION_DEF"] -r THIS

import re

import pya

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()

# The SRAM macros are empty cells in the GDS, so their outlines come from their LEF and are drawn in the top
# cell on a layer of their own
sizes = {}
for path in lefs.split():
    text = open(path).read()
    for name, width, height in re.findall(r"^MACRO\s+(\S+)\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
        sizes[name] = pya.DBox(0, 0, float(width), float(height)).to_itype(layout.dbu)

# The macros sit one level down, in the partition (a recursive walk would pass over cells with no shapes)
outline = layout.layer(1000, 0, "SRAM outline")
for instance in top.each_inst():
    for macro in instance.cell.each_inst():
        if macro.cell.name in sizes:
            box = sizes[macro.cell.name].transformed(macro.cplx_trans).transformed(instance.cplx_trans)
            top.shapes(outline).insert(box)

# The partition's outline, on another layer of its own
partition = layout.layer(1001, 0, "partition outline")
for instance in top.each_inst():
    if instance.cell.name == "mse_core":
        top.shapes(partition).insert(instance.bbox())

# Spare-cell groups, from the levels' DEFs where given (-rd spare_defs="TOP_DEF PARTITION_DEF"), as boxes on a
# layer of their own; the partition's sit where its instance does
spares = layout.layer(1002, 0, "spare groups")
spare_defs = globals().get("spare_defs", "").split()
for level, path in enumerate(spare_defs):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    groups = {}
    for group, x, y in re.findall(r"^\s*-\s+spare_g(\d+)_\S+\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M):
        groups.setdefault(group, []).append((float(x) / units, float(y) / units))
    transforms = [pya.DCplxTrans()]
    if level > 0:
        transforms = [instance.dcplx_trans for instance in top.each_inst() if instance.cell.name == "mse_core"]
    for points in groups.values():
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        box = pya.DBox(min(xs) - 1.5, min(ys) - 1.5, max(xs) + 2.5, max(ys) + 1.8)
        for transform in transforms:
            top.shapes(spares).insert(box.transformed(transform).to_itype(layout.dbu))
    print(f"spare groups from {path}: {len(groups)}")

view = pya.LayoutView()
view.show_layout(layout, True)
view.max_hier()
view.clear_layers()

# Signal layers and outlines only, in colours of our own: the M8 and M9 straps and the layers inside the
# cells would hide the routing
colours = [("20/0", 0x3060FF), ("30/0", 0xE03030), ("40/0", 0x30B030), ("50/0", 0xE0A000), ("60/0", 0x20C0C0),
           ("70/0", 0xC040C0), ("1000/0", 0xFFFFFF), ("1001/0", 0xFFFFFF), ("1002/0", 0xFFFF00)]
for source, colour in colours:
    node = pya.LayerPropertiesNode()
    node.source = source
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0 if source == "1002/0" else 1 if source.startswith("100") else 0
    node.width = 3 if source.startswith("100") else 0
    view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(png, 1500, 1000)
print(f"wrote {png}")
