# ============================================================================
# gds.py
# GDS of a level: routed DEF merged with the cell layouts
# ============================================================================

import pya

# ----------------------------------------------------------------------------
# Routed design
# ----------------------------------------------------------------------------

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
# Macros take no geometry from their LEF. The register files have no layout in
# the kit and stay empty cells, as a black box in the decks, because their
# abstracts put signal pins 24 nm from their own supply stripes.
options.lefdef_config.macro_resolution_mode = 2
options.lefdef_config.produce_placement_blockages = False
# Routing obstructions steer the router only; they are no layout
options.lefdef_config.produce_blockages = False
options.lefdef_config.produce_regions = False

layout = pya.Layout()
layout.read(def_file, options)

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

# Cells that the cell layouts hold replace their LEF views. The register
# files and hardened partitions keep theirs: they have no layout of their own
# here, and the partitions' GDS is merged at the top from their own runs.
merge_options = pya.LoadLayoutOptions()
merge_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in cell_gds.split():
    layout.read(path, merge_options)

top_cell = layout.cell(top)
if top_cell is None:
    raise SystemExit("gds: no cell " + top)

# Library cells that the design does not use
for cell in layout.top_cells():
    if cell.cell_index() != top_cell.cell_index():
        cell.prune_cell()

# No time stamps, so that the same layout gives the same file, which sign-off
# identifies by its hash
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(gds_file, options)
print("gds: wrote " + gds_file)
