# Layout picture from the GDS

import sys

import klayout.lay as lay

# Show the routing layers M2 to M9 and the outline
# The cell layers below M2 cover the rows solidly and hide the routing.
shown = {"20/0", "30/0", "40/0", "50/0", "60/0", "70/0", "80/0", "90/0", "235/0"}

gds, png = sys.argv[1], sys.argv[2]
view = lay.LayoutView()
view.load_layout(gds, True)
view.max_hier()
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    node.visible = node.source.split("@")[0] in shown
    layer.next()

# Draw at 1200 x 925 pixels
view.zoom_fit()
view.save_image(png, 1200, 925)
print(f"picture: wrote {png} from {gds}")
