# ==========================================================================
# gds_png.py: picture of the routed GDS
# ==========================================================================
#
# klayout -zz -r scripts/gds_png.py -rd gds=GDS -rd png=PNG -rd lyp=LYP

import pya

WIDTH = 800

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(lyp)
view.max_hier()
view.zoom_fit()

box = view.cellview(0).cell.bbox()
height = int(WIDTH * box.height() / box.width())
view.save_image(png, WIDTH, height)
print(f"gds_png: {png}, {WIDTH} x {height} pixels")
