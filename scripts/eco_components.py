import argparse
import sys

STATUSES = ("PLACED", "FIXED", "COVER", "FIRM", "UNPLACED")


class DefError(Exception):
    pass


# COMPONENTS SECTION
def statements(path):
    declared = None
    current = []
    found = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if declared is None:
                if words[:1] == ["COMPONENTS"]:
                    if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                        raise DefError(f"{path}:{number}: unread COMPONENTS line")
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                if current:
                    raise DefError(f"{path}:{number}: statement without its ';'")
                return declared, found
            for word in words:
                current.append(word)
                if word == ";":
                    found.append((number, current[:-1]))
                    current = []
    if declared is None:
        raise DefError(f"{path}: no COMPONENTS section")
    raise DefError(f"{path}: no END COMPONENTS")


# Attributes other than the placement are kept as written and compared too.
def component(path, number, words):
    if len(words) < 3 or words[0] != "-":
        raise DefError(f"{path}:{number}: unread component: {' '.join(words)}")
    name, master = words[1], words[2]
    status = None
    place = None
    orientation = None
    others = []
    index = 3
    while index < len(words):
        if words[index] != "+":
            raise DefError(f"{path}:{number}: unread attribute of {name}: {words[index]}")
        keyword = words[index + 1] if index + 1 < len(words) else ""
        if keyword in STATUSES:
            if status is not None:
                raise DefError(f"{path}:{number}: two placements for {name}")
            status = keyword
            index += 2
            if keyword != "UNPLACED":
                try:
                    if words[index] != "(" or words[index + 3] != ")":
                        raise ValueError
                    place = (int(words[index + 1]), int(words[index + 2]))
                    orientation = words[index + 4]
                except (IndexError, ValueError):
                    raise DefError(f"{path}:{number}: unread place of {name}")
                index += 5
        else:
            end = index + 1
            while end < len(words) and words[end] != "+":
                end += 1
            others.append(" ".join(words[index + 1:end]))
            index = end
    return name, (master, status, place, orientation, tuple(others))


def read_components(path):
    declared, found = statements(path)
    components = {}
    for number, words in found:
        name, record = component(path, number, words)
        if name in components:
            raise DefError(f"{path}:{number}: {name} given twice")
        components[name] = record
    if len(components) != declared:
        raise DefError(f"{path}: COMPONENTS declares {declared}, holds {len(components)}")
    return components


def describe(record):
    master, status, place, orientation, others = record
    text = f"{master} {status or 'unplaced'}"
    if place is not None:
        text += f" ({place[0]} {place[1]}) {orientation}"
    return text + "".join(f" + {other}" for other in others)


def main():
    parser = argparse.ArgumentParser(
        description="Fails unless two DEF files hold the same instances, each with its master, "
                    "placement status, place and orientation.")
    parser.add_argument("base", help="DEF of the database before the change")
    parser.add_argument("result", help="DEF of the changed database")
    parser.add_argument("--show", type=int, default=20, help="differences listed of each kind")
    arguments = parser.parse_args()

    try:
        base = read_components(arguments.base)
        result = read_components(arguments.result)
    except (OSError, DefError) as error:
        print(f"COMPONENTS ERROR {error}")
        return 2

    added = sorted(set(result) - set(base))
    removed = sorted(set(base) - set(result))
    changed = sorted(name for name in set(base) & set(result) if base[name] != result[name])

    print(f"COMPONENTS base {len(base)}, result {len(result)}: "
          f"{len(added)} added, {len(removed)} removed, {len(changed)} changed")
    for name in added[:arguments.show]:
        print(f"  added    {name} {describe(result[name])}")
    for name in removed[:arguments.show]:
        print(f"  removed  {name} {describe(base[name])}")
    for name in changed[:arguments.show]:
        print(f"  changed  {name} {describe(base[name])} -> {describe(result[name])}")

    if added or removed or changed:
        print("COMPONENTS FAIL")
        return 1
    print("COMPONENTS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
