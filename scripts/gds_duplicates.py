import argparse
import collections
import struct
import sys

import klayout.db as db

ENDLIB, BGNSTR, STRNAME = 0x04, 0x05, 0x06
LISTED = 10


class StreamError(Exception):
    pass


# STREAM RECORDS
# klayout keeps one cell a name, so a name that the stream defines twice is
# only seen in the records themselves.
def structure_names(path):
    with open(path, "rb") as stream:
        data = stream.read()
    names = collections.Counter()
    position, expect_name = 0, False
    while True:
        if position + 4 > len(data):
            raise StreamError(f"{path}: ends without ENDLIB at byte {position}")
        length, kind = struct.unpack_from(">HB", data, position)
        if length < 4 or length % 2 or position + length > len(data):
            raise StreamError(f"{path}: bad record of {length} bytes at byte {position}")
        if expect_name:
            if kind != STRNAME:
                raise StreamError(f"{path}: structure without a name at byte {position}")
            names[data[position + 4:position + length].rstrip(b"\0").decode("ascii")] += 1
        expect_name = kind == BGNSTR
        position += length
        if kind == ENDLIB:
            return names


# REPEATED SHAPES
def shape_counts(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        shapes = cell.shapes(index)
        if shapes.is_empty():
            continue
        counts[str(layout.get_info(index))] = collections.Counter(str(shape) for shape in shapes.each())
    return counts


# A kit cell that already draws a shape twice is left as the kit has it; only
# repeats beyond the kit's own definition count against the stream.
def repeats(layout, kit):
    found, kit_own = {}, 0
    for cell in layout.each_cell():
        kit_cell = kit.cell(cell.name) if kit is not None else None
        kit_counts = shape_counts(kit, kit_cell) if kit_cell is not None else {}
        beyond = 0
        for layer, counts in shape_counts(layout, cell).items():
            reference = kit_counts.get(layer, {})
            for shape, count in counts.items():
                allowed = max(1, reference.get(shape, 0))
                beyond += max(0, count - allowed)
                kit_own += min(count, allowed) - 1
        if beyond:
            found[cell.name] = beyond
    return found, kit_own


def show(faults):
    for fault in faults[:LISTED]:
        print(f"GDS FAULT: {fault}")
    if len(faults) > LISTED:
        print(f"GDS FAULT: {len(faults) - LISTED} more like these")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", action="append", default=[], help="the kit's GDS, once a file")
    parser.add_argument("--report", help="file for the summary line")
    parser.add_argument("stream")
    args = parser.parse_args()

    try:
        names = structure_names(args.stream)
    except (OSError, StreamError, UnicodeDecodeError) as error:
        print(f"GDS FAULT: {error}")
        return 1
    twice = {name: count for name, count in names.items() if count > 1}

    show([f"{name} defined {twice[name]} times" for name in sorted(twice)])

    kit = None
    if args.kit:
        kit = db.Layout()
        for path in args.kit:
            kit.read(path)
    layout = db.Layout()
    # klayout refuses a stream that defines a name twice, so its shapes
    # cannot be counted then.
    try:
        layout.read(args.stream)
    except RuntimeError as error:
        print(f"GDS FAULT: {error}")
        print(f"GDS DUPLICATES FAILED: {args.stream}: {len(names)} cells, "
              f"{len(twice)} defined more than once, shapes not counted")
        return 1
    repeated, kit_own = repeats(layout, kit)

    show([f"{name} repeats {repeated[name]} shapes" for name in sorted(repeated, key=lambda name: -repeated[name])])

    summary = (f"{args.stream}: {len(names)} cells, {len(twice)} defined more than once, "
               f"{sum(repeated.values())} repeated shapes in {len(repeated)} cells "
               f"({kit_own} repeats of the kit's own cells left out)")
    if twice or repeated:
        print(f"GDS DUPLICATES FAILED: {summary}")
        return 1
    print(f"GDS DUPLICATES PASSED: {summary}")
    if args.report:
        with open(args.report, "w") as stream:
            stream.write(summary + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
