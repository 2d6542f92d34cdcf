# Layout picture from the GDS

import sys

import klayout.lay as lay

# Draw every layer of the merged GDS at 1200 x 925 pixels
gds, png = sys.argv[1], sys.argv[2]
view = lay.LayoutView()
view.load_layout(gds, True)
view.max_hier()
view.zoom_fit()
view.save_image(png, 1200, 925)
print(f"picture: wrote {png} from {gds}")
