import glob
import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
build = os.environ["FLOW_BUILD"]
level = os.environ["FLOW_LEVEL"]

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config

# Cell views
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform, "lef", name + ".lef") for name in ("fakeram7_64x256", "fakeregfile_128x64")]
layouts = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
# Each partition's views and layout come from its build folder, build/NAME
# unless FLOW_PARTITION_FOLDERS names one folder for each partition in order.
partitions = os.environ.get("FLOW_PARTITIONS", "").split()
folders = os.environ.get("FLOW_PARTITION_FOLDERS", "").split() or [os.path.join("build", name) for name in partitions]
if len(folders) != len(partitions):
    raise SystemExit("FLOW_PARTITION_FOLDERS names %d folders for %d partitions" % (len(folders), len(partitions)))
for partition, folder in zip(partitions, folders):
    lefs.append(os.path.join(folder, "views", partition + ".lef"))
    layouts.append(os.path.join(folder, "final.gds"))
lefdef.lef_files = [os.path.abspath(path) for path in lefs]
lefdef.macro_layout_files = [os.path.abspath(path) for path in layouts]
lefdef.read_lef_with_def = False

# The SRAMs have no layout in the kit, so they stay empty cells, as the
# sign-off decks expect of a black box.
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(os.path.join(build, "final.def"), options)
top = layout.top_cell()
if top.name != level:
    raise SystemExit("top cell is %s, not %s" % (top.name, level))
layout.write(os.path.join(build, "final.gds"))
print("wrote", os.path.join(build, "final.gds"), "with", layout.cells(), "cells")
