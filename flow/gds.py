import re

import pya

# KLayout turns a failed sys.exit into exit code 0, so every failure raises.
# klayout -zz -rd layout_def=DEF -rd technology_file=LYT -rd lefs="..." -rd cells="..." \
#   -rd allow_empty=REGEX -rd out=GDS -r flow/gds.py
names = ("layout_def", "technology_file", "lefs", "cells", "allow_empty", "out")
settings = {name: globals().get(name) for name in names}
missing = [name for name, value in settings.items() if not value]
if missing:
    raise RuntimeError(f"gds: missing settings: {' '.join(missing)}")

# LAYOUT FROM DEF
# The LEF files are named in full, because the technology's own list counts
# from the folder of the DEF. Every macro is read as an empty cell, to be
# filled from the cell GDS below.
technology = pya.Technology()
technology.load(settings["technology_file"])
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = settings["lefs"].split()
config.macro_resolution_mode = 2
options.lefdef_config = config
layout = pya.Layout()
layout.read(settings["layout_def"], options)
top = layout.top_cell()

# CELL LAYOUTS
# A partition's GDS holds the kit cells again, so a cell that is already
# read keeps its first layout.
library = pya.Layout()
cell_options = pya.LoadLayoutOptions()
cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for path in settings["cells"].split():
    library.read(path, cell_options)
if abs(library.dbu - layout.dbu) > 1e-9:
    raise RuntimeError(f"gds: cell GDS unit {library.dbu} differs from the layout's {layout.dbu}")

allow_empty = re.compile(settings["allow_empty"])
filled = 0
empty = []
unknown = []
for cell in list(layout.each_cell()):
    if not cell.is_ghost_cell():
        continue
    source = library.cell(cell.name)
    if source is None:
        if allow_empty.fullmatch(cell.name):
            empty.append(cell.name)
        else:
            unknown.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)
    filled += 1

print(f"gds: {filled} cells from their GDS, {len(empty)} left empty: {' '.join(sorted(empty))}")
if unknown:
    raise RuntimeError(f"gds: no layout for {' '.join(sorted(unknown))}")

# HARDENED BLOCKS
# The DEF reader places a mirrored block one block height off when it finds
# the block's LEF, and at its DEF location when it does not. Each block
# instance is matched to the DEF placement within one block size of it, and
# placed again from that location and orientation, against the bounding box
# of its real layout.
orientations = {"N": pya.Trans.R0, "S": pya.Trans.R180, "W": pya.Trans.R90, "E": pya.Trans.R270,
                "FN": pya.Trans.M90, "FS": pya.Trans.M0, "FW": pya.Trans.M45, "FE": pya.Trans.M135}
blocks = (globals().get("blocks") or "").split()
if blocks:
    text = open(settings["layout_def"]).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    scale = 1.0 / units / layout.dbu
    pattern = re.compile(r"^\s*- (\S+) (%s) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)" % "|".join(blocks), re.M)
    placements = [(master, round(int(x) * scale), round(int(y) * scale), name, orient)
                  for name, master, x, y, orient in pattern.findall(text)]
    moved = 0
    for inst in list(top.each_inst()):
        master = inst.cell.name
        if master not in blocks:
            continue
        size = inst.cell.bbox()
        reach = max(size.width(), size.height())
        near = [each for each in placements if each[0] == master
                and abs(each[1] - inst.trans.disp.x) <= reach and abs(each[2] - inst.trans.disp.y) <= reach]
        if len(near) != 1:
            raise RuntimeError(f"gds: {len(near)} DEF placements of {master} lie near {inst.trans.disp}")
        placements.remove(near[0])
        _, x, y, name, orient = near[0]
        rotation = pya.Trans(orientations[orient], 0, 0)
        box = inst.cell.bbox().transformed(rotation)
        inst.trans = pya.Trans(orientations[orient], x - box.left, y - box.bottom)
        moved += 1
    if placements:
        raise RuntimeError(f"gds: {len(placements)} block placements found no instance")
    print(f"gds: {moved} block instances placed from the DEF")

# Copying a cell tree can bring cells of the library that nothing places.
layout.cleanup([top.cell_index()])
if len(layout.top_cells()) != 1:
    raise RuntimeError(f"gds: {len(layout.top_cells())} top cells")

layout.write(settings["out"])
print(f"gds: wrote {settings['out']}")
