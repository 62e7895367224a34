import argparse
import collections
import os
import sys

import klayout.db as db


class MergeError(Exception):
    pass


def read(paths):
    layout = db.Layout()
    for path in paths:
        layout.read(path)
    return layout


# CELL COMPARISON
# Two cells are the same when every layer holds the same shapes, repeats
# included, and they place the same children in the same places. Children
# are known by name, since cell indexes differ from layout to layout.
def placement(layout, instance):
    array = instance.cell_inst
    key = [layout.cell(array.cell_index).name, str(array.cplx_trans if array.is_complex() else array.trans)]
    if array.is_regular_array():
        key += [str(array.a), str(array.b), array.na, array.nb]
    if instance.prop_id:
        key.append(str(layout.properties(instance.prop_id)))
    return tuple(key)


def contents(layout, cell):
    layers = {}
    for index in layout.layer_indexes():
        shapes = cell.shapes(index)
        if not shapes.is_empty():
            layers[str(layout.get_info(index))] = collections.Counter(str(shape) for shape in shapes.each())
    children = collections.Counter(placement(layout, instance) for instance in cell.each_inst())
    return layers, children


def difference(first, first_cell, second, second_cell):
    first_layers, first_children = contents(first, first_cell)
    second_layers, second_children = contents(second, second_cell)
    for layer in sorted(set(first_layers) | set(second_layers)):
        a, b = first_layers.get(layer, collections.Counter()), second_layers.get(layer, collections.Counter())
        if a != b:
            unshared = sum(((a - b) + (b - a)).values())
            return f"layer {layer} holds {sum(a.values())} shapes against {sum(b.values())}, {unshared} not shared"
    if first_children != second_children:
        return "its instances differ"
    return None


# COPY
def copy_into(target, target_cell, source, source_cell, cell_map):
    layers = db.LayerMapping()
    layers.create_full(target, source)
    target_cell.copy_shapes(source_cell, layers)
    for instance in source_cell.each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = cell_map[instance.cell_index]
        if instance.prop_id:
            target_cell.insert(array, target.properties_id(source.properties(instance.prop_id)))
        else:
            target_cell.insert(array)


def merge(top_path, partition_path, kit_paths, name, out_path):
    merged = read([top_path])
    partition = read([partition_path])
    kit = read(kit_paths)
    for label, layout in (("partition", partition), ("kit", kit)):
        if abs(layout.dbu - merged.dbu) > 1e-12:
            raise MergeError(f"{label} database unit {layout.dbu} um, top {merged.dbu} um")

    partition_top = partition.cell(name)
    placeholder = merged.cell(name)
    if partition_top is None:
        raise MergeError(f"{partition_path} has no cell {name}")
    if placeholder is None:
        raise MergeError(f"{top_path} places no {name}")
    if not placeholder.is_empty():
        raise MergeError(f"{top_path}: {name} is not empty, so the partition was merged already")

    # Every cell of the partition is mapped to the stream's definition of
    # its name after a comparison, or copied when the name is new; children
    # come first so that each copy can place them.
    cell_map, tally = {partition_top.cell_index(): placeholder.cell_index()}, collections.Counter()
    below = set(partition_top.called_cells())
    for index in partition.each_cell_bottom_up():
        if index not in below:
            continue
        cell = partition.cell(index)
        kit_cell = kit.cell(cell.name)
        existing = merged.cell(cell.name)
        if kit_cell is not None:
            fault = difference(partition, cell, kit, kit_cell)
            if fault:
                raise MergeError(f"{cell.name}: the partition's copy is not the kit's cell ({fault})")
        if existing is not None:
            fault = difference(partition, cell, merged, existing)
            if fault:
                raise MergeError(f"{cell.name}: the partition's copy is not the top's cell ({fault})")
            tally["kit" if kit_cell is not None else "top"] += 1
        else:
            existing = merged.create_cell(cell.name)
            copy_into(merged, existing, partition, cell, cell_map)
            tally["kit copy" if kit_cell is not None else "new"] += 1
        cell_map[index] = existing.cell_index()

    copy_into(merged, placeholder, partition, partition_top, cell_map)
    placeholder.ghost_cell = False

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    temporary = out_path + ".new"
    merged.write(temporary, options)
    os.replace(temporary, out_path)
    return sum(1 for cell in merged.each_cell() if not cell.is_ghost_cell()), tally


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the flow's stream of the top, partition left empty")
    parser.add_argument("--partition", required=True, help="the partition's own GDS")
    parser.add_argument("--name", required=True, help="the partition's cell")
    parser.add_argument("--kit", action="append", required=True, help="the kit's GDS, once a file")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        cells, tally = merge(args.top, args.partition, args.kit, args.name, args.out)
    except (MergeError, OSError, RuntimeError) as error:
        print(f"GDS MERGE FAULT: {error}")
        return 1
    print(f"GDS MERGE: {args.out}, {cells} cells; of the partition's cells {tally['kit']} mapped to the kit's, "
          f"{tally['top']} to the top's, {tally['kit copy']} copied as the kit's and {tally['new']} copied new; "
          f"{args.name} from {args.partition}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
