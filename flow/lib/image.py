import os

import pya

platform = os.environ["PLATFORM_DIR"]
options = pya.LoadLayoutOptions()
lefs = [f"{platform}/lef/asap7_tech_1x_201209.lef", f"{platform}/lef/fakeram7_256x34.lef"]
lefs += [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
lefs += block_lefs.split()
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.add_missing_layers()
layout = view.active_cellview().layout()
top = view.active_cellview().cell

# CONGESTION
# Global-route cells that overflow, from the router's report, filled red.
if markers and os.path.exists(markers):
    database = pya.ReportDatabase("congestion")
    database.load(markers)
    layer = layout.layer(pya.LayerInfo(999, 0, "congestion"))
    for item in database.each_item():
        for value in item.each_value():
            if value.is_box():
                top.shapes(layer).insert(value.box().to_itype(layout.dbu))
    properties = pya.LayerPropertiesNode()
    properties.source = "999/0"
    properties.fill_color = 0xFF2020
    properties.frame_color = 0xFF2020
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

# ROUTING USAGE
# With a heat map, the picture shows the usage of every global-route cell
# over the die outline instead of the cells.
if heatmap:
    usage = pya.Layout()
    usage.dbu = layout.dbu
    cell = usage.create_cell("usage")
    bands = [(50, 0x2040C0), (70, 0x20A040), (85, 0xE0D020), (100, 0xF08020), (1e9, 0xFF2020)]
    layers = [usage.layer(pya.LayerInfo(1000 + number, 0)) for number in range(len(bands))]
    outline = usage.layer(pya.LayerInfo(1100, 0))
    cell.shapes(outline).insert(top.dbbox().to_itype(layout.dbu))
    with open(heatmap) as handle:
        next(handle)
        for line in handle:
            x0, y0, x1, y1, value = (float(field) for field in line.split(","))
            band = next(number for number, (limit, colour) in enumerate(bands) if value < limit)
            cell.shapes(layers[band]).insert(pya.DBox(x0, y0, x1, y1).to_itype(layout.dbu))
    view = pya.LayoutView()
    view.show_layout(usage, False)
    view.clear_layers()
    for number, (limit, colour) in enumerate(bands):
        properties = pya.LayerPropertiesNode()
        properties.source = f"{1000 + number}/0"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    properties = pya.LayerPropertiesNode()
    properties.source = "1100/0"
    properties.frame_color = 0xFFFFFF
    properties.dither_pattern = 1
    view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    top = cell

view.zoom_fit()
box = top.dbbox()
side = 2400
scale = side / max(box.width(), box.height())
view.save_image(png_file, int(box.width() * scale) + 40, int(box.height() * scale) + 40)
