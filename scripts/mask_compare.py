#!/usr/bin/env python3
import argparse
import collections
import hashlib
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# the metal stack a metal-only revision may change, every datatype of each layer
ALLOWED_LAYERS = [
    ("Metal1", 8),
    ("Via1", 19),
    ("Metal2", 10),
    ("Via2", 29),
    ("Metal3", 30),
    ("Via3", 49),
    ("Metal4", 50),
    ("Via4", 66),
    ("Metal5", 67),
]
ALLOWED_NUMBERS = {number for name, number in ALLOWED_LAYERS}

LAYER_PROPERTIES = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"


class CompareError(Exception):
    pass


class Parser(argparse.ArgumentParser):
    def error(self, message):
        self.print_usage(sys.stderr)
        print(f"error: {message}\nMASK COMPARE FAIL")
        sys.exit(1)


# layer names
def read_layer_names(path):
    if not path or not os.path.isfile(path):
        raise CompareError(f"no layer properties file {path or '(PDK_ROOT is not set)'}")
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name = (entry.findtext("name") or "").strip()
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if name and source:
            names[(int(source.group(1)), int(source.group(2)))] = name
    # the list above must agree with the kit
    for name, number in ALLOWED_LAYERS:
        if names.get((number, 0)) != f"{name}.drawing":
            raise CompareError(f"{path} names {number}/0 {names.get((number, 0))}, not {name}.drawing")
    return names


def layer_label(names, key):
    name = names.get(key, "unnamed")
    if name.endswith(".drawing"):
        name = name[: -len(".drawing")]
    return f"{name} {key[0]}/{key[1]}"


# reading
def read_layout(path):
    if not os.path.isfile(path):
        raise CompareError(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"cannot read {path}: {error}")
    return layout


def find_top(layout, path, name):
    tops = [cell.name for cell in layout.top_cells()]
    if len(tops) != 1 or (name and tops[0] != name):
        raise CompareError(f"{path} has top cells {', '.join(tops) or 'none'}, expected exactly {name or 'one'}")
    return layout.cell(tops[0])


def layer_indexes(layout, path):
    indexes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        if info.layer < 0 or info.datatype < 0 or key in indexes:
            raise CompareError(f"{path} holds a layer that is not a single GDS layer/datatype ({info})")
        indexes[key] = index
    return indexes


# cell contents
def instance_key(instance, digests):
    array = instance.cell_inst
    # a magnified or odd-angle placement prints rounded, so it is never matched and goes to the XOR instead
    if array.is_complex() or digests[instance.cell_index] is None:
        return None
    return digests[instance.cell_index], str(array).partition(" ")[2]


def cell_digests(layout, top, indexes):
    # hashed by GDS layer number rather than layer index, so that equal hashes mean equal cells across files
    digests = {}
    ordered = sorted(indexes.items())
    for cell_index in layout.each_cell_bottom_up():
        if cell_index == top.cell_index():
            continue
        cell = layout.cell(cell_index)
        placements = [instance_key(instance, digests) for instance in cell.each_inst()]
        if None in placements:
            digests[cell_index] = None
            continue
        hasher = hashlib.sha256()
        for key, layer_index in ordered:
            shapes = cell.shapes(layer_index)
            if shapes.is_empty():
                continue
            hasher.update(f"layer {key}\n".encode())
            for text in sorted(str(shape) for shape in shapes.each()):
                hasher.update(text.encode() + b"\n")
        for digest, placement in sorted(placements):
            hasher.update(f"instance {digest} {placement}\n".encode())
        digests[cell_index] = hasher.hexdigest()
    return digests


def unmatched_instances(layout, top, keys, surplus, name):
    rest = layout.create_cell(name)
    remaining = surplus.copy()
    total = sum(remaining.values())
    count = 0
    for instance, key in zip(top.each_inst(), keys):
        if count == total:
            break
        if remaining[key] > 0:
            remaining[key] -= 1
            rest.insert(instance.cell_inst)
            count += 1
    return rest, count


