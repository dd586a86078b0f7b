import argparse
import collections
import itertools
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

CUT_OR_METAL = re.compile(r"^([MV])(\d+)(?:\.(PIN|LABEL))?$")


def fail(message):
    print(f"eco_base: FAIL: {message}")
    sys.exit(2)


# LAYER MAP
# The technology's LEF/DEF layer map names every routing layer with its
# drawing, pin and label datatypes. Only those pairs are left out, so a
# datatype that the map does not name is compared even on a routing layer.
def routing_layers(technology, signal_top):
    root = ElementTree.parse(technology).getroot()
    text = root.findtext("reader-options/lefdef/layer-map")
    if not text:
        fail(f"no LEF/DEF layer map in {technology}")
    entries = re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", text)
    if not entries:
        fail(f"layer map of {technology} has no entries")
    top_metal = int(signal_top[1:]) if signal_top else 99
    left_out = {}
    for name, layer, datatype in entries:
        match = CUT_OR_METAL.match(name)
        if not match:
            continue
        kind, index = match.group(1), int(match.group(2))
        routed = (kind == "M" and 2 <= index <= top_metal) or (kind == "V" and 1 <= index < top_metal)
        if routed:
            left_out[(int(layer), int(datatype))] = name
    return left_out


# FLAT COUNTS
# Shapes are counted per cell and weighted by how often the cell is placed
# in the top, which equals a flat count without flattening.
def placements(layout, top):
    counts = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        weight = counts.get(index, 0)
        if not weight:
            continue
        for instance in layout.cell(index).each_inst():
            counts[instance.cell_index] += weight * instance.size()
    return counts


def flat_count(layout, weights, layer, kind=db.Shapes.SAll):
    if layer is None:
        return 0
    total = 0
    for index, weight in weights.items():
        shapes = layout.cell(index).shapes(layer)
        if kind == db.Shapes.SAll:
            total += shapes.size() * weight
        else:
            total += sum(1 for _ in shapes.each(kind)) * weight
    return total


def load(path, top_name):
    if not os.path.isfile(path):
        fail(f"no such file: {path}")
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        fail(f"{path} has no cell {top_name}")
    if top.parent_cells() != 0:
        fail(f"{top_name} is not a top cell in {path}")
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = index
    return layout, top, layers


def region(top, layer, store):
    if layer is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(layer), store)


# Each text becomes a small box that carries its string as a property, so
# the comparison takes both place and string.
def texts(top, layer, store):
    if layer is None:
        return db.Region()
    return db.Texts(top.begin_shapes_rec(layer), store).polygons(1, 1)


def xor_tiled(args, compared, release, release_top, release_layers, eco_top, eco_layers):
    processor = db.TilingProcessor()
    processor.dbu = release.dbu
    processor.tile_size(args.tile, args.tile)
    processor.threads = args.threads
    inputs = []
    results = []
    script = []
    for number, key in enumerate(compared):
        for tag, top, layers in (("a", release_top, release_layers), ("b", eco_top, eco_layers)):
            if key in layers:
                processor.input(f"{tag}{number}", top.begin_shapes_rec(layers[key]))
            else:
                inputs.append(db.Region())
                processor.input(f"{tag}{number}", inputs[-1])
        results.append(db.Region())
        processor.output(f"x{number}", results[-1])
        script.append(f"_output(x{number}, a{number} ^ b{number})")
    processor.queue("; ".join(script))
    processor.execute("eco_base")
    for result in results:
        result.merge()
    return results


# CELL TREE
# Via cells are leaves that hold a cut of V1 or above. Their count changes
# with the signal routing, so only the other cells are compared.
def cell_tree(layout, weights, left_out, layers):
    cuts = [index for key, index in layers.items() if key in left_out and left_out[key].startswith("V")]
    tree = collections.Counter()
    for index, weight in weights.items():
        cell = layout.cell(index)
        if cell.child_cells() == 0 and any(not cell.shapes(cut).is_empty() for cut in cuts):
            continue
        tree[re.sub(r"\$\d+$", "", cell.name)] += weight
    return tree


