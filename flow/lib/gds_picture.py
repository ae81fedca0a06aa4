# Layout picture of the GDS

# Run as: klayout -zz -r flow/lib/gds_picture.py -rd gds=GDS -rd layers=LYP -rd out=PNG
# Draws every layer with the kit's layer colours, the whole die in view.
import pya

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layers)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.save_image(out, 1600, 1080)
print(f"gds_picture: wrote {out}")
