#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

import klayout.db as db

METAL2 = (10, 0)
ACTIV = (1, 0)
GATPOLY = (5, 0)
BOX_SIZE = (2.0, 1.0)
SHIFT = 3.0
ROW = re.compile(r"^(.+) (\d+)/(\d+)\s+(yes|no)\s+(yes|no)\s+([\d.]+)\s+(\d+)$")


def layer_order(key):
    return tuple(int(number) for number in key.split("/"))


def free_box(layout, top, layer_index):
    # nearest free spot to the die centre, so that the XOR area is exactly the box's
    frame = top.bbox()
    width = int(round(BOX_SIZE[0] / layout.dbu))
    height = int(round(BOX_SIZE[1] / layout.dbu))
    step = int(round(10.0 / layout.dbu))
    centre = frame.center()
    spots = []
    for x in range(frame.left + step, frame.right - step, step):
        for y in range(frame.bottom + step, frame.top - step, step):
            spots.append((abs(x - centre.x) + abs(y - centre.y), x, y))
    for distance, x, y in sorted(spots):
        box = db.Box(x, y, x + width, y + height)
        if db.RecursiveShapeIterator(layout, top, layer_index, box, True).at_end():
            return box
    raise SystemExit("mask_selftest: no free spot for the Metal2 box")


def layers_of(layout, cell):
    keys = set()
    for layer_index in layout.layer_indexes():
        if not cell.bbox(layer_index).empty():
            info = layout.get_info(layer_index)
            keys.add(f"{info.layer}/{info.datatype}")
    return keys


def build(base_gds, folder):
    os.makedirs(folder, exist_ok=True)
    layout = db.Layout()
    layout.read(base_gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"mask_selftest: {base_gds} has {len(tops)} top cells")
    top = tops[0]
    expected = {"base": base_gds, "top": top.name}

    # identical copy
    layout.write(os.path.join(folder, "same.gds"))

    # one added Metal2 rectangle
    metal2 = layout.layer(*METAL2)
    box = free_box(layout, top, metal2)
    shape = top.shapes(metal2).insert(box)
    layout.write(os.path.join(folder, "metal2.gds"))
    shape.delete()
    expected["metal2"] = {"box_um": [value * layout.dbu for value in (box.left, box.bottom, box.right, box.top)],
                          "area_um2": box.area() * layout.dbu * layout.dbu}

    # one standard cell moved
    activ = layout.find_layer(*ACTIV)
    gatpoly = layout.find_layer(*GATPOLY)
    moved = None
    for instance in top.each_inst():
        master = instance.cell
        if (master.name.startswith("sg13g2_") and not re.search(r"fill|decap|antenna|tie", master.name)
                and not instance.is_regular_array()
                and activ is not None and gatpoly is not None
                and not master.bbox(activ).empty() and not master.bbox(gatpoly).empty()):
            moved = instance
            break
    if moved is None:
        raise SystemExit("mask_selftest: no logic cell with Activ and GatPoly in the top cell")
    origin = moved.dcplx_trans.disp
    expected["moved"] = {"master": moved.cell.name, "origin_um": [origin.x, origin.y], "shift_um": [SHIFT, 0.0],
                         "master_layers": sorted(layers_of(layout, moved.cell), key=layer_order)}
    moved.transform(db.DTrans(db.DVector(SHIFT, 0.0)))
    layout.write(os.path.join(folder, "moved.gds"))

    with open(os.path.join(folder, "expected.json"), "w") as handle:
        json.dump(expected, handle, indent=2)
    print(f"mask_selftest: wrote same.gds, metal2.gds (box at {expected['metal2']['box_um']}) and moved.gds "
          f"({moved.cell.name} at {origin.x:.2f}, {origin.y:.2f} moved by {SHIFT} um) in {folder}")


def read_report(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    rows = {}
    for line in lines:
        match = ROW.match(line)
        if match:
            rows[f"{match.group(2)}/{match.group(3)}"] = {
                "name": match.group(1), "differs": match.group(5) == "yes", "area": float(match.group(6))}
    completed = any(line.startswith("layers that differ outside") for line in lines)
    return lines, rows, completed


def check(folder):
    with open(os.path.join(folder, "expected.json")) as handle:
        expected = json.load(handle)
    problems = []

    lines, rows, completed = read_report(os.path.join(folder, "same.rpt"))
    differing = sorted((key for key, row in rows.items() if row["differs"]), key=layer_order)
    if lines[-1] != "MASK COMPARE PASS" or not completed or not rows or differing:
        problems.append(f"same: expected a pass with no layer differing, got {lines[-1]} with {differing}")
    else:
        print(f"same:   {lines[-1]}, {len(rows)} layers compared, none differs")

    lines, rows, completed = read_report(os.path.join(folder, "metal2.rpt"))
    differing = sorted((key for key, row in rows.items() if row["differs"]), key=layer_order)
    area = rows.get("10/0", {}).get("area", -1.0)
    if lines[-1] != "MASK COMPARE PASS" or not completed or differing != ["10/0"] \
            or abs(area - expected["metal2"]["area_um2"]) > 1e-4:
        problems.append(f"metal2: expected a pass with 10/0 alone differing by {expected['metal2']['area_um2']} um2, "
                        f"got {lines[-1]} with {differing} and {area} um2")
    else:
        print(f"metal2: {lines[-1]}, {rows['10/0']['name']} 10/0 differs by {area:.4f} um2, no other layer")

    lines, rows, completed = read_report(os.path.join(folder, "moved.rpt"))
    differing = sorted((key for key, row in rows.items() if row["differs"]), key=layer_order)
    outside = [line for line in lines if line.startswith("layers that differ outside")]
    stray = sorted(set(differing) - set(expected["moved"]["master_layers"]), key=layer_order)
    if lines[-1] != "MASK COMPARE FAIL" or not completed or "1/0" not in differing or "5/0" not in differing or stray:
        problems.append(f"moved: expected a failure naming Activ and GatPoly and only the master's layers, "
                        f"got {lines[-1]} with {differing}")
    else:
        areas = ", ".join(f"{rows[key]['name']} {key} {rows[key]['area']:.4f} um2" for key in differing)
        print(f"moved:  {lines[-1]}, {outside[0]}")
        print(f"        {areas}")

    for problem in problems:
        print(f"mask_selftest: {problem}")
    print("MASK SELFTEST FAIL" if problems else "MASK SELFTEST PASS")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description="Derived layouts for the mask comparison's own test.")
    commands = parser.add_subparsers(dest="command", required=True)
    build_command = commands.add_parser("build")
    build_command.add_argument("base")
    build_command.add_argument("folder")
    check_command = commands.add_parser("check")
    check_command.add_argument("folder")
    args = parser.parse_args()
    if args.command == "build":
        build(args.base, args.folder)
        return 0
    return check(args.folder)


if __name__ == "__main__":
    sys.exit(main())
