# ============================================================================
# layout_picture.py  Renders a DEF or GDS of the block to PNG
# ============================================================================
# Run as: klayout -zz -r scripts/layout_picture.py -rd layout=FILE -rd out=PNG
# A DEF is read with the platform's LEFs; a GDS needs none.
import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

layout_file = globals().get("layout")
out_file = globals().get("out")
if not layout_file or not out_file or not os.path.exists(layout_file):
    sys.exit(f"layout_picture: missing input ({layout_file})")

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------
options = db.LoadLayoutOptions()
if layout_file.endswith(".def"):
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(platform, "lef", name) for name in ("fakeram7_64x256.lef", "fakeram_256x64.lef")]
    lefdef = options.lefdef_config
    lefdef.lef_files = lefs
    lefdef.read_lef_with_def = False
    lefdef.produce_cell_outlines = True
    lefdef.cell_outline_layer = "OUTLINE (200/0)"
    options.lefdef_config = lefdef

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(layout_file, options, True)
view.max_hier()

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
lyp = os.path.join(platform, "KLayout", "asap7.lyp")
if layout_file.endswith(".gds") and os.path.exists(lyp):
    view.load_layer_props(lyp)
else:
    view.add_missing_layers()

# signal metals drawn thin so that the macros and rows stay visible
for layer in view.each_layer():
    name = layer.source.lower()
    if "m8" in name or "m9" in name or "v8" in name:
        layer.visible = False

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------
view.zoom_fit()
view.save_image(out_file, 1200, 800)
print(f"layout_picture: wrote {out_file}")
