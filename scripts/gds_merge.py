# Streams a routed DEF to GDS with the layouts of every cell it places.
import os
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
sram = "RM_IHPSG13_2P_256x32_c2_bm_bist"

lefs = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(kit, "sg13g2_sram", "lef", sram + ".lef"),
]
layouts = [
    os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
    os.path.join(kit, "sg13g2_sram", "gds", sram + ".gds"),
]
for pair in globals().get("blocks", "").split():
    lef, gds = pair.split(":")
    lefs.append(os.path.abspath(lef))
    layouts.append(os.path.abspath(gds))

def_path = os.path.abspath(globals()["routed"])
missing = [path for path in lefs + layouts + [def_path] if not os.path.isfile(path)]
if missing:
    print("ERROR missing input: " + " ".join(missing))
    sys.exit(1)

# LEF/DEF READER
# Every LEF file is given by its absolute path, because the reader looks for a
# relative one beside the DEF. Every placed master is taken from its GDS, never from its LEF.
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.lef_files = lefs
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.macro_layout_files = layouts
options.lefdef_config = config

layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()

# EMPTY MASTERS
# A placed master that no layout file holds would leave a hole in the GDS. Empty cells
# deeper down (the SRAM's own boundary cells) are the kit's.
empty = set()
for instance in top.each_inst():
    master = instance.cell
    if master.is_empty() and master.child_instances() == 0:
        empty.add(master.name)
if empty:
    print("ERROR cells without layout: " + " ".join(sorted(empty)[:20]))
    sys.exit(1)

# The GDS carries no time stamp, so that an unchanged layout streams to the same bytes
# and the partition's sign-off run still stands for it.
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out, save)
print(f"wrote {out}: top {top.name}, {layout.cells()} cells")
