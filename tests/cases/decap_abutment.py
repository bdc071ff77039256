import collections
import os
import re
import subprocess
import sys
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

if "PDK_ROOT" not in os.environ:
    print("FAIL decap abutment: PDK_ROOT is not set")
    sys.exit(1)
KIT = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2"
CELL_GDS = KIT / "libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"
CELL_LEF = KIT / "libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"
DRC_DIR = KIT / "libs.tech/klayout/tech/drc"
DECAPS = ["sg13g2_decap_8", "sg13g2_decap_4"]
TABLES = ["metal1", "cont", "activ", "nwell", "psd", "gatpoly"]
ROW_PITCH = 12.0
JOINT_REACH = 0.5


def fail(message):
    print(f"FAIL decap abutment: {message}")
    sys.exit(1)


def cell_widths():
    widths = {}
    name = None
    for line in CELL_LEF.read_text().splitlines():
        if match := re.match(r"\s*MACRO (\S+)", line):
            name = match.group(1)
        elif (match := re.match(r"\s*SIZE ([\d.]+) BY", line)) and name:
            widths[name] = float(match.group(1))
    return widths


# LAYOUT
# Each kit cell stands on both sides of each decap cell, abutted, once as drawn and once mirrored (MY), so every
# left and right neighbour edge meets the decap's edges. A row of decap cells against each other closes the list. A
# gap between the cells, given as the second argument, is the study's bad input: it must leave markers at the edges.
def build(path, gap):
    layout = db.Layout()
    layout.read(str(CELL_GDS))
    widths = cell_widths()
    neighbours = sorted(name for name in widths if layout.cell(name) is not None and not name.startswith("sg13g2_fill"))
    for decap in DECAPS:
        if layout.cell(decap) is None or decap not in widths:
            fail(f"{decap} not in the kit's views")

    rows = [(name, mirror, decap) for name in neighbours for mirror in (False, True) for decap in DECAPS]
    rows.append(("sg13g2_decap_8", False, "sg13g2_decap_4"))
    top = layout.create_cell("decap_abutment")
    joints = []
    for index, (name, mirror, decap) in enumerate(rows):
        y = index * ROW_PITCH
        x = 0.0
        for cell in (name, decap, name):
            width = widths[cell]
            flip = mirror and cell == name
            trans = db.DTrans(db.DTrans.M90 if flip else db.DTrans.R0, x + (width if flip else 0.0), y)
            top.insert(db.DCellInstArray(layout.cell(cell).cell_index(), trans))
            x += width + gap
        joints.append((index, widths[name], widths[name] + gap + widths[decap]))

    options = db.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    layout.write(str(path), options)
    return rows, joints


# DRC
def run_drc(path, run_dir):
    environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=str(KIT / "libs.tech/klayout"))
    command = [sys.executable, str(DRC_DIR / "run_drc.py"), f"--path={path}", "--topcell=decap_abutment",
               f"--run_dir={run_dir}", "--mp=1", "--no_density"] + [f"--table={table}" for table in TABLES]
    log_path = run_dir / "run.log"
    with open(log_path, "w") as log:
        subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT, cwd=run_dir)

    # The kit's script exits with 1 both on violations and on a crash, so the log decides.
    log = log_path.read_text()
    finished = "Total DRC Run time" in log and ("Check Passed" in log or "Violations were detected" in log)
    reports = sorted(run_dir.glob("*.lyrdb"))
    if not finished or not reports:
        fail(f"the kit's DRC did not finish on {path.name}, see {log_path}")
    found = []
    for report in reports:
        database = rdb.ReportDatabase("")
        database.load(str(report))
        for item in database.each_item():
            rule = database.category_by_id(item.category_id()).name()
            box = db.DBox()
            for value in item.each_value():
                for kind in ("box", "polygon", "edge", "edge_pair", "path"):
                    if getattr(value, f"is_{kind}")():
                        box += getattr(value, kind)().bbox()
            found.append((rule, box))
    return found


# REPORT
def main():
    out_dir = Path(sys.argv[1] if len(sys.argv) > 1 else "build/decap_abutment").resolve()
    gap = float(sys.argv[2]) if len(sys.argv) > 2 else 0.0
    out_dir.mkdir(parents=True, exist_ok=True)
    for old in out_dir.glob("*.lyrdb"):
        old.unlink()
    path = out_dir / "decap_abutment.gds"
    rows, joints = build(path, gap)
    found = run_drc(path, out_dir)

    at_joints = collections.defaultdict(collections.Counter)
    elsewhere = collections.Counter()
    for rule, box in found:
        index = round(box.center().y / ROW_PITCH)
        _, left_joint, right_joint = joints[min(max(index, 0), len(joints) - 1)]
        if any(abs(box.center().x - joint) <= JOINT_REACH + box.width() / 2 for joint in (left_joint, right_joint)):
            at_joints[index][rule] += 1
        else:
            elsewhere[rule] += 1

    lines = [f"{len(rows)} rows, gap {gap} um, tables {', '.join(TABLES)}, {len(found)} markers, "
             f"{sum(sum(c.values()) for c in at_joints.values())} at a decap cell's edge"]
    for index in sorted(at_joints):
        name, mirror, decap = rows[index]
        counts = ", ".join(f"{rule} {count}" for rule, count in sorted(at_joints[index].items()))
        lines.append(f"{name}{' MY' if mirror else ''} beside {decap}: {counts}")
    if elsewhere:
        lines.append("elsewhere: " + ", ".join(f"{rule} {count}" for rule, count in sorted(elsewhere.items())))
    text = "\n".join(lines)
    print(text)
    (out_dir / "summary.txt").write_text(text + "\n")


if __name__ == "__main__":
    main()
