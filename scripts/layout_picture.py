# klayout -zz -r scripts/layout_picture.py -rd design=DESIGN.def -rd lefs="a.lef b.lef" -rd out=PICTURE.png [-rd width=800]
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(design, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

pixels = int(globals().get("width", "800"))
box = view.active_cellview().cell.dbbox()
height = max(1, int(pixels * box.height() / box.width()))
view.zoom_box(box)
view.save_image(out, pixels, height)
