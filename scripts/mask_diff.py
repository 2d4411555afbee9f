#!/usr/bin/env python3
# Mask layer comparison

import argparse
import csv
import hashlib
import sys
import time
from collections import Counter
from pathlib import Path

import klayout.db as db

# sky130 drawing layers, from the kit's KLayout layer properties
NAMES = {
    (64, 18): "dnwell", (64, 20): "nwell", (64, 59): "pwell.label", (65, 20): "diff",
    (65, 44): "tap", (66, 20): "poly", (66, 44): "licon1", (67, 20): "li1",
    (67, 44): "mcon", (68, 20): "met1", (68, 44): "via", (69, 20): "met2",
    (69, 44): "via2", (70, 20): "met3", (70, 44): "via3", (71, 20): "met4",
    (71, 44): "via4", (72, 20): "met5", (78, 44): "hvtp", (81, 2): "areaid.core",
    (81, 4): "areaid.sc", (81, 23): "areaid.diode", (83, 44): "text", (93, 44): "nsdm",
    (94, 20): "psdm", (95, 20): "npc", (122, 16): "pwell.pin", (125, 20): "hvntm",
    (125, 44): "lvtn", (235, 4): "prBoundary", (236, 0): "boundary",
}
PURPOSES = {16: "pin", 5: "label"}
DEFAULT_ALLOW = "67/44,68,69,70,71,72"
TILE_UM = 400
THREADS = 4
POLYGONS, TEXTS = 0, 1


