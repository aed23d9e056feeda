#!/usr/bin/env python3
# ------------------------------------------------------------------
# mask_list.py  Layers that differ between two GDS files
# ------------------------------------------------------------------

import argparse
import collections
import hashlib
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def refuse(message):
    print(f"mask_list: {message}", file=sys.stderr)
    sys.exit(2)


# ------------------------------------------------------------------
# Layer names and classes
# ------------------------------------------------------------------
def layer_names(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        refuse(f"cannot read the layer properties {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", (entry.findtext("source") or "").strip())
        if match:
            name = re.sub(r"^\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
            names[(int(match[1]), int(match[2]))] = name or "unnamed"
    if not names:
        refuse(f"{path} names no layer")
    return names


def layer_class(name):
    word = name.split()[0] if name.split() else ""
    if word == "M1":
        return "M1"
    match = re.fullmatch(r"M(\d+)|V(\d+)", word)
    if match and (int(match[1] or 0) >= 2 or int(match[2] or 0) >= 1):
        return "metal/via"
    return "base"


# ------------------------------------------------------------------
# Layouts
# ------------------------------------------------------------------
def read(path, top_name):
    if not os.path.isfile(path):
        refuse(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        refuse(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        refuse(f"{path} has no cell {top_name}")
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = index
    if all(top.begin_shapes_rec(index).at_end() for index in layers.values()):
        refuse(f"{path} has no shape under {top_name}")
    with open(path, "rb") as stream:
        digest = hashlib.sha256(stream.read()).hexdigest()
    return {"path": path, "layout": layout, "top": top, "layers": layers, "sha256": digest}


def source(design, key):
    index = design["layers"].get(key)
    if index is None:
        return db.Region()
    return design["top"].begin_shapes_rec(index)


def labels(design):
    found = collections.defaultdict(collections.Counter)
    layers = {index: key for key, index in design["layers"].items()}
    search = db.RecursiveShapeIterator(design["layout"], design["top"], list(layers))
    search.shape_flags = db.Shapes.STexts
    while not search.at_end():
        text = search.shape().text.transformed(search.trans())
        found[layers[search.layer()]][(text.string, text.x, text.y)] += 1
        search.next()
    return found


def near(design, key, difference):
    index = design["layers"].get(key)
    if index is None:
        return db.Region()
    search = db.RecursiveShapeIterator(design["layout"], design["top"], index, difference.extents(), False)
    return db.Region(search)


def drawn(shapes, difference):
    # Shapes as drawn, not merged
    shapes = shapes.dup()
    shapes.merged_semantics = False
    return shapes.overlapping(difference).count()


# ------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------
# Every layer is compared flat, tile by tile, and the difference is clipped
# to its tiles. Only the layers that differ are then read again near the
# difference, to split it by file and to count each drawn shape once.
TILE_UM = 10.0


def compare_shapes(first, second, keys, threads):
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.tile_size(TILE_UM, TILE_UM)
    processor.dbu = first["layout"].dbu
    differences = {}
    statements = []
    for number, key in enumerate(keys):
        processor.input(f"first{number}", source(first, key))
        processor.input(f"second{number}", source(second, key))
        differences[key] = db.Region()
        processor.output(f"difference{number}", differences[key])
        statements.append(f"_output(difference{number}, first{number} ^ second{number}, true)")
    processor.queue("; ".join(statements))
    processor.execute("mask list")

    dbu = first["layout"].dbu
    changed = {}
    for key, difference in differences.items():
        if difference.is_empty():
            continue
        before, after = near(first, key, difference), near(second, key, difference)
        changed[key] = {"first": drawn(before, difference & before),
                        "second": drawn(after, difference & after),
                        "area": difference.area() * dbu * dbu}
    return changed


def compare_labels(first, second):
    before, after = labels(first), labels(second)
    changed = {}
    for key in set(before) | set(after):
        if before[key] != after[key]:
            changed[key] = {"first": sum((before[key] - after[key]).values()),
                            "second": sum((after[key] - before[key]).values())}
    return changed


# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------
def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{text:<{width}}" for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        cells = [f"{row[0]:<{widths[0]}}", f"{row[1]:<{widths[1]}}", f"{row[2]:<{widths[2]}}"]
        cells += [f"{value:>{width}}" for value, width in zip(row[3:], widths[3:])]
        lines.append("  ".join(cells).rstrip())
    return lines + [rule]


def verdict(keys, classes):
    listed = " ".join(f"{layer}/{datatype}" for layer, datatype in keys)
    kinds = {classes[key] for key in keys}
    if not keys:
        return "MASK LIST PASS: no layer differs"
    if "base" in kinds:
        base = " ".join(f"{layer}/{datatype}" for layer, datatype in keys if classes[(layer, datatype)] == "base")
        return f"MASK LIST FAIL: base layers differ ({base})"
    if "M1" in kinds:
        return f"MASK LIST PASS, M1 FLAGGED: metal and via layers differ ({listed})"
    return f"MASK LIST PASS: metal and via layers differ ({listed})"


def report(first, second, top_name, shape_rows, label_rows, compared, final):
    title = f"Mask list of {top_name}"
    lines = [title, "=" * len(title), ""]
    lines += [f":First:          ``{first['path']}``, SHA-256 ``{first['sha256']}``",
              f":Second:         ``{second['path']}``, SHA-256 ``{second['sha256']}``",
              f":Top cell:       {top_name}",
              f":Database unit:  {first['layout'].dbu:g} um",
              f":Layers:         {compared} layer/datatype pairs, from either file", ""]

    lines += ["Shapes", "------", ""]
    if shape_rows:
        lines += ["The flattened, merged shapes of the following layers differ. A drawn shape is counted",
                  "when part of its area is missing from the other file.", ""]
        lines += table(["Layer", "Layer/datatype", "Class", "Only in first", "Only in second",
                        "Difference (um2)"], shape_rows)
    else:
        lines += ["The flattened, merged shapes of every layer are equal."]
    lines.append("")

    lines += ["Labels", "------", ""]
    lines += ["Labels are compared apart from the shapes, by text and position, and a layer whose",
              "labels differ is judged by its class as if its shapes differed.", ""]
    if label_rows:
        lines += ["The labels of the following layers differ.", ""]
        lines += table(["Layer", "Layer/datatype", "Class", "Only in first", "Only in second"], label_rows)
    else:
        lines += ["The labels of every layer are equal in text and position."]
    lines += ["", final, ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first", help="released GDS")
    parser.add_argument("second", help="revised GDS")
    parser.add_argument("--top", required=True, help="top cell of both")
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--report", help="report file; the standard output if none")
    parser.add_argument("--threads", type=int, default=1)
    args = parser.parse_args()

    # A report left from an earlier run must not outlive a refusal.
    if args.report and os.path.exists(args.report):
        os.remove(args.report)

    names = layer_names(args.layers)
    first, second = read(args.first, args.top), read(args.second, args.top)
    dbu = first["layout"].dbu
    if abs(dbu - second["layout"].dbu) > 1e-12:
        refuse(f"database units differ: {dbu:g} and {second['layout'].dbu:g} um")

    keys = sorted(set(first["layers"]) | set(second["layers"]))
    changed = compare_shapes(first, second, keys, args.threads)
    relabelled = compare_labels(first, second)

    classes, shape_rows, label_rows = {}, [], []
    for key in keys:
        name = names.get(key, "unnamed")
        classes[key] = layer_class(name)
        source_text = f"{key[0]}/{key[1]}"
        if key in changed:
            shape_rows.append([name, source_text, classes[key], changed[key]["first"], changed[key]["second"],
                               f"{changed[key]['area']:.6f}"])
        if key in relabelled:
            label_rows.append([name, source_text, classes[key], relabelled[key]["first"],
                               relabelled[key]["second"]])
    differing = [key for key in keys if key in changed or key in relabelled]

    final = verdict(differing, classes)
    text = report(first, second, args.top, shape_rows, label_rows, len(keys), final)
    if args.report:
        with open(args.report, "w") as stream:
            stream.write(text)
        print(final)
    else:
        print(text, end="")
    sys.exit(1 if final.startswith("MASK LIST FAIL") else 0)


if __name__ == "__main__":
    main()
