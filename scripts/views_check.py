import argparse
import math
import sys

# Each side's file holds every port's worst late and early slack with zero
# port delays against every clock, so the difference of a slack is the
# model's error on that port's worst arc.
CLASSES = [("input", 0, "setup"), ("input", 1, "hold"),
           ("output", 0, "out late"), ("output", 1, "out early")]


def slacks(path):
    table = {}
    with open(path) as stream:
        for line in stream:
            direction, port, late, early = line.split()
            values = [float(value) for value in (late, early)]
            table[(direction, port)] = [math.inf if abs(v) > 1e20 else v for v in values]
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--allowed", type=float, required=True, help="ps")
    parser.add_argument("--table", required=True)
    parser.add_argument("--note", default="", help="first line of the table's file")
    parser.add_argument("corners", nargs="+", help="CORNER:OWN:MODEL")
    args = parser.parse_args()

    faults, rows = [], []
    for entry in args.corners:
        corner, own_path, model_path = entry.split(":")
        own, model = slacks(own_path), slacks(model_path)
        for key in sorted(set(own) ^ set(model)):
            faults.append(f"{corner} {key[1]}: a port of one side only")
        row = [args.level, corner]
        for direction, column, name in CLASSES:
            worst, where = 0.0, "-"
            for key in sorted(set(own) & set(model)):
                if key[0] != direction:
                    continue
                a, b = own[key][column], model[key][column]
                if math.isinf(a) and math.isinf(b):
                    continue
                if math.isinf(a) or math.isinf(b):
                    faults.append(f"{corner} {name} {key[1]}: timed on one side only")
                    continue
                if abs(a - b) > worst:
                    worst, where = abs(a - b), key[1]
            if worst > args.allowed:
                faults.append(f"{corner} {name} {where}: {worst:.2f} ps off (allowed {args.allowed:.2f})")
            row += [f"{worst:.2f}", where]
        rows.append(row)

    heads = ["level", "corner"] + [f"{name} (ps)" if i % 2 == 0 else "port"
                                   for name in [c[2] for c in CLASSES] for i in range(2)]
    widths = [max(len(str(cell)) for cell in column) for column in zip(heads, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(heads, widths)).rstrip(), rule]
    lines += ["  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    text = "\n".join(lines) + "\n"
    print(text, end="")
    for fault in faults:
        print(f"VIEWS FAULT: {args.level} {fault}")
    if faults:
        print(f"VIEWS CHECK FAILED: {args.level}, {len(faults)} faults")
        return 1
    with open(args.table, "w") as stream:
        stream.write(f".. {args.note}\n\n{text}" if args.note else text)
    print(f"VIEWS CHECK PASSED: {args.level}, every arc within {args.allowed:.2f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
