"""Windows of a GDS for the kit's extra-rule deck, and the markers of their cores.

  $PYTHON_EXE flow/drc_extra_windows.py cut GDS TOP OUT_DIR WINDOW_UM MARGIN_UM
  $PYTHON_EXE flow/drc_extra_windows.py count OUT_DIR

cut removes the SRAM macros (RM_IHPSG13_*, black boxes as in sign-off's drc)
but keeps each macro's own metal that touches one of its LEF pins, so that a
router stub still merges with the pin it lands on. It writes the outlines to
macros.tsv and one GDS for each window of the die, grown by the margin, with
its core in windows.tsv. count keeps each marker
whose box centre lies in its window's core, so that a marker in two windows
counts once, and says how many touch a removed macro's outline.
"""
import collections
import os
import re
import sys
import xml.etree.ElementTree as ET

import klayout.db as db

MACRO = re.compile(r"^RM_IHPSG13_(1P|2P)_\d+x\d+_c2_bm_bist$")
NUMBER = re.compile(r"-?\d+(?:\.\d+)?")
KIT = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.map")
LEF = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")


def drawing_layers():
    layers = {}
    for line in open(KIT):
        f = line.split()
        if len(f) == 4 and f[1].startswith("NET,"):
            layers[f[0]] = (int(f[2]), int(f[3]))
    return layers


def pin_rects(macro):
    """LEF pin rectangles of a macro by layer, in um."""
    rects = collections.defaultdict(list)
    layer = None
    in_pin = False
    for line in open(os.path.join(LEF, macro + ".lef")):
        f = line.replace(";", " ").split()
        if not f:
            continue
        if f[0] == "PIN":
            in_pin = True
        elif f[0] == "END" and in_pin and len(f) > 1 and not f[1] == "PORT":
            in_pin = False
        elif in_pin and f[0] == "LAYER":
            layer = f[1]
        elif in_pin and f[0] == "RECT":
            rects[layer].append(tuple(float(v) for v in f[1:5]))
    return rects


def cut(gds, top_name, out, window, margin):
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    if top is None:
        raise SystemExit(f"windows: no cell {top_name} in {gds}")
    macros = [c.cell_index() for c in layout.each_cell() if MACRO.match(c.name)]
    with open(f"{out}/macros.tsv", "w") as f:
        for inst in top.each_inst():
            if inst.cell_index in macros:
                b = inst.dbbox()
                f.write("%s\t%.3f\t%.3f\t%.3f\t%.3f\n" % (inst.cell.name, b.left, b.bottom, b.right, b.top))
    layers = drawing_layers()
    dbu = layout.dbu
    kept = []
    for ci in macros:
        cell = layout.cell(ci)
        for name, boxes in pin_rects(cell.name).items():
            index = layout.layer(*layers[name])
            pins = db.Region([db.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu))
                              for x0, y0, x1, y1 in boxes])
            metal = db.Region(layout.begin_shapes(ci, index)).interacting(pins)
            for inst in top.each_inst():
                if inst.cell_index == ci:
                    kept.append((index, metal.transformed(inst.cplx_trans)))
    for ci in macros:
        layout.prune_cell(ci, -1)
    for index, region in kept:
        top.shapes(index).insert(region)
    box = top.bbox()
    step = round(window / dbu)
    grow = round(margin / dbu)
    nx = -(-box.width() // step)
    ny = -(-box.height() // step)
    rows = []
    for j in range(ny):
        for i in range(nx):
            core = db.Box(box.left + i * step, box.bottom + j * step,
                          min(box.left + (i + 1) * step, box.right),
                          min(box.bottom + (j + 1) * step, box.top))
            ci = layout.clip(top.cell_index(), core.enlarged(grow, grow))
            name = f"w{j}_{i}"
            layout.cell(ci).name = name
            opt = db.SaveLayoutOptions()
            opt.select_cell(ci)
            layout.write(f"{out}/{name}.gds", opt)
            layout.prune_cell(ci, -1)
            rows.append((name, core.left * dbu, core.bottom * dbu, core.right * dbu, core.top * dbu))
    with open(f"{out}/windows.tsv", "w") as f:
        for row in rows:
            f.write("%s\t%.3f\t%.3f\t%.3f\t%.3f\n" % row)
    print(f"windows: {len(rows)} windows of {window} um with {margin} um margins, "
          f"{len(macros)} macro cells removed, {sum(r.count() for _, r in kept)} pin polygons kept")


def count(out):
    counts = collections.Counter()
    places = set()
    failed = []
    with open(f"{out}/windows.tsv") as f:
        windows = [line.split("\t") for line in f.read().splitlines()]
    with open(f"{out}/macros.tsv") as f:
        outlines = [tuple(map(float, line.split("\t")[1:])) for line in f.read().splitlines()]
    at_macro = 0
    for name, x0, y0, x1, y1 in windows:
        x0, y0, x1, y1 = map(float, (x0, y0, x1, y1))
        try:
            text = open(f"{out}/{name}.out").read()
            root = ET.parse(f"{out}/{name}.lyrdb").getroot()
        except (OSError, ET.ParseError) as err:
            failed.append(f"{name}: {err}")
            continue
        if not re.search(r"^Number of DRC errors for maximum rule set: \d+$", text, re.M):
            failed.append(f"{name}: no deck total, the run did not end")
            continue
        items = root.find("items")
        if items is None:
            failed.append(f"{name}: report has no items section")
            continue
        for item in items.findall("item"):
            rule = (item.findtext("category") or "?").strip("'")
            values = " ".join(v.text or "" for v in item.iter("value"))
            nums = [float(n) for n in NUMBER.findall(values.split(":", 1)[-1])]
            if len(nums) < 2:
                failed.append(f"{name}: marker of {rule} without coordinates: {values[:80]}")
                continue
            xs, ys = nums[0::2], nums[1::2]
            cx, cy = (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2
            if x0 <= cx < x1 and y0 <= cy < y1:
                counts[rule] += 1
                places.add((rule, round(cx, 3), round(cy, 3)))
                if any(min(xs) <= mx1 + 0.01 and max(xs) >= mx0 - 0.01 and
                       min(ys) <= my1 + 0.01 and max(ys) >= my0 - 0.01
                       for mx0, my0, mx1, my1 in outlines):
                    at_macro += 1
    for rule, n in sorted(counts.items()):
        print(f"rule {rule}: {n} markers")
    for line in failed:
        print(f"windows: {line}")
    total = sum(counts.values())
    print(f"windows: {len(windows)} windows, {len(windows) - len(failed)} ended, "
          f"{total} markers at {len(places)} places, {at_macro} of them touching a removed macro's outline")
    ok = not failed and total == 0
    print("DRC PASS" if ok else "DRC FAIL")
    return 0 if ok else 1


if __name__ == "__main__":
    if sys.argv[1] == "cut":
        cut(sys.argv[2], sys.argv[3], sys.argv[4], float(sys.argv[5]), float(sys.argv[6]))
    elif sys.argv[1] == "count":
        sys.exit(count(sys.argv[2]))
    else:
        raise SystemExit("windows: cut or count")
