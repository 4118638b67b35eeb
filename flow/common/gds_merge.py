# GDS merge of a block
import os

import pya

platform = os.environ["PLATFORM_DIR"]
build = os.environ["BUILD_DIR"]
block = os.environ["BLOCK"]

# A top reads the partition of its own grade or build from the folder beside its own; the
# four-lane derivative reads the base partition
is_top = block.startswith("lta_top")
variant = block[len("lta_top"):]
partition = "lta_quad" + (variant if variant in ("_g1250", "_lp") else "") if is_top else None

# Read the DEF with the platform's layer map and every LEF
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("R", "L", "SL")]
lefs += [os.path.join(platform, "lef", name) for name in ("fakeram_256x64.lef", "fakeram_256x128.lef")]
views = os.path.join(build, "..", partition, "views", "lta_quad.lef") if is_top else ""
if is_top and os.path.exists(views):
    lefs.append(views)
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1
layout = pya.Layout()
layout.read(os.path.join(build, "6_final.def"), options)
top = layout.top_cell()
print("gds: read %s, top cell %s" % (block, top.name))

# Replace each cell's abstract by the cell's own GDS
sources = [os.path.join(platform, "gds", "asap7sc7p5t_28_%s_220121a.gds" % vt) for vt in ("R", "L", "SL")]
partition_gds = os.path.join(build, "..", partition, "6_final.gds") if is_top else ""
if is_top:
    if not os.path.exists(partition_gds):
        print("gds: no partition GDS at %s" % partition_gds)
        os._exit(1)
    sources.append(partition_gds)
replaced = set()
for source in sources:
    library = pya.Layout()
    library.read(source)
    for cell in library.each_cell():
        target = layout.cell(cell.name)
        if target is None or cell.name == top.name or cell.name in replaced:
            continue
        target.clear()
        target.copy_tree(cell)
        replaced.add(cell.name)
# Leave the SRAMs, which have no GDS, as empty cells. Their abstract's pins stand 24 nm
# from its own M4 supply rails, which the deck's M4 spacing rule does not allow.
for cell in layout.each_cell():
    if cell.name.startswith("fakeram_"):
        cell.clear()

# Every standard cell placed in the block must have its GDS; a partition's GDS brings
# copies of the cells that it holds
names = [layout.cell(index).name for index in top.each_child_cell()]
missing = sorted(name for name in names if "_ASAP7_75t_" in name and name not in replaced)
print("gds: %d cells replaced by their GDS" % len(replaced))
if missing:
    print("gds: no GDS for %s" % " ".join(missing[:10]))
    os._exit(1)

layout.write(os.path.join(build, "6_final.gds"))
print("gds: wrote %s" % os.path.join(build, "6_final.gds"))
