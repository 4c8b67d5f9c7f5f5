# klayout -zz -r flow/layout_picture.py -rd gds=GDS -rd png=PNG -rd width=PIXELS
import klayout.db as db
import klayout.lay as lay

# Metal2 to TopMetal1, by the kit's GDS layer numbers; Metal1 is left out, since its rails cover the core.
LAYERS = [
    (10, 0, "#40a040"), (30, 0, "#c04040"), (50, 0, "#c0a020"),
    (67, 0, "#a040c0"), (126, 0, "#2080a0"),
]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds, 0)
view.max_hier()
view.clear_layers()
for number, datatype, colour in LAYERS:
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/{datatype}@1"
    props.fill_color = int(colour[1:], 16)
    props.frame_color = int(colour[1:], 16)
    props.dither_pattern = 1
    view.insert_layer(view.end_layers(), props)
box = view.cellview(0).layout().top_cell().dbbox()
view.zoom_box(box)
pixels = int(width)
view.save_image(png, pixels, int(pixels * box.height() / box.width()))
