import argparse

import klayout.lay as klay

parser = argparse.ArgumentParser(description="Draw a layout as a PNG.")
parser.add_argument("--layout", required=True, help="GDS or DEF")
parser.add_argument("--layers", required=True, help="layer properties of the kit (.lyp)")
parser.add_argument("--hide", action="append", default=[], help="layer/datatype to leave out")
parser.add_argument("--width", type=int, default=800)
parser.add_argument("--output", required=True)
args = parser.parse_args()

view = klay.LayoutView()
view.load_layout(args.layout, True)
view.load_layer_props(args.layers)
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()

# HIDDEN LAYERS
for layer in view.each_layer():
    if f"{layer.source_layer}/{layer.source_datatype}" in args.hide:
        layer.visible = False

box = view.active_cellview().cell.dbbox()
height = max(1, round(args.width * box.height() / box.width()))
view.save_image(args.output, args.width, height)
print(f"picture: {args.output}, {args.width} x {height} px", flush=True)