# layer comparison
def tiled_xor(base_inputs, bstep_inputs, dbu, threads, tile):
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = dbu
    processor.tile_size(tile, tile)
    base_names = []
    bstep_names = []
    for number, iterator in enumerate(base_inputs):
        base_names.append(f"a{number}")
        processor.input(base_names[-1], iterator)
    for number, iterator in enumerate(bstep_inputs):
        bstep_names.append(f"b{number}")
        processor.input(bstep_names[-1], iterator)
    result = db.Region()
    processor.output("result", result)
    processor.queue(f"_output(result, ({' + '.join(base_names)}) ^ ({' + '.join(bstep_names)}))")
    processor.execute("mask xor")
    result.merge()
    return result


def text_keys(layout, cell, layer_index, own_only):
    keys = collections.Counter()
    iterator = db.RecursiveShapeIterator(layout, cell, layer_index)
    iterator.shape_flags = db.Shapes.STexts
    if own_only:
        iterator.max_depth = 0
    while not iterator.at_end():
        keys[str(iterator.shape().text.transformed(iterator.trans()))] += 1
        iterator.next()
    return keys


def top_only(layout, cell, layer_index):
    iterator = db.RecursiveShapeIterator(layout, cell, layer_index)
    iterator.max_depth = 0
    return iterator


