import argparse
import sys
import time
from collections import Counter

import klayout.db as db


def layer_numbers(text):
    return {int(word) for word in text.split()}


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path}: {len(tops)} top cells")
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = index
    return layout, tops[0], layers


def texts(layout, top, index):
    found = []
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found.append((text.string, text.x, text.y))
        shapes.next()
    return Counter(found)


def main():
    parser = argparse.ArgumentParser(
        description="XOR of two GDS files on the layers that must not change, layer by layer.")
    parser.add_argument("base")
    parser.add_argument("result")
    parser.add_argument("--fixed", required=True, type=layer_numbers,
                        help="GDS layer numbers, every datatype, that must be equal")
    parser.add_argument("--free", required=True, type=layer_numbers,
                        help="GDS layer numbers that may differ")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report", help="text file of the figures by layer")
    arguments = parser.parse_args()

    if arguments.fixed & arguments.free:
        print(f"XOR ERROR layers both fixed and free: {sorted(arguments.fixed & arguments.free)}")
        return 2
    try:
        base, base_top, base_layers = read(arguments.base)
        result, result_top, result_layers = read(arguments.result)
    except (OSError, RuntimeError, ValueError) as error:
        print(f"XOR ERROR {error}")
        return 2
    if base_top.name != result_top.name or base.dbu != result.dbu:
        print(f"XOR ERROR top cells {base_top.name} and {result_top.name}, units {base.dbu} and {result.dbu}")
        return 2

    # A layer in neither list can't be judged, so it stops the check.
    present = set(base_layers) | set(result_layers)
    unknown = sorted(pair for pair in present if pair[0] not in arguments.fixed | arguments.free)
    if unknown:
        print("XOR ERROR layers in neither list: " + " ".join(f"{a}/{b}" for a, b in unknown))
        return 2

    store = db.DeepShapeStore()
    store.threads = arguments.threads
    lines = []
    failed = []
    # Free layers are compared too, and only reported.
    for pair in sorted(present):
        start = time.time()
        empty = db.Region()
        base_region = (db.Region(base_top.begin_shapes_rec(base_layers[pair]), store)
                       if pair in base_layers else empty)
        result_region = (db.Region(result_top.begin_shapes_rec(result_layers[pair]), store)
                         if pair in result_layers else empty)
        difference = base_region ^ result_region
        count = difference.count()
        area = difference.area() * base.dbu * base.dbu
        labels_base = texts(base, base_top, base_layers[pair]) if pair in base_layers else Counter()
        labels_result = texts(result, result_top, result_layers[pair]) if pair in result_layers else Counter()
        labels = sum(((labels_base - labels_result) + (labels_result - labels_base)).values())
        if count == 0 and labels == 0:
            verdict = "equal"
        elif pair[0] in arguments.free:
            verdict = "changed, free"
        else:
            verdict = "DIFFERS"
        line = (f"{pair[0]}/{pair[1]} {verdict}: {count} polygons, {area:.6f} um2 in the XOR, "
                f"{labels} labels differ ({time.time() - start:.1f} s)")
        if count:
            box = difference.bbox()
            line += (f", within ({box.left * base.dbu:.3f} {box.bottom * base.dbu:.3f}) "
                     f"({box.right * base.dbu:.3f} {box.top * base.dbu:.3f}) um")
        lines.append(line)
        if verdict == "DIFFERS":
            failed.append(f"{pair[0]}/{pair[1]}")

    for number in sorted(arguments.fixed):
        if not any(layer == number for layer, _ in present):
            lines.append(f"{number} empty in both")

    for line in lines:
        print(f"XOR {line}")
    if arguments.report:
        with open(arguments.report, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    if failed:
        print(f"XOR FAIL on {' '.join(failed)}")
        return 1
    print("XOR PASS: every fixed layer equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
