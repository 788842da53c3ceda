#!/usr/bin/env python3
"""GDS comparison by layer"""

import argparse
import inspect
import os
import resource
import sys
import time
import traceback
import xml.etree.ElementTree as ElementTree
from pathlib import Path

try:
    import klayout.db as db
except ImportError:
    sys.stderr.write("compare_gds_layers: ERROR: the klayout Python module is missing, run the script with $PYTHON_EXE\n")
    print("GDS COMPARE ERROR")
    sys.exit(2)

KIT_TECH = "ihp-sg13g2/libs.tech/klayout/tech"
DEFAULT_ALLOWED = "Metal1,Metal2,Metal3,Metal4,Metal5,Via1,Via2,Via3,Via4"
ROUTING_TYPES = {"NET", "SPNET", "VIA"}
SITE_WIDTH_UM = 0.48
PROGRESS_CELLS = 50
EXAMPLES = 3
PASS, DIFFERENT, ERROR = 0, 1, 2


class CompareError(Exception):
    pass


def say(message):
    print(f"compare_gds_layers: {message}", flush=True)


def peak_memory_gb():
    return resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024 ** 2


def kit_file(given, name):
    if given:
        return Path(given)
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        raise CompareError(f"PDK_ROOT is not set, so the kit's {name} cannot be found (give its path)")
    return Path(pdk_root) / KIT_TECH / name