def compare(args):
    started = time.monotonic()
    lines = [f"base   {args.base}", f"bstep  {args.bstep}"]

    names = read_layer_names(args.layer_properties)
    base = read_layout(args.base)
    bstep = read_layout(args.bstep)
    if abs(base.dbu - bstep.dbu) > 1e-12:
        raise CompareError(f"database units differ ({base.dbu} and {bstep.dbu} um)")
    base_top = find_top(base, args.base, args.top)
    bstep_top = find_top(bstep, args.bstep, args.bstep_top or base_top.name)
    base_layers = layer_indexes(base, args.base)
    bstep_layers = layer_indexes(bstep, args.bstep)
    keys = sorted(set(base_layers) | set(bstep_layers))
    for key in keys:
        if key not in base_layers:
            base_layers[key] = base.layer(*key)
        if key not in bstep_layers:
            bstep_layers[key] = bstep.layer(*key)
    lines.append(f"top    {base_top.name} and {bstep_top.name}")
    lines.append(f"dbu    {base.dbu} um")
    read_time = time.monotonic() - started

    # identical children and placements cancel out
    # the true XOR lies inside the XOR of what is left (the top cell's own shapes and the unmatched
    # instances), and the whole layers are compared only there
    base_digests = cell_digests(base, base_top, base_layers)
    bstep_digests = cell_digests(bstep, bstep_top, bstep_layers)
    base_keys = [instance_key(instance, base_digests) for instance in base_top.each_inst()]
    bstep_keys = [instance_key(instance, bstep_digests) for instance in bstep_top.each_inst()]
    rest_name = "MASK_COMPARE_REST"
    while base.has_cell(rest_name) or bstep.has_cell(rest_name):
        rest_name += "_"
    base_counts = collections.Counter(base_keys)
    bstep_counts = collections.Counter(bstep_keys)
    base_surplus = base_counts - bstep_counts
    bstep_surplus = bstep_counts - base_counts
    base_surplus[None] = base_counts[None]
    bstep_surplus[None] = bstep_counts[None]
    base_rest, base_count = unmatched_instances(base, base_top, base_keys, base_surplus, rest_name)
    bstep_rest, bstep_count = unmatched_instances(bstep, bstep_top, bstep_keys, bstep_surplus, rest_name)
    lines.append(
        f"instances in the top cell: {len(base_keys)} and {len(bstep_keys)}, unmatched {base_count} and {bstep_count}"
    )
    if args.full:
        lines.append("method XOR of every whole layer in deep mode")
        store = db.DeepShapeStore()
        store.threads = args.threads
    else:
        lines.append("method XOR of the top cell shapes and unmatched instances, then of the whole layers inside that")
    hierarchy_time = time.monotonic() - started - read_time

    lines.append("")
    lines.append(f"{'layer':<28} {'allowed':<8} {'differs':<8} {'xor area um2':>16} {'text changes':>13}")
    differing = []
    forbidden = []
    for key in keys:
        base_index = base_layers[key]
        bstep_index = bstep_layers[key]

        # texts have no area, so they are counted by string and position, and the common instances cancel out
        base_texts = text_keys(base, base_top, base_index, True) + text_keys(base, base_rest, base_index, False)
        bstep_texts = text_keys(bstep, bstep_top, bstep_index, True) + text_keys(bstep, bstep_rest, bstep_index, False)

        if args.full:
            xor = db.Region(base_top.begin_shapes_rec(base_index), store) ^ db.Region(
                bstep_top.begin_shapes_rec(bstep_index), store
            )
        elif (
            base_top.shapes(base_index).is_empty()
            and base_rest.bbox(base_index).empty()
            and bstep_top.shapes(bstep_index).is_empty()
            and bstep_rest.bbox(bstep_index).empty()
        ):
            xor = db.Region()
        else:
            base_inputs = [top_only(base, base_top, base_index), db.RecursiveShapeIterator(base, base_rest, base_index)]
            bstep_inputs = [
                top_only(bstep, bstep_top, bstep_index),
                db.RecursiveShapeIterator(bstep, bstep_rest, bstep_index),
            ]
            window = tiled_xor(base_inputs, bstep_inputs, base.dbu, args.threads, args.tile)
            xor = window
            if not window.is_empty():
                base_local = db.Region(db.RecursiveShapeIterator(base, base_top, base_index, window, True))
                bstep_local = db.Region(db.RecursiveShapeIterator(bstep, bstep_top, bstep_index, window, True))
                xor = (base_local ^ bstep_local) & window

        text_changes = sum(((base_texts - bstep_texts) + (bstep_texts - base_texts)).values())
        area = xor.area() * base.dbu * base.dbu
        allowed = key[0] in ALLOWED_NUMBERS
        differs = not xor.is_empty() or text_changes > 0
        if differs:
            differing.append(layer_label(names, key))
            if not allowed:
                forbidden.append(layer_label(names, key))
        lines.append(
            f"{layer_label(names, key):<28} {'yes' if allowed else 'no':<8} {'yes' if differs else 'no':<8} "
            f"{area:>16.4f} {text_changes:>13}"
        )

    layer_time = time.monotonic() - started - read_time - hierarchy_time
    lines.append("")
    lines.append(f"layers compared: {len(keys)}")
    lines.append(f"layers that differ: {', '.join(differing) or 'none'}")
    lines.append(f"layers that differ outside Metal1 to Metal5 and Via1 to Via4: {', '.join(forbidden) or 'none'}")
    lines.append(
        f"time: read {read_time:.1f} s, hierarchy {hierarchy_time:.1f} s, layers {layer_time:.1f} s, "
        f"total {time.monotonic() - started:.1f} s with {args.threads} threads"
    )
    lines.append("MASK COMPARE FAIL" if forbidden else "MASK COMPARE PASS")
    return lines, not forbidden


def main():
    parser = Parser(description="Layer by layer comparison of a base GDS and its metal-only revision.")
    parser.add_argument("base")
    parser.add_argument("bstep")
    parser.add_argument("--report", required=True)
    parser.add_argument("--top", help="top cell name, by default the base file's only top cell")
    parser.add_argument("--bstep-top", help="top cell name of the B-step, by default the base's")
    parser.add_argument(
        "--layer-properties",
        default=os.path.join(os.environ["PDK_ROOT"], LAYER_PROPERTIES) if os.environ.get("PDK_ROOT") else None,
    )
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=200.0, help="tile size in um")
    parser.add_argument("--full", action="store_true", help="XOR every whole layer in deep mode, as a reference")
    args = parser.parse_args()

    try:
        lines, passed = compare(args)
    except Exception as error:
        lines = [f"base   {args.base}", f"bstep  {args.bstep}", f"error: {error}", "MASK COMPARE FAIL"]
        passed = False

    text = "\n".join(lines) + "\n"
    print(text, end="")
    try:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as report:
            report.write(text)
    except OSError as error:
        print(f"error: cannot write {args.report}: {error}\nMASK COMPARE FAIL")
        passed = False
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
