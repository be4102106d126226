#!/usr/bin/env python3
# ====================================================================
# compare_masks.py
# Mask layers of two GDS files, shape by shape
# ====================================================================

import argparse
import hashlib
import json
import os
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

DEFAULT_ALLOWED = ["Metal1", "Metal2", "Metal3", "Metal4", "Via1", "Via2", "Via3"]
NAME_PURPOSES   = ("drawing", "pin", "text")
ROUTING_LAYERS  = ("Metal", "Via", "TopMetal", "TopVia")
CUT_LAYERS      = ("Via", "TopVia")
LISTED          = 20


class InputError(Exception):
    pass


# ====================================================================
# Layer table of the kit
# ====================================================================

def read_layer_table(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise InputError(f"cannot read the layer table {path}: {error}")
    names = {}
    for entry in root.iter():
        name = entry.findtext("name")
        source = entry.findtext("source")
        if not name or not source:
            continue
        layer, _, datatype = source.split("@")[0].strip().partition("/")
        try:
            names.setdefault((int(layer), int(datatype)), name.strip())
        except ValueError:
            continue
    if not names:
        raise InputError(f"the layer table {path} names no layer")
    return names


# A bare layer name stands for its drawing, pin and text datatypes
def allowed_layers(items, names):
    by_name = {name: key for key, name in names.items()}
    allowed = set()
    for item in items:
        if "/" in item:
            layer, _, datatype = item.partition("/")
            try:
                allowed.add((int(layer), int(datatype)))
            except ValueError:
                raise InputError(f"allowed layer '{item}' is not LAYER/DATATYPE")
        elif "." in item:
            if item not in by_name:
                raise InputError(f"allowed layer '{item}' is not in the layer table")
            allowed.add(by_name[item])
        else:
            found = [by_name[f"{item}.{purpose}"] for purpose in NAME_PURPOSES if f"{item}.{purpose}" in by_name]
            if not found:
                raise InputError(f"allowed layer '{item}' is not in the layer table")
            allowed.update(found)
    return allowed


def layer_name(key, names):
    return names.get(key, "unnamed")


def layer_text(key):
    return f"{key[0]}/{key[1]}"


# ====================================================================
# Shapes and instances
# ====================================================================

def shape_geometry(shape):
    if shape.is_box():
        return shape.box
    if shape.is_path():
        return shape.path
    if shape.is_text():
        return shape.text
    if shape.is_polygon() or shape.is_simple_polygon():
        return shape.polygon
    return shape.polygon or str(shape)


# Rectangles compare as boxes whether they were written as boxes or
# polygons. Paths keep width and extensions, so a wire written again
# as a different path counts as changed.
def geometry_key(geometry):
    if isinstance(geometry, db.Box):
        return (geometry.left, geometry.bottom, geometry.right, geometry.top)
    if isinstance(geometry, db.Polygon) and geometry.is_box():
        box = geometry.bbox()
        return (box.left, box.bottom, box.right, box.top)
    if isinstance(geometry, db.Path):
        return ("path", str(geometry))
    if isinstance(geometry, db.Text):
        return ("text", str(geometry))
    if isinstance(geometry, db.Polygon):
        return ("polygon", str(geometry))
    return ("other", str(geometry))


def shape_order(key):
    return (0, key) if isinstance(key[0], int) else (1, key)


def shape_text(key, dbu):
    if isinstance(key[0], int):
        left, bottom, right, top = (value * dbu for value in key)
        return f"box {left:.3f},{bottom:.3f} {right:.3f},{top:.3f} um"
    return f"{key[0]} {key[1]} (dbu)"


def instance_key(instance):
    array = None
    if instance.is_regular_array():
        array = (str(instance.a), str(instance.b), instance.na, instance.nb)
    return (instance.cell.name, str(instance.cplx_trans), array)


def instance_text(key, name, dbu):
    cell, trans, array = key
    transform = db.ICplxTrans.from_s(trans)
    place = f"{transform.disp.x * dbu:.3f},{transform.disp.y * dbu:.3f} um"
    orient = trans.split(" ")[0]
    text = f"{cell} {orient} at {place}"
    if name:
        text = f"{name} ({text})"
    if array:
        text += f" array {array[2]} x {array[3]}"
    return text


# ====================================================================
# One layout
# ====================================================================

class Side:

    def __init__(self, path, names):
        self.path = path
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise InputError(f"cannot read {path}: {error}")
        tops = self.layout.top_cells()
        if len(tops) != 1:
            raise InputError(f"{path} has {len(tops)} top cells, not one")
        self.top = tops[0]
        self.dbu = self.layout.dbu
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index

        routing = {key for key, name in names.items() if name.split(".")[0].rstrip("0123456789") in ROUTING_LAYERS}
        cuts = {key for key, name in names.items() if name.split(".")[0].rstrip("0123456789") in CUT_LAYERS}
        self.via_cells = {}
        for cell_index in self.top.each_child_cell():
            via = self.via_content(self.layout.cell(cell_index), routing, cuts)
            if via:
                self.via_cells[cell_index] = via

        self.read_top()
        self.read_cells()

    # Via cells
    # A child of the top without instances of its own, whose shapes lie
    # on metal and via layers only and include a cut, is a via that the
    # GDS writer placed as a cell. Its shapes count on the top's layers.
    def via_content(self, cell, routing, cuts):
        if cell.child_instances() > 0:
            return None
        content = []
        for key, index in self.layers.items():
            shapes = cell.shapes(index)
            if shapes.is_empty():
                continue
            if key not in routing:
                return None
            content.extend((key, shape_geometry(shape)) for shape in shapes.each())
        if not any(key in cuts for key, _ in content):
            return None
        return content

    # Top cell
    def read_top(self):
        self.shapes = {key: Counter() for key in self.layers}
        for key, index in self.layers.items():
            counter = self.shapes[key]
            for shape in self.top.shapes(index).each():
                counter[geometry_key(shape_geometry(shape))] += 1

        self.instances = Counter()
        self.instance_names = {}
        self.vias = Counter()
        for instance in self.top.each_inst():
            content = self.via_cells.get(instance.cell_index)
            if content is None:
                key = instance_key(instance)
                self.instances[key] += 1
                name = instance.property(1) if instance.has_prop_id() else None
                if name is not None:
                    self.instance_names.setdefault(key, str(name))
                continue
            self.vias[instance_key(instance)] += 1
            if instance.is_regular_array():
                transforms = list(instance.cell_inst.each_cplx_trans())
            else:
                transforms = [instance.cplx_trans]
            for transform in transforms:
                simple = None if transform.is_complex() else transform.s_trans()
                for key, geometry in content:
                    if simple is not None:
                        placed = geometry.transformed(simple)
                    elif isinstance(geometry, db.Box):
                        placed = db.Polygon(geometry).transformed(transform)
                    else:
                        placed = geometry.transformed(transform)
                    self.shapes[key][geometry_key(placed)] += 1

    # Sub-cells, each by a digest of its shapes and instances
    def read_cells(self):
        ordered = sorted(self.layers.items())
        self.cell_digests = {}
        self.cell_shapes = Counter()
        for cell in self.layout.each_cell():
            if cell.cell_index() == self.top.cell_index():
                continue
            via = cell.cell_index() in self.via_cells
            digest = hashlib.sha256()
            for key, index in ordered:
                shapes = cell.shapes(index)
                if shapes.is_empty():
                    continue
                if not via:
                    self.cell_shapes[key] += shapes.size()
                keys = sorted(repr(geometry_key(shape_geometry(shape))) for shape in shapes.each())
                digest.update(repr((key, keys)).encode())
            children = sorted(repr(instance_key(instance)) for instance in cell.each_inst())
            digest.update(repr(children).encode())
            self.cell_digests[cell.name] = digest.hexdigest()
        self.via_names = {self.layout.cell(index).name for index in self.via_cells}


# ====================================================================
# Report
# ====================================================================

class Report:

    def __init__(self):
        self.lines = []
        self.failures = 0
        self.groups = 0

    def add(self, line=""):
        self.lines.append(line)

    def verdict(self, group, ok, text, items=()):
        self.groups += 1
        if not ok:
            self.failures += 1
        self.add(f"{'PASS' if ok else 'FAIL'}  {group:<9} {text}")
        if ok:
            return
        items = list(items)
        for item in items[:LISTED]:
            self.add(f"        {item}")
        if len(items) > LISTED:
            self.add(f"        ... {len(items) - LISTED} more")

    def write(self, path):
        text = "\n".join(self.lines) + "\n"
        sys.stdout.write(text)
        if path:
            os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
            with open(path, "w") as stream:
                stream.write(text)


def difference(first, second):
    return second - first, first - second


def compare(start, changed, names, allowed, report):
    dbu = start.dbu

    # Layer table
    report.add("Shapes of the top cell by layer. Via cells placed in the top count")
    report.add("as their shapes, on every layer that they hold.")
    report.add("")
    report.add(f"{'Layer':<20} {'GDS':<7} {'Allowed':<8} {'Start':>9} {'Changed':>9} "
               f"{'Added':>8} {'Removed':>8} {'In cells':>12}")
    keys = sorted(set(start.layers) | set(changed.layers))
    changes = {}
    for key in keys:
        first = start.shapes.get(key, Counter())
        second = changed.shapes.get(key, Counter())
        added, removed = difference(first, second)
        if added or removed:
            changes[key] = (added, removed)
        cells = (start.cell_shapes[key], changed.cell_shapes[key])
        in_cells = str(cells[0]) if cells[0] == cells[1] else f"{cells[0]}/{cells[1]}"
        report.add(f"{layer_name(key, names):<20} {layer_text(key):<7} {'yes' if key in allowed else 'held':<8} "
                   f"{sum(first.values()):>9} {sum(second.values()):>9} "
                   f"{sum(added.values()):>8} {sum(removed.values()):>8} {in_cells:>12}")
    report.add("")

    # Masks changed
    report.add("Masks changed")
    if not changes:
        report.add("  none")
    for key, (added, removed) in changes.items():
        report.add(f"  {layer_name(key, names):<20} {layer_text(key):<7} "
                   f"{sum(added.values()):>8} added {sum(removed.values()):>8} removed")
    report.add("")

    # Layers outside the allowed list
    outside = [key for key in changes if key not in allowed]
    items = []
    for key in outside:
        added, removed = changes[key]
        label = f"{layer_name(key, names)} {layer_text(key)}"
        items += [f"{label} added {shape_text(shape, dbu)}" for shape in sorted(added.elements(), key=shape_order)]
        items += [f"{label} removed {shape_text(shape, dbu)}" for shape in sorted(removed.elements(), key=shape_order)]
    if outside:
        text = "changed outside the allowed list: " + ", ".join(layer_name(key, names) for key in outside)
    else:
        text = f"{len(changes)} of {len(keys)} layers changed, all on the allowed list"
    report.verdict("layers", not outside, text, items)

    # Instances of the top cell
    added, removed = difference(start.instances, changed.instances)
    names_added = {changed.instance_names.get(key): key for key in added}
    names_added.pop(None, None)
    items = []
    moved = 0
    for key in sorted(removed.elements()):
        name = start.instance_names.get(key)
        if name is not None and name in names_added:
            items.append(f"moved {instance_text(key, name, dbu)} to {instance_text(names_added.pop(name), None, dbu)}")
            moved += 1
        else:
            items.append(f"removed {instance_text(key, name, dbu)}")
    for key in sorted(added.elements()):
        name = changed.instance_names.get(key)
        if name is None or names_added.get(name) == key:
            items.append(f"added {instance_text(key, name, dbu)}")
    renamed = 0
    for key in sorted(set(start.instances) & set(changed.instances)):
        first, second = start.instance_names.get(key), changed.instance_names.get(key)
        if first != second:
            items.append(f"renamed {instance_text(key, first, dbu)} to {second}")
            renamed += 1
    count = sum(start.instances.values())
    if items:
        counts = f"{moved} moved, {sum(removed.values()) - moved} removed"
        if renamed:
            counts += f", {sum(added.values()) - moved} added and {renamed} renamed"
        else:
            counts += f" and {sum(added.values()) - moved} added"
        text = f"{counts} of {count} cell instances"
    else:
        vias_added, vias_removed = difference(start.vias, changed.vias)
        text = (f"{count} cell instances with the same cell, transformation and name, "
                f"{sum(start.vias.values())} via instances compared as shapes "
                f"({sum(vias_added.values())} added, {sum(vias_removed.values())} removed)")
    report.verdict("instances", not items, text, items)

    # Sub-cells
    items = []
    if start.top.name != changed.top.name:
        items.append(f"top cell {start.top.name} against {changed.top.name}")
    if start.dbu != changed.dbu:
        items.append(f"database unit {start.dbu} um against {changed.dbu} um")
    vias_new = []
    for name in sorted(set(start.cell_digests) | set(changed.cell_digests)):
        first = start.cell_digests.get(name)
        second = changed.cell_digests.get(name)
        if first == second:
            continue
        if first is None and name in changed.via_names:
            vias_new.append(name)
        elif second is None and name in start.via_names:
            continue
        elif first is None:
            items.append(f"{name} only in the changed layout")
        elif second is None:
            items.append(f"{name} only in the start layout")
        else:
            items.append(f"{name} differs in content")
    common = len(set(start.cell_digests) & set(changed.cell_digests))
    text = f"{common} sub-cells with equal content"
    if vias_new:
        text += f", new via cells {' '.join(vias_new)}"
    if items:
        text = f"{len(items)} {'difference' if len(items) == 1 else 'differences'} in the sub-cells or the top"
    report.verdict("cells", not items, text, items)



# ====================================================================
# Digest of released layouts
# ====================================================================

# Each layer's shapes, the top's instances and each sub-cell reduce to
# a count and a SHA-256, so a committed file can hold a whole layout.
def side_digest(side, names):
    layers = {}
    for key, counter in sorted(side.shapes.items()):
        count = sum(counter.values())
        if count == 0:
            continue
        digest = hashlib.sha256()
        for shape in sorted(counter.elements(), key=shape_order):
            digest.update(repr(shape).encode())
        layers[f"{layer_name(key, names)} {layer_text(key)}"] = {"shapes": count, "sha256": digest.hexdigest()}
    digest = hashlib.sha256()
    for key in sorted(side.instances.elements()):
        digest.update(repr((key, side.instance_names.get(key))).encode())
    vias = hashlib.sha256()
    for key in sorted(side.vias.elements()):
        vias.update(repr(key).encode())
    return {
        "top": side.top.name,
        "dbu": side.dbu,
        "layers": layers,
        "instances": {"count": sum(side.instances.values()), "sha256": digest.hexdigest()},
        "vias": {"count": sum(side.vias.values()), "sha256": vias.hexdigest()},
        "cells": dict(sorted(side.cell_digests.items())),
    }


def digest_layer(key):
    layer, _, datatype = key.split()[-1].partition("/")
    return (int(layer), int(datatype))


# Free layers may differ from the digest. Only the layers are then
# compared, because a change of wires also changes the via instances
# and may add via cells.
def compare_digest(name, found, expected, report, free=None):
    report.add(f"Layout '{name}' against its released digest")
    report.add("")
    report.add(f"{'Layer':<28} {'Released':>9} {'Rebuilt':>9}  Content")
    keys = sorted(set(found["layers"]) | set(expected["layers"]))
    changed = []
    free_changed = []
    for key in keys:
        first = expected["layers"].get(key, {"shapes": 0, "sha256": None})
        second = found["layers"].get(key, {"shapes": 0, "sha256": None})
        same = first == second
        held = not free or digest_layer(key) not in free
        if not same:
            (changed if held else free_changed).append(key)
        content = "equal" if same else "CHANGED" if held else "changed, free"
        report.add(f"{key:<28} {first['shapes']:>9} {second['shapes']:>9}  {content}")
    report.add("")
    if free:
        count = sum(1 for key in keys if digest_layer(key) not in free)
        text = (f"{count} held layers equal to the release, {len(free_changed)} free layers changed"
                if not changed
                else f"{len(changed)} of {count} held layers changed: " + ", ".join(key.split()[0] for key in changed))
        report.verdict("layers", not changed, text)
        report.add("")
        report.add("Instances and sub-cells are not compared with the digest while layers are free.")
        return
    text = (f"{len(keys)} layers equal to the release" if not changed
            else f"{len(changed)} of {len(keys)} layers changed: " + ", ".join(key.split()[0] for key in changed))
    report.verdict("layers", not changed, text)

    items = []
    for group in ("instances", "vias"):
        if found[group] != expected[group]:
            items.append(f"{group}: {expected[group]['count']} released, {found[group]['count']} rebuilt, content differs")
    text = (f"{found['instances']['count']} cell instances and {found['vias']['count']} via instances equal"
            if not items else f"{len(items)} instance groups differ")
    report.verdict("instances", not items, text, items)

    items = []
    for key in ("top", "dbu"):
        if found[key] != expected[key]:
            items.append(f"{key} {expected[key]} released, {found[key]} rebuilt")
    for cell in sorted(set(found["cells"]) | set(expected["cells"])):
        first, second = expected["cells"].get(cell), found["cells"].get(cell)
        if first == second:
            continue
        if first is None:
            items.append(f"{cell} only in the rebuilt layout")
        elif second is None:
            items.append(f"{cell} only in the released layout")
        else:
            items.append(f"{cell} differs in content")
    text = (f"{len(found['cells'])} sub-cells equal" if not items
            else f"{len(items)} {'difference' if len(items) == 1 else 'differences'} in the sub-cells or the top")
    report.verdict("cells", not items, text, items)

# ====================================================================
# Main
# ====================================================================

def named_layouts(items):
    pairs = []
    for item in items:
        name, separator, path = item.partition("=")
        if not separator or not name or not path:
            raise InputError(f"'{item}' is not NAME=GDS")
        if not os.path.isfile(path):
            raise InputError(f"{path} is not a file")
        pairs.append((name, path))
    return pairs


def main():
    parser = argparse.ArgumentParser(description="Compare the masks of two GDS files, start and changed, "
                                                 "or of each NAME=GDS with a digest of released layouts.")
    parser.add_argument("layouts", nargs="+", metavar="GDS",
                        help="START CHANGED, or NAME=GDS with --digest and --write-digest")
    parser.add_argument("--allow", nargs="+", default=DEFAULT_ALLOWED, metavar="LAYER",
                        help="layers that may change: NAME, NAME.PURPOSE or LAYER/DATATYPE")
    parser.add_argument("--layers", help="the kit's layer properties, by default sg13g2.lyp under PDK_ROOT")
    parser.add_argument("--report", help="file for the report, which is also printed")
    parser.add_argument("--digest", help="digest to compare each NAME=GDS with, allowing no change")
    parser.add_argument("--free-layers", nargs="+", metavar="LAYER",
                        help="with --digest, layers that may differ from it; the others are held, "
                             "and instances and sub-cells are not compared")
    parser.add_argument("--write-digest", help="write the digest of each NAME=GDS to this file")
    parser.add_argument("--source", default="", help="what the layouts of --write-digest were built from")
    parser.add_argument("--written-by", default="make release-digest",
                        help="the command that runs --write-digest, named in the digest")
    arguments = parser.parse_args()

    if arguments.layers is None and os.environ.get("PDK_ROOT"):
        arguments.layers = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")

    began = time.time()
    report = Report()
    try:
        if arguments.digest and arguments.write_digest:
            raise InputError("--digest and --write-digest exclude each other")
        if arguments.free_layers and not arguments.digest:
            raise InputError("--free-layers needs --digest")
        if arguments.layers is None:
            raise InputError("no layer table: PDK_ROOT is not set and --layers is not given")
        names = read_layer_table(arguments.layers)

        if arguments.write_digest:
            layouts = {}
            for name, path in named_layouts(arguments.layouts):
                report.add(f"compare_masks: digest of {name} from {path}")
                layouts[name] = side_digest(Side(path, names), names)
            content = {
                "generated": f"written by scripts/compare_masks.py --write-digest ({arguments.written_by}), "
                             "not edited by hand",
                "source": arguments.source,
                "layouts": layouts,
            }
            with open(arguments.write_digest, "w") as stream:
                json.dump(content, stream, indent=1)
                stream.write("\n")
            report.add(f"compare_masks: wrote {arguments.write_digest} ({time.time() - began:.0f} s)")
            report.write(arguments.report)
            return 0

        if arguments.digest:
            report.add(f"compare_masks: digest   {arguments.digest}")
            try:
                with open(arguments.digest) as stream:
                    released = json.load(stream)["layouts"]
            except (OSError, ValueError, KeyError) as error:
                raise InputError(f"cannot read the digest {arguments.digest}: {error}")
            pairs = named_layouts(arguments.layouts)
            for name, path in pairs:
                if name not in released:
                    raise InputError(f"the digest holds no layout '{name}', only {', '.join(sorted(released))}")
            free = None
            if arguments.free_layers:
                free = allowed_layers(arguments.free_layers, names)
                report.add("compare_masks: free     " + " ".join(layer_name(key, names) for key in sorted(free)))
            for name, path in pairs:
                report.add(f"compare_masks: {name:<8} {path}")
                report.add("")
                compare_digest(name, side_digest(Side(path, names), names), released[name], report, free)
                report.add("")
        else:
            if len(arguments.layouts) != 2:
                raise InputError(f"two layouts, start and changed, are compared, not {len(arguments.layouts)}")
            start_path, changed_path = arguments.layouts
            report.add(f"compare_masks: start    {start_path}")
            report.add(f"compare_masks: changed  {changed_path}")
            report.add(f"compare_masks: layers   {arguments.layers}")
            allowed = allowed_layers(arguments.allow, names)
            report.add("compare_masks: allowed  " + " ".join(layer_name(key, names) for key in sorted(allowed)))
            report.add("")
            for path in (start_path, changed_path):
                if not os.path.isfile(path):
                    raise InputError(f"{path} is not a file")
            start = Side(start_path, names)
            changed = Side(changed_path, names)
            compare(start, changed, names, allowed, report)
    except Exception as error:
        message = str(error) if isinstance(error, InputError) else f"{type(error).__name__}: {error}"
        report.add(f"FAIL  input     {message}")
        report.add("compare_masks: FAIL, the comparison did not run")
        report.write(arguments.report)
        return 2

    seconds = time.time() - began
    if report.failures:
        report.add(f"compare_masks: FAIL, {report.failures} of {report.groups} groups failed ({seconds:.0f} s)")
    else:
        report.add(f"compare_masks: PASS, {report.groups} of {report.groups} groups equal or allowed ({seconds:.0f} s)")
    report.write(arguments.report)
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