def say(message):
    print(f"mask-diff: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


def layer_name(key):
    layer, datatype = key
    if key in NAMES:
        return NAMES[key]
    if datatype in PURPOSES and (layer, 20) in NAMES:
        return f"{NAMES[(layer, 20)]}.{PURPOSES[datatype]}"
    return f"{layer}/{datatype}"


def parse_allow(text):
    allowed = []
    for word in text.replace(",", " ").split():
        try:
            parts = [int(part) for part in word.split("/")]
        except ValueError:
            fail(f"unparsed --allow entry {word}")
        if len(parts) == 1:
            allowed.append((parts[0], None))
        elif len(parts) == 2:
            allowed.append((parts[0], parts[1]))
        else:
            fail(f"unparsed --allow entry {word}")
    return allowed


def is_allowed(key, allowed):
    return any(key[0] == layer and datatype in (None, key[1]) for layer, datatype in allowed)


def instance_key(inst):
    text = str(inst.cplx_trans)
    if inst.is_regular_array():
        text += f" array {inst.a} {inst.b} {inst.na} {inst.nb}"
    return text


class Side:
    def __init__(self, label, path):
        self.label = label
        self.path = path
        if not path.is_file():
            fail(f"{label} layout {path} does not exist")
        self.layout = db.Layout()
        try:
            self.layout.read(str(path))
        except RuntimeError as error:
            fail(f"{label} layout {path} is unreadable: {error}")
        tops = self.layout.top_cells()
        if len(tops) != 1:
            fail(f"{label} layout {path} has {len(tops)} top cells")
        self.top = tops[0]
        self.indexes = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.indexes[(info.layer, info.datatype)] = index
        self.digests = {}

    def index_placements(self):
        # Group each cell's instances by child, once for every layer
        self.children = {}
        self.placements = {}
        for cell in self.layout.each_cell():
            groups = {}
            for inst in cell.each_inst():
                groups.setdefault(inst.cell_index, []).append((instance_key(inst), inst.cell_inst))
            self.children[cell.cell_index()] = groups
            self.placements[cell.cell_index()] = {
                child: hashlib.sha256("\n".join(sorted(key for key, _ in entries)).encode()).hexdigest()
                for child, entries in groups.items()}

    def cell(self, name):
        return self.layout.cell(name)

    def own_shapes(self, cell, index):
        items = (Counter(), Counter())
        boxes = {}
        for shape in cell.shapes(index).each():
            if shape.is_text():
                text = f"{shape.text_string} {shape.text_pos}"
                items[TEXTS][text] += 1
                boxes[text] = db.Box(shape.text_pos, shape.text_pos).enlarged(1, 1)
            elif shape.is_box() or shape.is_polygon() or shape.is_path() or shape.is_simple_polygon():
                text = str(shape.polygon)
                items[POLYGONS][text] += 1
                boxes[text] = shape.bbox()
            else:
                raise ValueError(f"unsupported shape in {cell.name}: {shape}")
        return items, boxes

    def digest(self, key):
        """Digest of every cell on one layer, polygons and texts apart, None for a kind the cell doesn't draw."""
        if key in self.digests:
            return self.digests[key]
        digests = {}
        index = self.indexes.get(key)
        if index is not None:
            for cell_index in self.layout.each_cell_bottom_up():
                cell = self.layout.cell(cell_index)
                if cell.bbox_per_layer(index).empty():
                    continue
                items, _ = self.own_shapes(cell, index)
                children = sorted((self.layout.cell(child).name, child) for child in self.children[cell_index]
                                  if child in digests)
                result = []
                for kind in (POLYGONS, TEXTS):
                    parts = [f"{name} {self.placements[cell_index][child]} {digests[child][kind]}"
                             for name, child in children if digests[child][kind] is not None]
                    if items[kind]:
                        parts.insert(0, "\n".join(sorted(items[kind].elements())))
                    result.append(hashlib.sha256("\n".join(parts).encode()).hexdigest() if parts else None)
                if result != [None, None]:
                    digests[cell_index] = result
        self.digests[key] = digests
        return digests

    def cell_digest(self, name, key):
        cell = self.cell(name)
        if cell is None:
            return [None, None]
        return self.digest(key).get(cell.cell_index(), [None, None])

    def iterator(self, key, kind, area):
        index = self.indexes[key]
        iterator = db.RecursiveShapeIterator(self.layout, self.top, index, area, kind == POLYGONS)
        iterator.shape_flags = db.Shapes.STexts if kind == TEXTS else db.Shapes.SAll & ~db.Shapes.STexts
        return iterator

    def texts(self, key, area):
        found = Counter()
        if key not in self.indexes:
            return found
        iterator = self.iterator(key, TEXTS, area)
        while not iterator.at_end():
            text = iterator.shape().text.transformed(iterator.trans())
            found[(text.string, text.x, text.y)] += 1
            iterator.next()
        return found


def difference_boxes(before, after, name, key, kind, memo):
    """Boxes in cell coordinates that cover every polygon or text of one layer held by only one side."""
    if name in memo:
        return memo[name]
    boxes = db.Region()
    sides = (before, after)
    cells = [before.cell(name), after.cell(name)]
    indexes = [before.indexes.get(key), after.indexes.get(key)]

    # Compare the cell's own shapes
    own = [side.own_shapes(cell, index) if index is not None else ((Counter(), Counter()), {})
           for side, cell, index in zip(sides, cells, indexes)]
    for first, second in ((0, 1), (1, 0)):
        for text in own[first][0][kind] - own[second][0][kind]:
            boxes.insert(own[first][1][text])

    # Group the children that draw this kind on the layer by name
    groups = [{}, {}]
    for number, (side, cell) in enumerate(zip(sides, cells)):
        digests = side.digest(key)
        for child, entries in side.children[cell.cell_index()].items():
            if child in digests and digests[child][kind] is not None:
                groups[number][side.layout.cell(child).name] = (child, entries)

    # Compare placements and contents of each child
    for child_name in sorted(set(groups[0]) | set(groups[1])):
        entries = [groups[number].get(child_name) for number in (0, 1)]
        digests = [side.cell_digest(child_name, key)[kind] if entry else None
                   for side, entry in zip(sides, entries)]
        placements = [side.placements[cell.cell_index()][entry[0]] if entry else None
                      for side, cell, entry in zip(sides, cells, entries)]
        same_content = entries[0] is not None and entries[1] is not None and digests[0] == digests[1]
        if same_content and placements[0] == placements[1]:
            continue
        keys = [Counter(placement for placement, _ in entry[1]) if entry else Counter() for entry in entries]
        inner = None
        for number, (side, entry, index) in enumerate(zip(sides, entries, indexes)):
            if not entry:
                continue
            only = keys[number] - keys[1 - number]
            for placement, array in entry[1]:
                if only[placement] > 0:
                    only[placement] -= 1
                    boxes.insert(array.bbox_per_layer(side.layout, index).enlarged(1, 1))
                elif same_content or number == 1:
                    continue
                elif array.is_regular_array():
                    boxes.insert(array.bbox_per_layer(side.layout, index).enlarged(1, 1))
                else:
                    if inner is None:
                        inner = difference_boxes(before, after, child_name, key, kind, memo)
                    boxes.insert(inner.transformed(array.cplx_trans))
    boxes.merge()
    memo[name] = boxes
    return boxes


def xor_region(before, after, key, area):
    """XOR of the merged layer of both sides, run in tiles confined to the area that differs."""
    output = db.Region()
    processor = db.TilingProcessor()
    processor.threads = THREADS
    processor.dbu = before.layout.dbu
    processor.tile_size(TILE_UM, TILE_UM)
    processor.frame = area.bbox().to_dtype(before.layout.dbu)
    for variable, side in (("a", before), ("b", after)):
        if key in side.indexes:
            processor.input(variable, side.iterator(key, POLYGONS, area))
        else:
            processor.input(variable, db.Region())
    processor.output("x", output)
    processor.queue("_output(x, a ^ b)")
    processor.execute(f"XOR of {layer_name(key)}")
    output.merge()
    return output


def compare_layer(before, after, key):
    digests = [side.cell_digest(side.top.name, key) for side in (before, after)]
    result = {"area": 0.0, "texts": 0, "note": "equal digests", "where": None}
    if digests[0] == digests[1]:
        return result
    dbu = before.layout.dbu
    notes = []

    # Compare texts by string and position
    if digests[0][TEXTS] != digests[1][TEXTS]:
        area = difference_boxes(before, after, before.top.name, key, TEXTS, {})
        if area.is_empty():
            raise ValueError("text digests differ and no differing text was found")
        found = [side.texts(key, area) for side in (before, after)]
        result["texts"] = sum(((found[0] - found[1]) + (found[1] - found[0])).values())
        notes.append(f"{result['texts']} texts differ")

    # XOR the merged geometry where the digests differ
    if digests[0][POLYGONS] != digests[1][POLYGONS]:
        start = time.time()
        area = difference_boxes(before, after, before.top.name, key, POLYGONS, {})
        if area.is_empty():
            raise ValueError("digests differ and no differing shape was found")
        xor = xor_region(before, after, key, area)
        result["area"] = xor.area() * dbu * dbu
        if not xor.is_empty():
            result["where"] = xor.bbox().to_dtype(dbu)
        notes.append(f"XOR in {area.count()} windows of {area.area() * dbu * dbu:.3f} um2 in {time.time() - start:.1f} s")
    result["note"] = ", ".join(notes)
    return result


def apply_case(side, case_file):
    if not case_file.is_file():
        fail(f"case file {case_file} does not exist")
    layout = side.layout
    dbu = layout.dbu
    moves = 0
    for line in case_file.read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 8 or words[0] != "move" or words[2] != "at" or words[5] != "by":
            fail(f"unparsed case line in {case_file}: {line}")
        master = words[1]
        try:
            x, y, dx, dy = (round(float(word) / dbu) for word in (words[3], words[4], words[6], words[7]))
        except ValueError:
            fail(f"unparsed case line in {case_file}: {line}")
        cell = layout.cell(master)
        if cell is None:
            fail(f"case names {master}, which {side.path} does not hold")

        # Match the placement box, which is the cell's area marker (81/4) where it has one.
        # A flipped instance has its origin at another corner of that box.
        marker = side.indexes.get((81, 4))
        outline = cell.bbox_per_layer(marker) if marker is not None else db.Box()
        if outline.empty():
            outline = cell.bbox()
        matches = [inst for inst in side.top.each_inst()
                   if inst.cell_index == cell.cell_index()
                   and outline.transformed(inst.cplx_trans).p1 == db.Point(x, y)]
        if len(matches) != 1:
            fail(f"case line matches {len(matches)} instances of {master}: {line}")
        matches[0].transform(db.Trans(dx, dy))
        say(f"case moves {master} at {words[3]} {words[4]} by {words[6]} {words[7]} um in the {side.label} layout")
        moves += 1
    if moves == 0:
        fail(f"case file {case_file} holds no move")


def main():
    parser = argparse.ArgumentParser(description="lists the GDS layers whose merged geometry differs between two layouts")
    parser.add_argument("--before", required=True, type=Path, help="GDS of the released layout")
    parser.add_argument("--after", required=True, type=Path, help="GDS of the revision")
    parser.add_argument("--out", required=True, type=Path, help="CSV to write, one row a layer")
    parser.add_argument("--allow", default=DEFAULT_ALLOW,
                        help=f"layers (N or N/D) that may change, default {DEFAULT_ALLOW}")
    parser.add_argument("--title", default="", help="name of the comparison for the printout")
    parser.add_argument("--case", type=Path, help="moves to apply to the --after layout, for a case that must fail")
    args = parser.parse_args()
    start = time.time()
    allowed = parse_allow(args.allow)
    say(f"{args.title or 'comparison'}: {args.before} against {args.after}")

    # Read both layouts
    before = Side("before", args.before)
    after = Side("after", args.after)
    say(f"read both layouts in {time.time() - start:.1f} s")
    if before.top.name != after.top.name:
        fail(f"top cells differ: {before.top.name} before, {after.top.name} after")
    if abs(before.layout.dbu - after.layout.dbu) > 1e-12:
        fail(f"database units differ: {before.layout.dbu} um before, {after.layout.dbu} um after")
    if args.case:
        apply_case(after, args.case)

    # Index the placements of both layouts
    for side in (before, after):
        side.index_placements()
    keys = sorted(set(before.indexes) | set(after.indexes))
    say(f"{len(keys)} layers, {before.top.child_instances()} and {after.top.child_instances()} instances in {before.top.name}")

    # Compare layer by layer
    rows = []
    errors = []
    for key in keys:
        name = layer_name(key)
        try:
            result = compare_layer(before, after, key)
        except (RuntimeError, ValueError) as error:
            errors.append(f"{name} ({key[0]}/{key[1]})")
            say(f"layer {key[0]}/{key[1]} {name}: could not be compared: {error}")
            rows.append([key[0], key[1], name, "error", "", ""])
            continue
        status = "changed" if result["area"] > 0 or result["texts"] > 0 else "unchanged"
        where = ""
        if result["where"] is not None:
            box = result["where"]
            where = f", XOR within ({box.left:.3f} {box.bottom:.3f}) ({box.right:.3f} {box.top:.3f})"
        say(f"layer {key[0]}/{key[1]} {name}: {status}, {result['note']}{where}")
        rows.append([key[0], key[1], name, status, f"{result['area']:.6f}", result["texts"]])

    # Write the list
    args.out.parent.mkdir(parents=True, exist_ok=True)
    with args.out.open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["layer", "datatype", "name", "status", "xor_area_um2", "texts_differing"])
        writer.writerows(rows)
    say(f"wrote {args.out}")

    # Print the changed layers
    changed = [row for row in rows if row[3] == "changed"]
    blocked = [row for row in changed if not is_allowed((row[0], row[1]), allowed)]
    say(f"{len(changed)} of {len(rows)} layers changed")
    if changed:
        print(f"  {'layer':>7}  {'name':<14} {'XOR um2':>14} {'texts':>6}  allowed")
        for row in changed:
            permitted = "yes" if is_allowed((row[0], row[1]), allowed) else "NO"
            print(f"  {row[0]:>3}/{row[1]:<3}  {row[2]:<14} {float(row[4]):>14.3f} {row[5]:>6}  {permitted}", flush=True)
    say(f"run time {time.time() - start:.1f} s")

    if errors:
        fail(f"{len(errors)} layers could not be compared: {' '.join(errors)}")
    if blocked:
        names = " ".join(f"{row[2]} ({row[0]}/{row[1]})" for row in blocked)
        fail(f"{len(blocked)} layers outside --allow changed: {names}")
    say(f"PASS {len(changed)} layers changed, all within --allow {args.allow}")


if __name__ == "__main__":
    main()
