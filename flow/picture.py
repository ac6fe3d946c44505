import sys

import klayout.db as db
import klayout.lay as lay


# KLayout exits with 0 on sys.exit with a message, so a failure prints its reason and exits with 1.
def fail(message):
    print(f"picture: {message}", file=sys.stderr)
    sys.exit(1)


# Run as: klayout -zz -r flow/picture.py -rd gds_file=GDS -rd png_file=PNG
gds_file = globals().get("gds_file")
png_file = globals().get("png_file")
if not (gds_file and png_file):
    fail("gds_file and png_file are required")

# Only M4 to M7 are drawn. The rails on M1 and M2 and the supply mesh on M8 and M9 would cover
# everything else.
shown = {
    "M4": (40, "#c08020"),
    "M5": (50, "#a040a0"),
    "M6": (60, "#20a0a0"),
    "M7": (70, "#c04040"),
    "outline": (235, "#808080"),
}

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.load_layout(gds_file, True)
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.max_hier()
view.clear_layers()
layout = view.cellview(index).layout()
for name, (number, color) in shown.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@{index + 1}"
    node.name = name
    node.fill_color = int(color[1:], 16)
    node.frame_color = int(color[1:], 16)
    node.dither_pattern = 1 if name == "outline" else 0
    view.insert_layer(view.end_layers(), node)
view.zoom_fit()
view.save_image_with_options(png_file, 900, 600, 0, 1, 0, db.DBox(), False)
print(f"picture: wrote {png_file}")
