#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys
from itertools import zip_longest


def fail(message):
    print(f"handoff_names: FAIL {message}")
    sys.exit(1)


# NAME STATEMENTS
# Each pattern finds the design's name where a view names its own cell, library
# or design, and nowhere else. A view of any other type with the design's name
# in its file name has no rule and stops the run.
PATTERNS = {
    ".lef": [r"^MACRO (?P<name>{})\r?$", r"^\s*FOREIGN (?P<name>{})\s", r"^END (?P<name>{})\r?$"],
    ".v": [r"^module (?P<name>{})\s*\("],
    ".lib": [r"^library \((?P<name>{})_[a-z]+\)", r'^\s*cell \("(?P<name>{})"\)'],
    ".spef": [r'^\*DESIGN "(?P<name>{})"'],
    ".sdc": [r"^current_design (?P<name>{})\r?$"],
    ".csv": [],
}


def compile_patterns(extension, name):
    return [re.compile(pattern.format(re.escape(name)).encode()) for pattern in PATTERNS[extension]]


def first_match(patterns, line):
    for pattern in patterns:
        match = pattern.match(line)
        if match:
            return match
    return None


def views(folder, top, product):
    """Pairs of (as-built name, delivered name) for every view but the logs."""
    if not os.path.isdir(folder):
        fail(f"no folder {folder}")
    pairs = []
    for name in sorted(os.listdir(folder)):
        if name.endswith(".log") or not os.path.isfile(os.path.join(folder, name)):
            continue
        if name.startswith(top) and name[len(top):len(top) + 1] in (".", "_"):
            extension = os.path.splitext(name)[1]
            if extension != ".gds" and extension not in PATTERNS:
                fail(f"no renaming rule for {name}")
            pairs.append((name, product + name[len(top):]))
        else:
            pairs.append((name, name))
    if not any(built != delivered for built, delivered in pairs):
        fail(f"no view named {top} in {folder}")
    return pairs


def load_klayout():
    try:
        import klayout.db
    except ImportError as error:
        fail(f"the klayout module is missing ({error}); run with PYTHON_EXE")
    return klayout.db


def read_gds(database, path):
    layout = database.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    return layout


# RENAME
def rename_gds(source, target, top, product):
    database = load_klayout()
    layout = read_gds(database, source)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        fail(f"{source} has the top cells {tops}, not {top} alone")
    if layout.cell(product) is not None:
        fail(f"{source} already holds a cell {product}")
    layout.rename_cell(layout.cell(top).cell_index(), product)
    layout.write(target)


def rename_text(source, target, top, product):
    patterns = compile_patterns(os.path.splitext(source)[1], top)
    old, new = top.encode(), product.encode()
    with open(source, "rb") as reader, open(target, "wb") as writer:
        for line in reader:
            if old in line:
                match = first_match(patterns, line)
                if match:
                    line = line[:match.start("name")] + new + line[match.end("name"):]
            writer.write(line)


# CHECK
# The delivered view, with the product's name put back at each name statement,
# must equal the as-built view line for line. A GDS is compared shape by shape
# in every cell and layer, with the same cell tree, after its top cell takes
# the design's name again in memory.
def layout_differences(database, reference, layout, top_label):
    differences = []
    where = {"cell": "-", "layer": "-"}
    side_name = {"a": "as-built", "b": "delivered"}
    diff = database.LayoutDiff()

    def begin_cell(cell_a, cell_b):
        where["cell"] = (cell_a or cell_b).name
        if cell_a is not None and cell_a.cell_index() == reference.top_cell().cell_index():
            where["cell"] = top_label

    def begin_layer(layer, index_a, index_b):
        where["layer"] = str(layer)

    def record(kind, side):
        return lambda item, properties: differences.append(
            f"{kind} only in the {side_name[side]} view, cell {where['cell']} layer {where['layer']}: {item}")

    def record_instance(side):
        source = reference if side == "a" else layout
        return lambda item, properties: differences.append(
            f"instance of {source.cell(item.cell_index).name} only in the {side_name[side]} view, "
            f"cell {where['cell']}: {item.trans}")

    diff.on_begin_cell(begin_cell)
    diff.on_begin_layer(begin_layer)
    for side in side_name:
        for kind in ("polygon", "box", "path", "text", "edge"):
            getattr(diff, f"on_{kind}_in_{side}_only")(record(kind, side))
        getattr(diff, f"on_instance_in_{side}_only")(record_instance(side))
    for side in side_name:
        getattr(diff, f"on_cell_in_{side}_only")(lambda cell, side=side: differences.append(
            f"cell {cell.name} only in the {side_name[side]} view"))
        getattr(diff, f"on_layer_in_{side}_only")(lambda layer, side=side: differences.append(
            f"layer {layer} only in the {side_name[side]} view"))
    diff.on_bbox_differs(lambda box_a, box_b: differences.append(
        f"bounding box of {where['cell']}: {box_a} as built, {box_b} delivered"))

    # Only the verbose comparison names each shape or instance that differs.
    if not diff.compare(reference, layout, database.LayoutDiff.Verbose) and not differences:
        differences.append("a difference that the comparison did not name")
    return differences


