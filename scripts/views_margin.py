import argparse
import math
import re
import sys

# The model writer takes a register's setup time at the slew that the
# register's other paths give its D pin. Where an input's own path arrives
# with a slower slew, the input's setup arc comes out short of the level's
# own timing. Each such arc is raised by what the level's own timing reads
# worse, so that the model is never optimistic on an input's setup beyond
# the tables' rounding (0.01 ps).


def slacks(path):
    table = {}
    with open(path) as stream:
        for line in stream:
            direction, port, late, early = line.split()
            table[(direction, port)] = [math.inf if abs(float(v)) > 1e20 else float(v) for v in (late, early)]
    return table


def shift_values(block, amount):
    def shift(match):
        numbers = [float(value) + amount for value in match.group(1).split(",")]
        return '"' + ",".join(f"{value:g}" for value in numbers) + '"'

    def shift_table(match):
        return re.sub(r'"([-0-9.eE,]+)"', shift, match.group(0))
    return re.sub(r"values\(.*?\);", shift_table, block, flags=re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--own", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("raw")
    parser.add_argument("out")
    args = parser.parse_args()

    own, model = slacks(args.own), slacks(args.model)
    raises = {}
    for key, values in own.items():
        if key[0] != "input" or key not in model:
            continue
        short = model[key][0] - values[0]
        if math.isfinite(short) and short > 0.01:
            raises[key[1]] = short

    text = open(args.raw).read()
    lines = []
    for port, amount in sorted(raises.items()):
        start = text.find(f'pin("{port}") {{')
        if start < 0:
            print(f"VIEWS FAULT: {args.level} {args.corner} {port}: no such pin in the model")
            return 1
        following = re.compile(r'\n\s*(pin|bus)\("').search(text, start + 1)
        end = following.start() if following else len(text)
        pin = text[start:end]
        changed = 0

        def raise_setup(match):
            nonlocal changed
            if not re.search(r"timing_type : setup_(rising|falling);", match.group(0)):
                return match.group(0)
            changed += 1
            return shift_values(match.group(0), amount)

        pin = re.sub(r"timing\(\) \{.*?\n      \}", raise_setup, pin, flags=re.S)
        if not changed:
            print(f"VIEWS FAULT: {args.level} {args.corner} {port}: no setup arc to raise")
            return 1
        text = text[:start] + pin + text[end:]
        lines.append(f"{args.corner} {port} setup raised by {amount:.2f} ps")

    with open(args.out, "w") as stream:
        stream.write(text)
    with open(args.log, "w") as stream:
        stream.write("".join(line + "\n" for line in lines))
    print(f"VIEWS margin: {args.level} {args.corner}, {len(lines)} input setup arcs raised"
          + (f", most {max(raises.values()):.2f} ps at {max(raises, key=raises.get)}" if raises else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
