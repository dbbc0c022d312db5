# picture of a GDS file, drawn by KLayout with the kit's layer colours
# klayout -zz -rd gds=IN -rd layers=LYP -rd image=OUT -rd size=PIXELS -r scripts/layout_picture.py
import pya

size = int(size)
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(layers)
view.max_hier()
view.zoom_fit()
view.save_image(image, size, size)
