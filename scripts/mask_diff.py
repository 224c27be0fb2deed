# ==============================================================================
# mask_diff.py : GDS layers that differ between two layouts
# ==============================================================================

import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

SCRATCH_CELL = "mask_diff_scratch"
WHERE_LIMIT  = 4


class MaskDiffError(Exception):
    pass


# ------------------------------------------------------------------------------
# Layer names of the kit
# ------------------------------------------------------------------------------
# The tech file's layer map holds the mask names (M1, M1.PIN, V1); the layer
# properties name the base layers that the map leaves out.
def kit_layer_names(flow_home):
    folder = os.path.join(flow_home, "platforms", "asap7", "KLayout")
    tech_path = os.path.join(folder, "asap7.lyt")
    properties_path = os.path.join(folder, "asap7.lyp")
    names = {}

    try:
        tech = ElementTree.parse(tech_path)
        properties = ElementTree.parse(properties_path)
    except (OSError, ElementTree.ParseError) as error:
        raise MaskDiffError(f"cannot read the kit's layer files: {error}")

    for layer_map in tech.iter("layer-map"):
        for name, layer, datatype in re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", layer_map.text or ""):
            names.setdefault((int(layer), int(datatype)), name)

    for entry in properties.iter("properties"):
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if name and source:
            names.setdefault((int(source.group(1)), int(source.group(2))), name)

    if not names:
        raise MaskDiffError(f"no layer names in {tech_path} or {properties_path}")
    return names


# ------------------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------------------
class Side:
    def __init__(self, path, top_name):
        if not os.path.isfile(path):
            raise MaskDiffError(f"no file {path}")
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise MaskDiffError(f"cannot read {path}: {error}")

        if top_name is None:
            tops = self.layout.top_cells()
            if len(tops) != 1:
                raise MaskDiffError(f"{path} has {len(tops)} top cells, give --top")
            self.top = tops[0]
        else:
            self.top = self.layout.cell(top_name)
            if self.top is None:
                raise MaskDiffError(f"no cell {top_name} in {path}")

        self.cell_names = {cell.cell_index(): cell.name for cell in self.layout.each_cell()}
        self.cells = {self.cell_names[index]: self.layout.cell(index) for index in self.top.called_cells()}
        self.cells[self.top.name] = self.top
        self.layers = {(self.layout.get_info(index).layer, self.layout.get_info(index).datatype): index
                       for index in self.layout.layer_indexes()}

    # An instance reads as its cell's index, transformation and array steps;
    # the index is swapped for the cell's name so that the two files compare.
    def instance_key(self, array):
        return self.cell_names[array.cell_index], str(array).partition(" ")[2]

    def instance_keys(self, cell):
        return collections.Counter(self.instance_key(inst.cell_inst) for inst in cell.each_inst())

    # The instances that the other side lacks go into a scratch cell, so that
    # their shapes are gathered flat by the layout's own iterator.
    def scratch_cell(self, cell, missing):
        scratch = self.layout.create_cell(SCRATCH_CELL)
        wanted = collections.Counter(missing)
        for inst in cell.each_inst():
            key = self.instance_key(inst.cell_inst)
            if wanted[key] > 0:
                wanted[key] -= 1
                scratch.insert(inst.cell_inst)
        return scratch


# ------------------------------------------------------------------------------
# Comparison of one cell
# ------------------------------------------------------------------------------
def own_content(cell, layer_index):
    if layer_index is None:
        return db.Region(), [], 0
    shapes = cell.shapes(layer_index)
    texts = sorted(str(shape.text) for shape in shapes.each(db.Shapes.STexts))
    return db.Region(shapes), texts, shapes.size()


def flat_region(cell, layer_index):
    if layer_index is None:
        return db.Region()
    return db.Region(cell.begin_shapes_rec(layer_index))


def clipped_region(cell, layer_index, area):
    if layer_index is None:
        return db.Region()
    return db.Region(db.RecursiveShapeIterator(cell.layout(), cell, layer_index, area, False)) & area


def compare_cell(name, before, after, keys, found):
    dbu = before.layout.dbu
    before_cell = before.cells[name]
    after_cell = after.cells[name]
    sources = collections.defaultdict(list)
    suspect = collections.defaultdict(db.Region)
    notes = collections.defaultdict(list)

    # Own shapes
    for key, (before_index, after_index) in keys.items():
        before_region, before_texts, before_count = own_content(before_cell, before_index)
        after_region, after_texts, after_count = own_content(after_cell, after_index)
        found[key]["before"] += before_count
        found[key]["after"] += after_count
        xor = before_region ^ after_region
        if not xor.is_empty():
            sources[key].append("own shapes")
            suspect[key] += xor
        if before_count != after_count:
            notes[key].append(f"{before_count} to {after_count} shapes")
        if before_texts != after_texts:
            notes[key].append("texts")

    # Instances
    before_keys = before.instance_keys(before_cell)
    after_keys = after.instance_keys(after_cell)
    before_only = before_keys - after_keys
    after_only = after_keys - before_keys
    if before_only or after_only:
        before_scratch = before.scratch_cell(before_cell, before_only)
        after_scratch = after.scratch_cell(after_cell, after_only)
        for key, (before_index, after_index) in keys.items():
            xor = flat_region(before_scratch, before_index) ^ flat_region(after_scratch, after_index)
            if not xor.is_empty():
                sources[key].append("instances")
                suspect[key] += xor

    # Flat check where the cell's own level changed
    # Both cells are read through their whole subtree, but only inside the
    # changed area, since new wires and vias often land on shapes that an
    # unchanged instance already draws.
    for key in set(suspect) | set(notes):
        before_index, after_index = keys[key]
        what = ", ".join(sources[key] + notes[key])
        if key in suspect:
            area = suspect[key].merged()
            xor = clipped_region(before_cell, before_index, area) ^ clipped_region(after_cell, after_index, area)
            if xor.is_empty():
                found[key]["covered"][name] = f"{what}, covered by unchanged shapes"
                if not notes[key]:
                    continue
            what += f": xor {area_text(xor.area(), dbu)}"
        found[key]["cells"][name] = what

    # The regions above may still read the scratch cells.
    if before_only or after_only:
        before.layout.delete_cell(before_scratch.cell_index())
        after.layout.delete_cell(after_scratch.cell_index())
    return sum(before_only.values()) + sum(after_only.values())


# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------
def layer_text(key):
    return f"{key[0]}/{key[1]}"


def area_text(area, dbu):
    return f"{area * dbu * dbu:.6f} um2"


def where_text(cells):
    parts = [f"{name} ({what})" for name, what in list(cells.items())[:WHERE_LIMIT]]
    if len(cells) > WHERE_LIMIT:
        parts.append(f"and {len(cells) - WHERE_LIMIT} more cells")
    return ", ".join(parts)


def table_lines(found, names):
    lines = [f"{'layer':<9} {'name':<16} {'before':>9} {'after':>9}  {'status':<8} where"]
    for key in sorted(found):
        entry = found[key]
        status = "differs" if entry["cells"] else "same"
        where = entry["cells"] or entry["covered"]
        lines.append(f"{layer_text(key):<9} {names.get(key, layer_text(key)):<16} "
                     f"{entry['before']:>9} {entry['after']:>9}  {status:<8} {where_text(where)}".rstrip())
    return lines


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top")
    parser.add_argument("--allowed", help="comma-separated layer names that may differ")
    parser.add_argument("--report")
    options = parser.parse_args()
    start = time.monotonic()

    # Inputs
    names = kit_layer_names(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    allowed = None
    if options.allowed is not None:
        allowed = {name.strip() for name in options.allowed.split(",") if name.strip()}
        unknown = sorted(allowed - set(names.values()))
        if unknown:
            raise MaskDiffError(f"--allowed names not in the kit's layer map: {', '.join(unknown)}")
    before = Side(options.before, options.top)
    after = Side(options.after, options.top)
    if before.top.name != after.top.name:
        raise MaskDiffError(f"top cells differ: {before.top.name} and {after.top.name}")
    if abs(before.layout.dbu - after.layout.dbu) > 1e-12:
        raise MaskDiffError(f"database units differ: {before.layout.dbu} and {after.layout.dbu}")

    # Cell by cell
    keys = {key: (before.layers.get(key), after.layers.get(key))
            for key in set(before.layers) | set(after.layers)}
    found = {key: {"before": 0, "after": 0, "cells": {}, "covered": {}} for key in keys}
    common = sorted(set(before.cells) & set(after.cells))
    changed_instances = 0
    for name in common:
        changed_instances += compare_cell(name, before, after, keys, found)

    # Report
    # A cell that only one side holds is placed through an instance that the
    # other side lacks, so its shapes are already in its parent's comparison.
    lines = table_lines(found, names)
    before_only = sorted(set(before.cells) - set(after.cells))
    after_only = sorted(set(after.cells) - set(before.cells))
    lines.append(f"cells: {len(common)} in both, {len(before_only)} only before, {len(after_only)} only after; "
                 f"{changed_instances} instances on one side only")
    for label, cells in (("only before", before_only), ("only after", after_only)):
        if cells:
            lines.append(f"cells {label}: {', '.join(cells[:WHERE_LIMIT])}"
                         + (f" and {len(cells) - WHERE_LIMIT} more" if len(cells) > WHERE_LIMIT else ""))

    differing = [key for key in sorted(found) if found[key]["cells"]]
    unnamed = [key for key in sorted(found) if key not in names]
    unnamed_differing = [key for key in unnamed if key in differing]
    lines.append(f"layers: {len(found)}, {len(differing)} differ, {len(unnamed)} unnamed in the kit's map"
                 + (f" ({', '.join(layer_text(key) for key in unnamed)})" if unnamed else ""))
    lines.append("differing: " + (", ".join(names.get(key, layer_text(key)) for key in differing) or "none"))

    refused = []
    if allowed is not None:
        for key in differing:
            if key in names and names[key] not in allowed:
                refused.append(key)
                cells = ", ".join(list(found[key]["cells"])[:WHERE_LIMIT])
                lines.append(f"not allowed: {names[key]} ({layer_text(key)}) differs in {cells}")

    print("\n".join(lines))
    if options.report:
        os.makedirs(os.path.dirname(os.path.abspath(options.report)), exist_ok=True)
        with open(options.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print(f"run time: {time.monotonic() - start:.1f} s")

    # Verdict
    if unnamed_differing:
        raise MaskDiffError("layers without a name in the kit's map differ: "
                            + ", ".join(layer_text(key) for key in unnamed_differing))
    if refused:
        print(f"mask-diff: FAIL, {len(refused)} layers differ outside the allowed list")
        return 1
    print("mask-diff: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except MaskDiffError as error:
        print(f"mask-diff: error: {error}", file=sys.stderr)
        sys.exit(1)
