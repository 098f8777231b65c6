# Layout picture of a GDS, run as: klayout -zz -rd gds=FILE -rd layers=LYP -rd image=PNG -r layout_image.py
import pya

view = pya.LayoutView()
view.load_layout(gds, False)
view.load_layer_props(layers)
view.max_hier()
view.zoom_fit()

# Cell contents below M2 only blur a picture of this size.
for layer in view.each_layer():
    if layer.source_layer in (0, 1, 2, 7, 18, 19, 101) or layer.source_layer > 200:
        layer.visible = False

view.save_image(image, 900, 760)
print(f"layout image: {image}")
