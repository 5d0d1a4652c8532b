# Renders a placed or routed DEF with its LEFs to a PNG.
# usage: klayout -zz -r scripts/layout_picture.py -rd def=IN.def -rd out=OUT.png -rd lefs="A.lef B.lef" [-rd width=1200]
import pya

lefs = lefs.split()
def_file = globals()["def"]
options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
size = int(globals().get("width", "1200"))
box = view.active_cellview().cell.bbox()
height = max(200, int(size * box.height() / box.width()) + 20)
view.save_image(out, size, height)
print("wrote", out, size, height)
