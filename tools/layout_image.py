# Layout picture of a GDS, run as: klayout -zz -rd gds=FILE -rd layers=LYP -rd image=PNG -r layout_image.py
import pya

view = pya.LayoutView()
view.load_layout(gds, False)
view.load_layer_props(layers)
view.max_hier()
view.zoom_fit()

# Only the routing layers M2 to M9 are shown, without pins and labels: cell contents only blur a
# picture of this size.
for layer in view.each_layer():
    layer.visible = layer.source_layer in (20, 30, 40, 50, 60, 70, 80, 90) and layer.source_datatype == 0

view.save_image(image, 900, 760)
print(f"layout image: {image}")
