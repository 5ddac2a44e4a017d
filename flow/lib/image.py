import klayout.db as db
import klayout.lay as lay

# def_file, image_file and lef_files come from klayout -rd
lefs = lef_files.split()

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1

view = lay.LayoutView()
view.set_config("text-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier_levels = 1
view.zoom_fit()
view.save_image(image_file, 1600, 1600)