def main():
    parser = argparse.ArgumentParser(description="XOR of the layers below V1 of two GDS files")
    parser.add_argument("release", help="GDS of the release")
    parser.add_argument("eco", help="GDS of the ECO")
    parser.add_argument("top", help="top cell name")
    parser.add_argument("--technology", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                        "platforms/asap7/KLayout/asap7.lyt"), help="KLayout technology file with the layer map")
    parser.add_argument("--signal-top", help="highest signal metal, such as M7; the cuts and metals "
                        "above it are compared too (by default every layer from V1 up is left out)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--mode", choices=("deep", "tiled"), default="deep")
    parser.add_argument("--tile", type=float, default=40.0, help="tile size in um, tiled mode")
    args = parser.parse_args()

    if args.signal_top and not re.fullmatch(r"M[2-9]", args.signal_top):
        fail(f"--signal-top must name a metal from M2 to M9, not {args.signal_top}")
    if not 1 <= args.threads <= 4:
        fail("--threads must be 1 to 4")
    if not os.path.isfile(args.technology):
        fail(f"no technology file {args.technology}")
    started = time.time()

    # LAYOUTS
    left_out = routing_layers(args.technology, args.signal_top)
    release, release_top, release_layers = load(args.release, args.top)
    eco, eco_top, eco_layers = load(args.eco, args.top)
    if abs(release.dbu - eco.dbu) > 1e-12:
        fail(f"database units differ: {release.dbu} and {eco.dbu}")
    loaded = time.time()
    print(f"eco_base: read both files in {loaded - started:.1f} s, dbu {release.dbu} um")

    every = sorted(set(release_layers) | set(eco_layers))
    compared = [key for key in every if key not in left_out]
    skipped = [key for key in every if key in left_out]
    span = f"V1 to {args.signal_top}" if args.signal_top else "V1 and up"
    print(f"eco_base: left out as routing layers {span}, from the layer map of {args.technology}:")
    for key in skipped:
        print(f"  {key[0]}/{key[1]} {left_out[key]}")
    if not compared:
        fail("no layer left to compare")

    # XOR
    # Deep mode keeps the kit cells and partitions as cells, so each cell is
    # compared once in every context it is placed in. The tiled mode walks
    # every shape flat, which takes minutes at the top, and serves as a
    # second opinion on the deep result.
    store = db.DeepShapeStore()
    store.threads = args.threads
    results = xor_tiled(args, compared, release, release_top, release_layers, eco_top, eco_layers) \
        if args.mode == "tiled" else None
    release_weights = placements(release, release_top)
    eco_weights = placements(eco, eco_top)
    failed = []
    print(f"{'layer':>9} {'release':>12} {'eco':>12} {'xor':>8} {'texts':>9} {'text diff':>9} {'seconds':>8}")
    for number, key in enumerate(compared):
        layer_started = time.time()
        release_layer = release_layers.get(key)
        eco_layer = eco_layers.get(key)
        release_count = flat_count(release, release_weights, release_layer)
        eco_count = flat_count(eco, eco_weights, eco_layer)
        if results is None:
            result = region(release_top, release_layer, store) ^ region(eco_top, eco_layer, store)
        else:
            result = results[number]
        text_count = flat_count(release, release_weights, release_layer, db.Shapes.STexts)
        eco_text_count = flat_count(eco, eco_weights, eco_layer, db.Shapes.STexts)
        release_only = eco_only = db.Region()
        if text_count or eco_text_count:
            release_texts = texts(release_top, release_layer, store)
            eco_texts = texts(eco_top, eco_layer, store)
            release_only = release_texts.not_(eco_texts, db.PropertyConstraint.SamePropertiesConstraint)
            eco_only = eco_texts.not_(release_texts, db.PropertyConstraint.SamePropertiesConstraint)
        text_diff = release_only.count() + eco_only.count()
        differences = result.count()
        print(f"{key[0]:>5}/{key[1]:<3} {release_count:>12} {eco_count:>12} {differences:>8} "
              f"{text_count:>9} {text_diff:>9} {time.time() - layer_started:>8.1f}")
        if differences or text_diff:
            failed.append(key)
            for polygon in itertools.islice(result.each(), 3):
                print(f"    xor at {polygon.bbox().to_dtype(release.dbu)}")
            for tag, only in (("release", release_only), ("eco", eco_only)):
                for polygon in itertools.islice(only.each(), 3):
                    print(f"    text only in {tag} at {polygon.bbox().center().to_dtype(release.dbu)}")
        elif release_layer is None or eco_layer is None:
            print("    layer in one file only, and empty")
    compared_at = time.time()
    print(f"eco_base: {args.mode} XOR and texts of {len(compared)} layers in {compared_at - loaded:.1f} s, "
          f"{args.threads} threads")

    tree_release = cell_tree(release, release_weights, left_out, release_layers)
    tree_eco = cell_tree(eco, eco_weights, left_out, eco_layers)
    tree_diff = sorted(name for name in set(tree_release) | set(tree_eco) if tree_release[name] != tree_eco[name])
    print(f"eco_base: cell tree, {len(tree_release)} cells other than vias, "
          f"{len(tree_diff)} with a different flat count (for information)")
    for name in tree_diff[:10]:
        print(f"    {name}: release {tree_release[name]}, eco {tree_eco[name]}")

    print(f"eco_base: total {time.time() - started:.1f} s")
    if failed:
        print(f"eco_base: FAIL: {len(failed)} of {len(compared)} layers differ: "
              + " ".join(f"{layer}/{datatype}" for layer, datatype in failed))
        sys.exit(1)
    print(f"eco_base: PASS, {len(compared)} layers equal")


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except BaseException as error:
        print(f"eco_base: FAIL: {type(error).__name__}: {error}")
        sys.exit(3)
