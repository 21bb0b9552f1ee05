# ============================================================================
# layout_picture.py
# Small PNG of a placed DEF
# ============================================================================
#
# klayout -zz -rd def_file=FILE -rd lefs="A.lef B.lef" -rd out=FILE.png
#         [-rd layers="OUTLINE M1 M4"] -r scripts/layout_picture.py

import klayout.db as db
import klayout.lay as lay

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
layout = view.cellview(0).layout()

# Cell outlines, M1 and the macros' M4 read best; the supply straps and
# upper layers would cover them.
# A routed layout reads best with its signal layers (-rd layers=...).
shown = tuple(globals().get("layers", "OUTLINE M1 M4").split())
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    node.visible = node.layer_index() >= 0 and layout.get_info(node.layer_index()).name in shown
    view.set_layer_properties(iterator, node)
    iterator.next()

view.zoom_fit()
view.save_image(out, 900, 600)
