import re
import sys
from collections import defaultdict

# Port budgets by mode as the hand-off SDC holds them, ports with the same
# clock and delays in one row, a bus as NAME[*] where all its bits agree.
DELAY = re.compile(r"set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\]"
                   r"(.*)\[get_ports \{(\S+)\}\]")
CLOCK = re.compile(r"create_clock -name (\S+) -period (\S+)")
CASE = re.compile(r"set_case_analysis (\S+) \[get_ports \{(\S+)\}\]")


def number(text):
    value = float(text)
    return f"{value:,.0f}" if value == int(value) else f"{value:,.1f}"


def read(path):
    clocks, cases, ports = {}, {}, defaultdict(dict)
    with open(path) as stream:
        for line in stream:
            if match := CLOCK.match(line):
                clocks[match[1]] = number(match[2])
            elif match := CASE.match(line):
                cases[match[2]] = match[1]
            elif match := DELAY.match(line):
                kind, value, clock, options, port = match.groups()
                sides = re.findall(r"-(min|max)\b", options) or ["min", "max"]
                ports[port]["clock"] = clock
                for side in sides:
                    ports[port][f"{kind} {side}"] = number(value)
                if "-reference_pin" in line:
                    ports[port]["from"] = "mean"
    return clocks, cases, ports


def groups(ports, cases):
    rows = defaultdict(list)
    for port, delays in ports.items():
        key = (delays.get("clock", "-"), delays.get("from", "edge"),
               *(delays.get(f"{k} {s}", "-") for k in ("input", "output") for s in ("max", "min")),
               f"held {cases[port]}" if port in cases else "")
        rows[key].append(port)
    for key, names in rows.items():
        buses = defaultdict(list)
        for name in names:
            base = re.sub(r"\[\d+\]$", "", name)
            buses[base].append(name)
        shown = []
        for base, bits in sorted(buses.items()):
            whole = sum(1 for port in ports if re.sub(r"\[\d+\]$", "", port) == base)
            shown.append(f"{base}[*]" if len(bits) == whole and bits[0] != base else
                         " ".join(sorted(bits)))
        yield key, " ".join(shown)


def main():
    note, out, *paths = sys.argv[1:]
    heads = ["mode", "clock (ps)", "from", "in max", "in min", "out max", "out min",
             "case", "ports"]
    rows = []
    for path in paths:
        mode = re.search(r"\.(\w+)\.sdc$", path)[1]
        clocks, cases, ports = read(path)
        for key, names in sorted(groups(ports, cases), key=lambda item: (item[0], item[1])):
            clock, *rest = key
            period = f"{clock} {clocks[clock]}" if clock in clocks else clock
            rows.append([mode, period, *rest, names])
    widths = [max(len(row[i]) for row in rows + [heads]) for i in range(len(heads))]
    widths[-1] = len(heads[-1])
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. {note}", "", rule, "  ".join(h.ljust(w) for h, w in zip(heads, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    with open(out, "w") as stream:
        stream.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
