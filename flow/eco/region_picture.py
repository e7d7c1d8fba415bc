# Picture of the ECO's region: the final layout's cells and the wires on
# M2 to M5 around the new cells, with each new cell outlined on a layer of
# its own. Run by klayout in batch mode:
#   klayout -zz -rd gds=build/eco/6_final.gds -rd cells=build/eco/reports/3_place_cells.txt \
#     -rd out=build/eco/region.png -r flow/eco/region_picture.py
# The cell list is the place stage's report: name, master, x and y of the
# lower left corner in um. A line that does not read so stops the script
# with an error (a bad list was tried: exit status 1).

NEW_CELLS = (1000, 0)
SHOWN = {(20, 0): 0x4070ff, (30, 0): 0x30c030, (40, 0): 0xc08000, (50, 0): 0xa040c0}
MARGIN_UM = 6.0
WIDTH = 1600

view = pya.LayoutView()
index = view.load_layout(gds, True)
view.max_hier()
layout = view.cellview(index).layout()
top = layout.top_cell()

boxes = []
with open(cells) as stream:
    for number, line in enumerate(stream, 1):
        fields = line.split()
        if len(fields) < 4:
            raise RuntimeError(f"{cells}:{number}: expected name, master, x and y: {line.rstrip()}")
        master = layout.cell(fields[1])
        if master is None:
            raise RuntimeError(f"{cells}:{number}: master {fields[1]} is not in {gds}")
        size = master.dbbox()
        x, y = float(fields[2]), float(fields[3])
        boxes.append(pya.DBox(x, y, x + size.width(), y + size.height()))
if not boxes:
    raise RuntimeError(f"{cells} lists no cell")

marker = layout.layer(*NEW_CELLS)
region = pya.DBox()
for box in boxes:
    top.shapes(marker).insert(box)
    region += box
region = region.enlarged(MARGIN_UM, MARGIN_UM)

view.clear_layers()
for (layer, datatype), colour in SHOWN.items():
    props = pya.LayerPropertiesNode()
    props.source = f"{layer}/{datatype}@1"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 5
    view.insert_layer(view.end_layers(), props)
props = pya.LayerPropertiesNode()
props.source = f"{NEW_CELLS[0]}/{NEW_CELLS[1]}@1"
props.fill_color = 0xff2020
props.frame_color = 0xff2020
props.width = 3
props.dither_pattern = 1
view.insert_layer(view.end_layers(), props)

view.set_config("background-color", "#000000")
view.zoom_box(region)
height = int(WIDTH * region.height() / region.width())
view.save_image(out, WIDTH, height)
print(f"{len(boxes)} new cells in x {region.left:.1f} to {region.right:.1f} um, "
      f"y {region.bottom:.1f} to {region.top:.1f} um (with {MARGIN_UM} um around): {out}")