# Kit layer map
class LayerMap:
    def __init__(self, path):
        self.path = path
        self.pairs = {}
        self.routing = {}
        self.routing_names = []
        try:
            lines = path.read_text(encoding="ascii").splitlines()
        except (OSError, UnicodeDecodeError) as error:
            raise CompareError(f"cannot read the layer map {path}: {error}") from None

        for number, line in enumerate(lines, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            words = text.split()
            if len(words) != 4 or not words[2].isdigit() or not words[3].isdigit():
                raise CompareError(f"{path}:{number}: cannot parse the layer line '{text}'")
            name, types, layer, datatype = words[0], set(words[1].split(",")), int(words[2]), int(words[3])

            # Text lines name their layer in the type column (Metal1/PIN)
            if name == "NAME":
                name = words[1].split("/")[0]
                types = {"NAME"}

            self.pairs.setdefault((layer, datatype), name)
            if types & ROUTING_TYPES and name not in self.routing_names:
                self.routing_names.append(name)

        if not self.pairs:
            raise CompareError(f"the layer map {path} lists no layers")
        if not self.routing_names:
            raise CompareError(f"the layer map {path} lists no metal or via layer")

        for (layer, datatype), name in self.pairs.items():
            if name not in self.routing_names:
                continue
            if self.routing.setdefault(layer, name) != name:
                raise CompareError(f"the layer map {path} gives GDS layer {layer} two names, {self.routing[layer]} and {name}")

    def group(self, key, layer_names):
        if key[0] in self.routing:
            return self.routing[key[0]]
        if key in self.pairs:
            return self.pairs[key]
        if key in layer_names:
            return layer_names[key].split(".")[0]
        return f"layer {key[0]}"

    def is_routing(self, key):
        return key[0] in self.routing


def read_layer_names(path):
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        raise CompareError(f"cannot read the layer properties {path}: {error}") from None
    names = {}
    for properties in tree.iter("properties"):
        source = (properties.findtext("source") or "").split("@")[0].strip()
        name = (properties.findtext("name") or "").strip()
        layer, _, datatype = source.partition("/")
        if name and layer.isdigit() and datatype.isdigit():
            names.setdefault((int(layer), int(datatype)), name)
    if not names:
        raise CompareError(f"the layer properties {path} name no layer")
    return names


# Layout reading
def read_layout(path, role, top_name):
    if not path.is_file():
        raise CompareError(f"the {role} GDS {path} is not found")
    say(f"reading the {role} GDS {path}")
    started = time.time()
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CompareError(f"cannot read {path}: {error}") from None

    top_cells = [cell.name for cell in layout.top_cells()]
    if top_name is None:
        if len(top_cells) != 1:
            raise CompareError(f"{path} has {len(top_cells)} top cells ({', '.join(top_cells[:5])}), give the one to compare")
        top_name = top_cells[0]
    if not layout.has_cell(top_name):
        raise CompareError(f"the top cell {top_name} is not found in {path}")
    top = layout.cell(top_name)

    others = [name for name in top_cells if name != top_name]
    say(f"  {layout.cells()} cells, {len(layout.layer_indexes())} layers, top cell {top_name} with "
        f"{top.child_instances()} instances, database unit {layout.dbu:g} um ({time.time() - started:.1f} s)")
    if others:
        say(f"  note: {len(others)} other top cells are not compared ({', '.join(others[:5])})")
    return layout, top


def carried_layers(layout):
    keys = {index: (info.layer, info.datatype) for index, info in zip(layout.layer_indexes(), layout.layer_infos())}
    carried = {}
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        found = {key for index, key in keys.items() if not cell.shapes(index).is_empty()}
        for child in cell.each_child_cell():
            found |= carried[child]
        carried[cell_index] = frozenset(found)
    return carried


def placement(trans, dbu):
    text = f"r{trans.angle:g}" + (" mirrored" if trans.is_mirror() else "")
    if trans.mag != 1:
        text += f" x{trans.mag:g}"
    return f"{text} at ({trans.disp.x * dbu:.3f}, {trans.disp.y * dbu:.3f})"


class Tally:
    def __init__(self):
        self.shapes = [0, 0]
        self.instances = [0, 0]
        self.area = [0, 0]
        self.examples = []

    def differs(self):
        return any(self.shapes) or any(self.instances)


# Hierarchical comparison
class Comparison:
    SIDES = ("removed", "added")

    def __init__(self, base, base_top, eco, eco_top, watch_cell=None):
        self.layouts = (base, eco)
        self.tops = (base_top, eco_top)
        self.dbu = base.dbu
        self.watch_cell = watch_cell
        self.watched = []
        self.carried = (carried_layers(base), carried_layers(eco))
        self.present = (self.carried[0][base_top.cell_index()], self.carried[1][eco_top.cell_index()])
        self.tallies = {}
        self.cell_name = None
        self.layer = None
        self.cells_done = 0
        self.cells_expected = 0
        self.started = 0.0
        self.cells_only = ([], [])
        self.empty_instances = 0
        self.failure = None

    def tally(self, key):
        if key not in self.tallies:
            self.tallies[key] = Tally()
        return self.tallies[key]

    def guard(self, handler):
        def call(*arguments):
            if self.failure is None:
                try:
                    handler(*arguments)
                except Exception as error:
                    self.failure = f"{type(error).__name__}: {error}"

        # Give the wrapper the handler's own argument count, because KLayout passes an event only
        # as many arguments as the receiving function declares
        count = handler.__code__.co_argcount - (1 if inspect.ismethod(handler) else 0)
        wrappers = {
            0: lambda: call(),
            1: lambda first: call(first),
            2: lambda first, second: call(first, second),
            3: lambda first, second, third: call(first, second, third),
        }
        return wrappers[count]

    def begin_cell(self, base_cell, eco_cell):
        self.cell_name = base_cell.name

    def end_cell(self):
        self.cells_done += 1
        if self.cells_done % PROGRESS_CELLS == 0 or self.cells_done == self.cells_expected:
            say(f"  {self.cells_done} of {self.cells_expected} cells compared ({time.time() - self.started:.1f} s)")

    def begin_layer(self, info, base_index, eco_index):
        self.layer = (info.layer, info.datatype)
        self.tally(self.layer)

    def instance_handler(self, side):
        layout = self.layouts[side]
        carried = self.carried[side]

        def handler(instance, properties):
            child = layout.cell(instance.cell_index).name
            count = instance.size()
            where = placement(instance.cplx_trans, self.dbu)
            if count > 1:
                where += f" (array of {count})"
            if child == self.watch_cell:
                self.watched.append((side, self.cell_name, where))
            keys = carried[instance.cell_index]
            if not keys:
                self.empty_instances += count
            for key in keys:
                tally = self.tally(key)
                tally.instances[side] += count
                if len(tally.examples) < EXAMPLES:
                    tally.examples.append(f"{self.cell_name}: instance of {child} {where} {self.SIDES[side]}")
        return handler

    def shape_handler(self, side, kind):
        def handler(shape, properties):
            tally = self.tally(self.layer)
            tally.shapes[side] += 1
            if kind in ("polygon", "box"):
                tally.area[side] += shape.area()
            elif kind == "path":
                tally.area[side] += shape.polygon().area()
            if len(tally.examples) < EXAMPLES:
                text = str(shape.to_dtype(self.dbu))
                if len(text) > 90:
                    text = text[:87] + "..."
                tally.examples.append(f"{self.cell_name}: {kind} {text} {self.SIDES[side]}")
        return handler

    def run(self):
        names = []
        for layout, top in zip(self.layouts, self.tops):
            names.append({layout.cell(index).name for index in top.called_cells()} | {top.name})
        self.cells_expected = len(names[0] & names[1])

        diff = db.LayoutDiff()
        diff.on_begin_cell(self.guard(self.begin_cell))
        diff.on_end_cell(self.guard(self.end_cell))
        diff.on_begin_layer(self.guard(self.begin_layer))
        diff.on_cell_in_a_only(self.guard(lambda cell: self.cells_only[0].append(cell.name)))
        diff.on_cell_in_b_only(self.guard(lambda cell: self.cells_only[1].append(cell.name)))
        diff.on_instance_in_a_only(self.guard(self.instance_handler(0)))
        diff.on_instance_in_b_only(self.guard(self.instance_handler(1)))
        for kind in ("polygon", "box", "path", "text", "edge", "edge_pair"):
            getattr(diff, f"on_{kind}_in_a_only")(self.guard(self.shape_handler(0, kind)))
            getattr(diff, f"on_{kind}_in_b_only")(self.guard(self.shape_handler(1, kind)))

        # Compare boxes and paths as polygons so that only the geometry counts
        flags = (db.LayoutDiff.Verbose | db.LayoutDiff.NoProperties | db.LayoutDiff.NoLayerNames
                 | db.LayoutDiff.DontSummarizeMissingLayers | db.LayoutDiff.BoxesAsPolygons
                 | db.LayoutDiff.PathsAsPolygons)
        say(f"comparing the hierarchy below {self.tops[0].name}, {self.cells_expected} cells in both files")
        self.started = time.time()
        identical = diff.compare(self.tops[0], self.tops[1], flags)

        # LayoutDiff also returns false when it stops on an error, so check that every cell was
        # compared and that the result agrees with the differences reported
        if self.failure:
            raise CompareError(f"the comparison stopped in cell {self.cell_name}: {self.failure}")
        if self.cells_done != self.cells_expected:
            raise CompareError(f"the comparison stopped after {self.cells_done} of {self.cells_expected} cells")
        layers = [{(info.layer, info.datatype) for info in layout.layer_infos()} for layout in self.layouts]
        found = (any(tally.differs() for tally in self.tallies.values()) or any(self.cells_only)
                 or self.empty_instances or layers[0] != layers[1])
        if identical == bool(found):
            raise CompareError("the comparison result does not match the differences it reported")

        for side, role in ((0, "base"), (1, "ECO")):
            if self.cells_only[side]:
                cells = sorted(self.cells_only[side])
                say(f"  note: {len(cells)} cells only in the {role} file ({', '.join(cells[:5])})")
        if self.empty_instances:
            say(f"  note: {self.empty_instances} instances of cells without shapes differ")


# Report
def format_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  " + "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    lines.append("  " + "  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return "\n".join(lines)


def report(comparison, layer_map, layer_names, allowed):
    keys = set(layer_map.pairs) | set(comparison.tallies) | comparison.present[0] | comparison.present[1]
    area_scale = comparison.dbu ** 2
    header = ["Layer", "Name", "Group", "In", "Verdict", "Shapes -/+", "Instances -/+", "Area -/+ (um2)"]
    base_rows, routing_rows = [], []
    different, changed, failing = [], {}, []

    def routing_order(key):
        return (layer_map.routing_names.index(layer_map.routing[key[0]]), key)

    for key in sorted(keys, key=lambda key: routing_order(key) if layer_map.is_routing(key) else (0, key)):
        tally = comparison.tallies.get(key, Tally())
        group = layer_map.group(key, layer_names)
        name = layer_names.get(key, "-")
        inside = [role for role, present in zip(("base", "ECO"), comparison.present) if key in present]
        presence = "both" if len(inside) == 2 else (inside[0] if inside else "neither")
        label = f"{group} {key[0]}/{key[1]}"

        if not tally.differs():
            verdict = "equal"
        elif not layer_map.is_routing(key):
            verdict = "DIFFERENT"
            different.append(label)
            failing.append(key)
        elif group in allowed:
            verdict = "changed"
            changed.setdefault(group, []).append(key)
        else:
            verdict = "CHANGED"
            changed.setdefault(group, []).append(key)
            failing.append(key)

        row = [f"{key[0]}/{key[1]}", name, group, presence, verdict]
        if tally.differs():
            area = f"{tally.area[0] * area_scale:.3f}/{tally.area[1] * area_scale:.3f}" if any(tally.area) else "-"
            row += [f"{tally.shapes[0]}/{tally.shapes[1]}", f"{tally.instances[0]}/{tally.instances[1]}", area]
        else:
            row += ["", "", ""]
        (routing_rows if layer_map.is_routing(key) else base_rows).append(row)

    print("\nCounts and areas are given as removed/added, that is in the base only/in the ECO only.")
    print("\nBase layers (every layer other than metal and via)", flush=True)
    print(format_table(header, base_rows))
    print("\nMetal and via layers", flush=True)
    print(format_table(header, routing_rows))
    print()

    # Examples of each difference, with layers of the same examples together
    examples = {}
    for key in sorted(comparison.tallies):
        tally = comparison.tallies[key]
        if tally.differs():
            label = f"{layer_map.group(key, layer_names)} {key[0]}/{key[1]}"
            examples.setdefault(tuple(tally.examples), []).append(label)
    for lines, labels in examples.items():
        say(f"first differences on {', '.join(labels)}:")
        for line in lines:
            print(f"    {line}")

    # Verdict by group
    if different:
        say(f"{len(different)} base layer/datatype pairs differ: {', '.join(different)}")
    else:
        base_count = sum(1 for key in keys if not layer_map.is_routing(key))
        say(f"all {base_count} base layer/datatype pairs are equal")
    for group in layer_map.routing_names + sorted(set(changed) - set(layer_map.routing_names)):
        if group in changed:
            pairs = ", ".join(f"{key[0]}/{key[1]}" for key in changed[group])
            state = "allowed" if group in allowed else "NOT ALLOWED"
            say(f"  {group:<10} changed ({pairs}), {state}")
        else:
            say(f"  {group:<10} equal")
    if failing:
        labels = [f"{layer_map.group(key, layer_names)} {key[0]}/{key[1]}" for key in failing]
        say(f"failing layers: {', '.join(labels)}")
    return DIFFERENT if failing else PASS, different


def compare(arguments, layer_map, layer_names, allowed, eco_path, watch_cell=None):
    base, base_top = read_layout(Path(arguments.base), "base", arguments.top)
    eco, eco_top = read_layout(eco_path, "ECO", base_top.name)
    if abs(base.dbu - eco.dbu) > 1e-12:
        raise CompareError(f"the database units differ ({base.dbu:g} um in the base, {eco.dbu:g} um in the ECO)")
    comparison = Comparison(base, base_top, eco, eco_top, watch_cell)
    comparison.run()
    status, different = report(comparison, layer_map, layer_names, allowed)
    return status, different, comparison


# Self-test with one standard cell moved
def self_test(arguments, layer_map, layer_names, allowed):
    folder = Path(arguments.self_test)
    folder.mkdir(parents=True, exist_ok=True)
    layout, top = read_layout(Path(arguments.eco), "ECO", arguments.top)
    carried = carried_layers(layout)

    # Pick the first sg13g2 cell by name that carries base layers, then its lowest-left instance
    children = sorted((layout.cell(index).name, index) for index in top.each_child_cell())
    choice = None
    for name, index in children:
        base_keys = {key for key in carried[index] if not layer_map.is_routing(key)}
        if name.startswith("sg13g2_") and base_keys:
            choice = (name, index, base_keys)
            break
    if choice is None:
        raise CompareError(f"no sg13g2 cell with base layers is placed in {top.name}")
    name, index, base_keys = choice
    instances = [parent.child_inst() for parent in layout.cell(index).each_parent_inst()
                 if parent.parent_cell_index() == top.cell_index()]
    instance = min(instances, key=lambda item: (item.cplx_trans.disp.x, item.cplx_trans.disp.y))

    shift = round(SITE_WIDTH_UM / layout.dbu)
    old_place = placement(instance.cplx_trans, layout.dbu)
    instance.transform(db.Trans(db.Vector(shift, 0)))
    new_place = placement(instance.cplx_trans, layout.dbu)
    moved_path = folder / f"{Path(arguments.eco).stem}_moved.gds"
    say(f"self-test: moving {name} {old_place} by {SITE_WIDTH_UM} um in x, writing {moved_path}")
    layout.write(str(moved_path))
    del instance, instances, top, layout

    status, different, comparison = compare(arguments, layer_map, layer_names, allowed, moved_path, name)
    say(f"the comparison of the base against the moved copy ends with "
        f"GDS COMPARE {'PASS' if status == PASS else 'FAIL'} (exit {status})")

    # Require a failure with every base layer of the cell and the move itself
    expected = sorted(f"{layer_map.group(key, layer_names)} {key[0]}/{key[1]}" for key in base_keys)
    missed = [label for label in expected if label not in different]
    top_name = comparison.tops[0].name
    removed = (0, top_name, old_place) in comparison.watched
    added = (1, top_name, new_place) in comparison.watched
    problems = []
    if status != DIFFERENT:
        problems.append("the comparison did not fail")
    if missed:
        problems.append(f"base layers of {name} not reported: {', '.join(missed)}")
    if not (removed and added):
        problems.append(f"the move of {name} from {old_place} to {new_place} was not reported")

    say(f"self-test: {name} carries {len(expected)} base layer/datatype pairs: {', '.join(expected)}")
    say(f"self-test: caught {len(expected) - len(missed)} of them, instance removed {old_place} "
        f"{'found' if removed else 'MISSING'}, added {new_place} {'found' if added else 'MISSING'}")
    for problem in problems:
        say(f"self-test: ERROR: {problem}")
    return PASS if not problems else DIFFERENT


def main():
    parser = argparse.ArgumentParser(
        description="Compare two GDS files of one top cell layer by layer. Every layer below Metal1 must be "
                    "equal and only the allowed metal and via layers may change.")
    parser.add_argument("base", help="base GDS, release 1.1")
    parser.add_argument("eco", help="ECO GDS")
    parser.add_argument("--map", help=f"kit layer map (default $PDK_ROOT/{KIT_TECH}/sg13g2.map)")
    parser.add_argument("--layer-names", help=f"kit layer properties, for names only (default $PDK_ROOT/{KIT_TECH}/sg13g2.lyp)")
    parser.add_argument("--top", help="top cell (default the only top cell of the base)")
    parser.add_argument("--allow-changed", default=DEFAULT_ALLOWED, metavar="LAYERS",
                        help=f"comma-separated map names of the metal and via layers that may differ (default {DEFAULT_ALLOWED})")
    parser.add_argument("--self-test", metavar="DIR",
                        help="write a copy of the ECO GDS with one standard cell moved by a site into DIR and "
                             "require the comparison against it to fail")
    arguments = parser.parse_args()

    started = time.time()
    verdict = "GDS COMPARE SELF-TEST" if arguments.self_test else "GDS COMPARE"
    try:
        layer_map = LayerMap(kit_file(arguments.map, "sg13g2.map"))
        layer_names = read_layer_names(kit_file(arguments.layer_names, "sg13g2.lyp"))
        say(f"layer map {layer_map.path}: {len(layer_map.pairs)} layer/datatype pairs, "
            f"metal and via layers {', '.join(layer_map.routing_names)}")
        allowed = [name.strip() for name in arguments.allow_changed.split(",") if name.strip()]
        for name in allowed:
            if name not in layer_map.routing_names:
                raise CompareError(f"--allow-changed names {name}, which is not a metal or via layer of the map")
        say(f"allowed to change: {', '.join(allowed) or 'none'}")

        if arguments.self_test:
            status = self_test(arguments, layer_map, layer_names, allowed)
        else:
            status = compare(arguments, layer_map, layer_names, allowed, Path(arguments.eco))[0]
        result = "PASS" if status == PASS else "FAIL"
    except CompareError as error:
        say(f"ERROR: {error}")
        status, result = ERROR, "ERROR"
    except Exception:
        traceback.print_exc()
        say("ERROR: the comparison crashed")
        status, result = ERROR, "ERROR"

    say(f"time {time.time() - started:.1f} s, peak memory {peak_memory_gb():.2f} GB")
    print(f"{verdict} {result}", flush=True)
    sys.exit(status)


if __name__ == "__main__":
    main()
