# GDS of a routed level: its DEF over the kit's cell layouts
import glob
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_path = os.environ["DEF"]
gds_path = os.environ["GDS"]

# layer map and reader settings from the platform's technology file
technology = ElementTree.parse(os.path.join(platform, "KLayout", "asap7.lyt")).getroot()
lefdef_setup = technology.find("reader-options/lefdef")
layer_map = pya.LayerMap()
for number, entry in enumerate(re.findall(r"'([^']*)'", lefdef_setup.findtext("layer-map"))):
    layer_map.map(entry, number)

with open(def_path) as def_file:
    def_text = def_file.read()
top_name = re.search(r"^DESIGN\s+(\S+)\s*;", def_text, re.M).group(1)
masters = set(re.findall(r"^\s*-\s+\S+\s+(\S+)", def_text.split("COMPONENTS", 1)[1].split("END COMPONENTS")[0], re.M))

# The SRAMs' abstracts come from their LEFs, read in place.
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
macro_lefs = [path for path in glob.glob(os.path.join(platform, "lef", "fake*.lef"))
              if os.path.basename(path)[:-4] in masters]
lef_files += sorted(macro_lefs)

# Hardened partitions: their abstract for the DEF, their own GDS for the
# merge. PARTITION_BUILD names another build of the partition (the ECO's).
partition_build = os.environ.get("PARTITION_BUILD", "build/dematch")
partition_gds = {"dematch": os.path.join(partition_build, "final.gds")}
partitions = sorted(name for name in partition_gds if name in masters)
# LEF paths count from the DEF's folder, so these are made absolute. A
# partition whose LEF is not found is placed by its origin, not its outline.
lef_files += [os.path.abspath(os.path.join(partition_build, "views", f"{name}.lef")) for name in partitions]

config = pya.LEFDEFReaderConfiguration()
config.layer_map = layer_map
config.read_all_layers = True
config.create_other_layers = True
config.dbu = float(lefdef_setup.findtext("dbu"))
config.produce_net_names = False
config.produce_inst_names = True
config.produce_cell_outlines = True
config.cell_outline_layer = lefdef_setup.findtext("cell-outline-layer")
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_via_geometry = True
config.via_geometry_datatype = 0
config.produce_pins = True
config.pins_suffix = ".PIN"
config.pins_datatype = 251
config.produce_obstructions = False
config.produce_blockages = False
config.produce_labels = True
config.labels_suffix = ".LABEL"
config.labels_datatype = 2
config.produce_routing = True
config.routing_datatype = 0
config.lef_files = lef_files

options = pya.LoadLayoutOptions()
options.lefdef_config = config
layout = pya.Layout()
layout.read(def_path, options)
top = layout.cell(top_name)

# Cells from the kit's GDS replace their LEF views, read as instances.
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]
drawn = set()
for path in cell_gds:
    library = pya.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())

for cell in layout.each_cell():
    if cell.name in masters:
        cell.clear()

for path in cell_gds:
    layout.read(path)
for name in partitions:
    layout.read(partition_gds[name])

# Drop the library cells that the design never places.
used = set(top.called_cells()) | {top.cell_index()}
for index in [cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in used]:
    if layout.is_valid_cell_index(index):
        layout.delete_cell(index)

# The SRAM fakes ship no layout and stay empty, as black boxes.
empty = sorted(cell.name for cell in layout.each_cell()
               if cell.name in masters and cell.is_empty() and not cell.name.startswith("fake"))
if empty:
    print("gds: cells without layout: " + " ".join(empty))
    sys.exit(1)
missing = sorted(name for name in masters
                 if name not in drawn and name not in partitions and not name.startswith("fake"))
if missing:
    print("gds: masters not in the kit's GDS: " + " ".join(missing))
    sys.exit(1)

# No timestamps, so that a rebuild from the same layout gives the same file,
# which the top's sign-off compares with the partition's own run.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds_path, save_options)
print(f"gds: {top_name}, {len(masters)} masters, {len(macro_lefs)} SRAM views, "
      f"{len(partitions)} partitions, written to {gds_path}")
