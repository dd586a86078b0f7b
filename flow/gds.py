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
# The DEF reader places a block by its empty cell, so a mirrored block lands
# one block height off. Each block instance is placed again from its DEF
# location and orientation, against the bounding box of its real layout.
orientations = {"N": pya.Trans.R0, "S": pya.Trans.R180, "W": pya.Trans.R90, "E": pya.Trans.R270,
                "FN": pya.Trans.M90, "FS": pya.Trans.M0, "FW": pya.Trans.M45, "FE": pya.Trans.M135}
blocks = (globals().get("blocks") or "").split()
if blocks:
    text = open(settings["layout_def"]).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    scale = 1.0 / units / layout.dbu
    pattern = re.compile(r"^\s*- (\S+) (%s) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)" % "|".join(blocks), re.M)
    placements = {}
    for name, master, x, y, orient in pattern.findall(text):
        placements[(master, round(int(x) * scale), round(int(y) * scale))] = (name, orient)
    moved = 0
    for inst in list(top.each_inst()):
        master = inst.cell.name
        if master not in blocks:
            continue
        key = (master, inst.trans.disp.x, inst.trans.disp.y)
        if key not in placements:
            raise RuntimeError(f"gds: no DEF placement for a {master} at {inst.trans.disp}")
        name, orient = placements.pop(key)
        rotation = pya.Trans(orientations[orient], 0, 0)
        box = inst.cell.bbox().transformed(rotation)
        inst.trans = pya.Trans(orientations[orient], key[1] - box.left, key[2] - box.bottom)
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
