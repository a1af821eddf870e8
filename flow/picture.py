#!/usr/bin/env python3
import argparse
import glob
import os

import klayout.db as db
import klayout.lay as lay

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2")
SRAM_LEF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/lef")

# Cells show by outline only, so the picture reads as a floorplan: pads, macros, grid and placement.
SHOWN = {"Metal5": 0x3080ff, "TopMetal1": 0xff8020, "TopMetal2": 0xd02080}


def main():
    parser = argparse.ArgumentParser(description="Draw a placed DEF as a small PNG.")
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.join(PLATFORM, "lef", name) for name in
                        ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]
    config.lef_files += sorted(glob.glob(os.path.join(SRAM_LEF, "RM_IHPSG13_1P_256x*_c2_bm_bist.lef")))
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.read_lef_with_def = False

    view = lay.LayoutView()
    view.load_layout(args.def_file, options, True)
    view.max_hier()
    layout = view.active_cellview().layout()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = info.name or ""
        node = lay.LayerPropertiesNode()
        node.source = "%d/%d@1" % (info.layer, info.datatype) if not name else "%s@1" % name
        if name == "OUTLINE":
            node.frame_color = 0x808080
            node.fill_color = 0x404040
            node.dither_pattern = 1
        elif name.split(".")[0] in SHOWN and ".PIN" not in name:
            color = SHOWN[name.split(".")[0]]
            node.frame_color = color
            node.fill_color = color
            node.dither_pattern = 2
        else:
            continue
        view.insert_layer(view.end_layers(), node)
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                       ("text-visible", "false"), ("cell-box-visible", "false"), ("ghost-cells-visible", "false")):
        view.set_config(key, value)
    box = layout.top_cell().dbbox()
    view.zoom_box(box)
    view.save_image(args.png, args.width, int(args.width * box.height() / box.width()))


if __name__ == "__main__":
    main()
