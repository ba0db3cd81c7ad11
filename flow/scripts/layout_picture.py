"""Slice layout picture."""

# klayout -zz sets def_file, lefs, png, width and height with -rd

import klayout.db as db
import klayout.lay as lay

# Read the DEF with the kit's LEFs
options = db.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs.split()

# Draw the whole block and save it
view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.zoom_fit()
view.save_image(png, int(width), int(height))
print(f"layout_picture: wrote {png}")
