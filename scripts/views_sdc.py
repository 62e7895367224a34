import re
import sys

# Commands that may stand in brackets: object queries, nothing that computes.
QUERIES = {"get_ports", "get_pins", "get_cells", "get_nets", "get_clocks",
           "get_lib_cells", "get_lib_pins", "all_inputs", "all_outputs",
           "all_clocks", "all_registers"}


def unbraced(line):
    out, depth = [], 0
    for char in line:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0:
            out.append(char)
    return "".join(out)


# A line that reads a file, a variable or a computed value keeps the view
# from standing alone. Braced words are names, which may hold a $.
def faults(number, line):
    bare = unbraced(line)
    found = []
    if re.match(r"\s*(source|set|proc|foreach|if|namespace|package)\b", bare):
        found.append("runs Tcl")
    if "$" in bare:
        found.append("reads a variable")
    for command in re.findall(r"\[\s*([\w:]+)", bare):
        if command not in QUERIES:
            found.append(f"calls {command}")
    return [f"VIEWS FAULT: line {number}: {reason}: {line.strip()}" for reason in found]


def main():
    raw, out, header = sys.argv[1:4]
    kept, seen, found = [f"# {header}"], set(), []
    with open(raw) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if line.startswith(("# generated-by:", "# libraries:")):
                continue
            # The driving cell's library is one corner's; the reader's own
            # corner supplies the cell.
            line = re.sub(r"(set_driving_cell .*?)-library \S+ ", r"\1", line)
            # Derates come once for each corner's copy of a library.
            if not line.startswith("#") and line in seen:
                continue
            seen.add(line)
            found += faults(number, line)
            kept.append(line)
    if found:
        print("\n".join(found))
        print(f"VIEWS FAULT: {raw} does not stand alone")
        return 1
    with open(out, "w") as stream:
        stream.write("\n".join(kept) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
