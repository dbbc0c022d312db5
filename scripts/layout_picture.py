# picture of a GDS file, drawn by KLayout with the kit's layer colours
# klayout -zz -rd gds=IN -rd layers=LYP -rd image=OUT -rd size=PIXELS -r scripts/layout_picture.py
import re

import pya

size = int(size)
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(layers)

# the signal metals only: wells, diffusion and the supply metals above M7 cover the die
shown = re.compile(r"\bM[2-7] drawing")
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    node.visible = bool(shown.search(node.name))
    iterator.next()

view.max_hier()
view.zoom_fit()
view.save_image(image, size, size)
