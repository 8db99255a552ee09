# Picture of a streamed layout with the platform's layer colours:
# klayout -zz -r flow/gds_picture.py -rd gds=IN.gds -rd png=OUT.png
import os
import pya

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "sg13g2.lyp"))
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.save_image(png, 1000, 1000)
print("gds_picture: wrote " + png)
