# Layout picture of a streamed GDS in the kit's layer colours, run as
# klayout -zz -r flow/render_gds.py -rd gds=IN.gds -rd lyp=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp -rd png=OUT.png
import pya
view = pya.LayoutView()
for key, value in (("background-color", "#ffffff"), ("text-visible", "false"), ("grid-visible", "false")):
    view.set_config(key, value)
view.load_layout(gds, 0)
view.load_layer_props(lyp)
view.max_hier()
view.zoom_fit()
view.save_image_with_options(png, 1000, 1000, 0, 0, 0, pya.DBox(), False)
