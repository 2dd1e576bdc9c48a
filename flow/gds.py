import os
import sys

import pya

level = os.environ["LEVEL"]
build_dir = os.environ["BUILD_DIR"]
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
block_gds = os.environ.get("BLOCK_GDS", "")
block_lef = os.environ.get("BLOCK_LEF", "")

# the memories are black boxes with no layout of their own
black_boxes = {"fakeram7_128x64", "fakeregfile_128x64"}

# layers and reader settings from the platform's technology, but every LEF
# named in full: the technology's own paths count from the DEF's folder, and
# a wrong one only warns while the vias go missing
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefs = [os.path.join(platform_dir, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform_dir, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
lefs += [os.path.join(platform_dir, "lef", f"{name}.lef") for name in sorted(black_boxes)]
if block_lef:
    lefs.append(block_lef)
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.path.join(build_dir, "final.def"), options)
top = layout.cell(level)

# cells keep only their names from the LEF, and take their layout from GDS
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.upper().startswith("VIA"):
        cell.clear()

for vt in ("R", "L", "SL"):
    layout.read(os.path.join(platform_dir, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

# the partition brings its own tree; cells that the top already holds are
# emptied in its copy first, so that no shape is drawn twice
if block_gds:
    block = pya.Layout()
    block.read(block_gds)
    for cell in block.each_cell():
        if cell.name in black_boxes or cell.name == block.top_cell().name:
            continue
        if layout.has_cell(cell.name) and not layout.cell(cell.name).is_empty():
            cell.clear()
    merged = os.path.join(build_dir, "block_for_merge.gds")
    block.write(merged)
    layout.read(merged)
    os.remove(merged)

# the top cell alone, with what it uses
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(level).copy_tree(top)

empty = sorted(cell.name for cell in result.each_cell()
               if cell.is_empty() and cell.name not in black_boxes and cell.name != level)
if empty:
    print(f"cells without layout: {' '.join(empty)}")
    sys.exit(1)

result.write(os.path.join(build_dir, "final.gds"))
print(f"wrote {os.path.join(build_dir, 'final.gds')}")
