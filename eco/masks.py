import argparse
import os
import sys
import time

import klayout.db as db

# The exit status is 1 when a layer outside the allowed list differs, and 2 when a file or the list cannot be read.
# An allowed kit layer name stands for every datatype of its GDS layer (drawing, pin, fill and label).
KIT_LAYERS = {
    "Activ": 1, "GatPoly": 5, "Cont": 6, "Metal1": 8, "Metal2": 10, "Via1": 19, "Via2": 29, "Metal3": 30, "Via3": 49,
    "Metal4": 50, "Via4": 66, "Metal5": 67, "TopVia1": 125, "TopMetal1": 126, "TopVia2": 133, "TopMetal2": 134,
}


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        print(f"MASKS ERROR: {path} cannot be read: {error}")
        sys.exit(2)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"MASKS ERROR: {path} has {len(tops)} top cells, not one")
        sys.exit(2)
    return layout, tops[0]


def allowed_layer(key, allowed):
    number, datatype = key
    for entry in allowed:
        if entry in KIT_LAYERS and KIT_LAYERS[entry] == number:
            return True
        if entry == f"{number}/{datatype}":
            return True
    return False


def labels(layout, cell, index):
    found = set()
    if index is None:
        return found
    shapes = cell.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found.add((text.string, text.x, text.y))
        shapes.next()
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("change")
    parser.add_argument("--allowed", default=os.environ.get("ECO_MASK_LAYERS", ""))
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "4")))
    parser.add_argument("--tile", type=float, default=500.0)
    options = parser.parse_args()
    allowed = [entry.strip() for entry in options.allowed.split(",") if entry.strip()]
    for entry in allowed:
        if entry not in KIT_LAYERS and not (entry.count("/") == 1 and all(part.isdigit() for part in entry.split("/"))):
            print(f"MASKS ERROR: allowed layer {entry} is neither a kit layer name nor LAYER/DATATYPE")
            sys.exit(2)

    started = time.time()
    base, base_top = read(options.base)
    change, change_top = read(options.change)
    if base_top.name != change_top.name:
        print(f"MASKS ERROR: top cells {base_top.name} and {change_top.name} differ")
        sys.exit(2)
    if abs(base.dbu - change.dbu) > 1e-12:
        print(f"MASKS ERROR: database units {base.dbu} and {change.dbu} differ")
        sys.exit(2)
    print(f"read both files in {time.time() - started:.1f} s, top cell {base_top.name}", flush=True)

    keys = sorted({(info.layer, info.datatype) for layout in (base, change) for info in layout.layer_infos()})
    differ = []
    for key in keys:
        layer_started = time.time()
        base_index = base.find_layer(*key)
        change_index = change.find_layer(*key)
        xor = db.Region()
        processor = db.TilingProcessor()
        processor.dbu = base.dbu
        processor.threads = options.threads
        processor.tile_size(options.tile, options.tile)
        for name, layout, top, index in (("a", base, base_top, base_index), ("b", change, change_top, change_index)):
            if index is None:
                processor.input(name, db.Region())
            else:
                processor.input(name, layout, top.cell_index(), index)
        processor.output("x", xor)
        processor.queue("_output(x, a ^ b)")
        processor.execute(f"XOR {key[0]}/{key[1]}")
        xor.merge()
        area = xor.area() * base.dbu * base.dbu
        moved_labels = labels(base, base_top, base_index) ^ labels(change, change_top, change_index)
        if area > 0 or moved_labels:
            verdict = "allowed" if allowed_layer(key, allowed) else "NOT ALLOWED"
            differ.append((key, verdict))
            print(f"layer {key[0]}/{key[1]}: XOR area {area:.4f} um2 in {xor.count()} polygons, "
                  f"{len(moved_labels)} labels differ, {verdict} ({time.time() - layer_started:.1f} s)", flush=True)
    print(f"{len(keys)} layers compared in {time.time() - started:.1f} s, {len(differ)} differ")
    frozen = [key for key, verdict in differ if verdict == "NOT ALLOWED"]
    if frozen:
        print("MASKS FAIL: " + ", ".join(f"{number}/{datatype}" for number, datatype in frozen) + " differ outside "
              + (", ".join(allowed) if allowed else "an empty list"))
        sys.exit(1)
    print("MASKS PASS: every layer that differs is allowed")


if __name__ == "__main__":
    main()