def check_gds(built, delivered, top, product):
    database = load_klayout()
    reference = read_gds(database, built)
    layout = read_gds(database, delivered)
    problems = []
    tops = [cell.name for cell in layout.top_cells()]
    if [cell.name for cell in reference.top_cells()] != [top]:
        problems.append(f"{built} does not have {top} as its only top cell")
    if tops != [product]:
        problems.append(f"top cells {tops}, not {product} alone")
    names = {cell.name for cell in layout.each_cell()}
    reference_names = {cell.name for cell in reference.each_cell()}
    if names - {product} != reference_names - {top}:
        extra = sorted(names - {product} - reference_names)
        missing = sorted(reference_names - {top} - names)
        problems.append(f"other cells: {len(extra)} added ({', '.join(extra[:3])}), "
                        f"{len(missing)} missing ({', '.join(missing[:3])})")
    if layout.dbu != reference.dbu:
        problems.append(f"database unit {layout.dbu}, not {reference.dbu}")
    if problems:
        return problems, ""

    layout.rename_cell(layout.cell(product).cell_index(), top)
    differences = layout_differences(database, reference, layout, f"{product} (as built {top})")
    if differences:
        count = f"{len(differences)} {'difference' if len(differences) == 1 else 'differences'}"
        problems.append(f"{count} in shapes or cell tree, such as {differences[0]}")
    return problems, "the top cell's name"


def check_text(built, delivered, top, product):
    extension = os.path.splitext(built)[1]
    old_patterns = compile_patterns(extension, top) if extension in PATTERNS else []
    new_patterns = compile_patterns(extension, product) if extension in PATTERNS else []
    old, new = top.encode(), product.encode()
    renamed = expected = 0
    with open(built, "rb") as reference, open(delivered, "rb") as view:
        for number, (line_built, line) in enumerate(zip_longest(reference, view), 1):
            if line_built is None or line is None:
                return [f"line count differs from {os.path.basename(built)} at line {number}"], ""
            if old in line_built and first_match(old_patterns, line_built):
                expected += 1
            if old in line and first_match(old_patterns, line):
                return [f"line {number} still names {top}: {line.strip().decode(errors='replace')[:80]}"], ""
            if line == line_built:
                continue
            match = first_match(new_patterns, line) if new in line else None
            if not match or line[:match.start("name")] + old + line[match.end("name"):] != line_built:
                return [f"line {number} differs: {line.strip().decode(errors='replace')[:80]}"], ""
            renamed += 1
    if renamed != expected:
        return [f"{renamed} of {expected} name statements renamed"], ""
    if new_patterns and not renamed:
        return [f"no name statement of {top} found"], ""
    if not renamed:
        return [], ""
    return [], f"the name in {renamed} {'statement' if renamed == 1 else 'statements'}"


parser = argparse.ArgumentParser()
parser.add_argument("action", choices=("rename", "check"))
parser.add_argument("built", help="folder of the views under the design's name")
parser.add_argument("delivered", help="folder of the views under the product's name")
parser.add_argument("top", help="the design's top, as the sign-off judges it")
parser.add_argument("product")
args = parser.parse_args()

identifier = re.compile(r"^[A-Za-z_][A-Za-z0-9_]*$")
if not identifier.match(args.top) or not identifier.match(args.product) or args.top == args.product:
    fail(f"{args.product} is not a new name for {args.top}")
pairs = views(args.built, args.top, args.product)

if args.action == "rename":
    os.makedirs(args.delivered, exist_ok=True)
    for built, delivered in pairs:
        source, target = os.path.join(args.built, built), os.path.join(args.delivered, delivered)
        if built == delivered:
            shutil.copyfile(source, target)
        elif built.endswith(".gds"):
            rename_gds(source, target, args.top, args.product)
        else:
            rename_text(source, target, args.top, args.product)
    print(f"handoff_names: wrote {len(pairs)} views of {args.product} in {args.delivered}")
    sys.exit(0)

# Every as-built view has its delivered copy, and the folder holds nothing else.
if not os.path.isdir(args.delivered):
    fail(f"no folder {args.delivered}")
present = {name for name in os.listdir(args.delivered) if os.path.isfile(os.path.join(args.delivered, name))}
failures = 0
for name in sorted(present - {delivered for _, delivered in pairs}):
    print(f"handoff_names: {name:34s} FAIL, not a view of {args.built}")
    failures += 1
for built, delivered in pairs:
    source, target = os.path.join(args.built, built), os.path.join(args.delivered, delivered)
    if not os.path.isfile(target) or os.path.getsize(target) == 0:
        problems, changed = ["missing or empty"], ""
    elif built.endswith(".gds"):
        problems, changed = check_gds(source, target, args.top, args.product)
    else:
        problems, changed = check_text(source, target, args.top, args.product)
    if problems:
        print(f"handoff_names: {delivered:34s} FAIL, {'; '.join(problems)}")
        failures += 1
    elif changed:
        print(f"handoff_names: {delivered:34s} equal to {built} but for {changed}")
    else:
        print(f"handoff_names: {delivered:34s} equal to {built}")
if failures:
    fail(f"{failures} of {len(pairs)} views of {args.product} differ from the {args.top} views in {args.built}")
print(f"handoff_names: PASS, {len(pairs)} views of {args.product} equal to the {args.top} views but for the name")
