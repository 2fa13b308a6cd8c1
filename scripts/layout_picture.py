#!/usr/bin/env python3
"""Draw a small PNG of a placed or routed dsc_encoder from its DEF and the ASAP7 LEFs."""
import argparse
import glob
import os

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png")
parser.add_argument("--width", type=int, default=640)
parser.add_argument("--wires", action="store_true", help="draw the M5 to M7 wires and the M9 straps")
args = parser.parse_args()

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform, "lef", name + ".lef")
         for name in ("fakeram_256x128", "fakeregfile_64x64", "fakeregfile_128x64")]

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.macro_resolution_mode = 1

# Standard cells as outlines, macros filled on a layer of their own
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(args.def_file, options, True)
layout = view.cellview(index).layout()
top = layout.top_cell()
macro_layer = layout.layer(db.LayerInfo(1000, 0, "MACRO"))
for instance in top.each_inst():
    if instance.cell.name.startswith(("fakeram", "fakeregfile")):
        top.shapes(macro_layer).insert(instance.bbox())
view.max_hier()

styles = {"OUTLINE": (0xb8c2cf, 0xe4e9ef, 0), "MACRO": (0x1f4e79, 0x5b8cc0, 0)}
if args.wires:
    # M2 to M4 cover the core at this scale, so only the upper signal layers and the top straps are drawn
    styles.update({"M5": (0x7fb2e0, 0x7fb2e0, 1), "M6": (0xc79ad8, 0xc79ad8, 1),
                   "M7": (0xd9b84a, 0xd9b84a, 1), "M9": (0x707070, 0x707070, 1)})
for info in layout.layer_infos():
    props = lay.LayerPropertiesNode()
    props.source_layer_index = layout.layer(info)
    style = styles.get(info.name or "")
    if style:
        props.frame_color, props.fill_color, props.dither_pattern = style
    else:
        props.visible = False
    view.insert_layer(view.end_layers(), props)
view.zoom_fit()
box = top.dbbox()
view.save_image(args.png, args.width, int(args.width * box.height() / box.width()))
