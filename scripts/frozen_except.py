#!/usr/bin/env python3
"""Write or compare the [frozen] except list of the B stepping's sign-off configuration.

The B stepping's ECO reroutes only its touched nets: the nets of the spare cells that it connects, the nets
that lose a pin to them, and the held neighbours that its route check names (flow/stages/eco_route.tcl). The
respin writes that list to eco_b_route/touched_nets.txt, and scripts/changed_nets.tcl keeps those whose
wiring differs from the A stepping's. The configuration freezes layers M1 to M7 and their vias, and excepts
exactly these nets, between the two marker lines below.

    frozen_except.py CHANGED CONFIG           rewrite the list between the markers in CONFIG
    frozen_except.py CHANGED CONFIG --check   fail unless CONFIG already holds exactly that list

Exit status 1 on any difference or unreadable input.
"""
import re
import sys

BEGIN = "# except: written by scripts/frozen_except.py from the respin's changed nets; do not edit"
END = "# end of the generated except list"
NAME = re.compile(r"^[A-Za-z0-9_.\[\]$/]+$")


def fail(message):
    print(f"frozen_except: FAIL {message}")
    sys.exit(1)


def read_touched(path):
    try:
        with open(path) as handle:
            lines = [line.strip() for line in handle]
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    # The database escapes brackets in a name that is not a bus bit (look_entry\[1\]); the list holds the name
    # without the escapes, the spelling in which the tools' names agree and which sign-off matches
    names = [line.replace("\\", "") for line in lines if line]
    if not names:
        fail(f"{path} names no net")
    for name in names:
        if not NAME.match(name) or '"' in name:
            fail(f"{path}: unexpected net name {name!r}")
    if len(set(names)) != len(names):
        fail(f"{path} names a net twice")
    return sorted(names)


def render(names):
    rows = []
    row = "except = ["
    for index, name in enumerate(names):
        item = f'"{name}"' + (", " if index < len(names) - 1 else "")
        if len(row) + len(item) > 110:
            rows.append(row.rstrip())
            row = "  "
        row += item
    rows.append(row + "]")
    return [BEGIN] + rows + [END]


def split_config(path):
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if lines.count(BEGIN) != 1 or lines.count(END) != 1:
        fail(f"{path} needs one begin and one end marker of the generated list")
    first, last = lines.index(BEGIN), lines.index(END)
    if last < first:
        fail(f"{path}: the end marker comes before the begin marker")
    return lines[:first], lines[first:last + 1], lines[last + 1:]


def main(argv):
    if len(argv) not in (3, 4) or (len(argv) == 4 and argv[3] != "--check"):
        print(__doc__)
        return 1
    touched, config = argv[1], argv[2]
    names = read_touched(touched)
    head, block, tail = split_config(config)
    wanted = render(names)
    if len(argv) == 4:
        listed = re.findall(r'"([^"]*)"', "\n".join(block))
        missing = sorted(set(names) - set(listed))
        extra = sorted(set(listed) - set(names))
        if missing or extra or block != wanted:
            fail(f"{config} excepts {len(listed)} nets, the respin changed {len(names)}; "
                 f"not excepted: {' '.join(missing) or 'none'}; excepted but not changed: {' '.join(extra) or 'none'}")
        print(f"frozen_except: pass, {config} excepts the {len(names)} nets of {touched}")
        return 0
    with open(config, "w") as handle:
        handle.write("\n".join(head + wanted + tail))
    print(f"frozen_except: wrote {len(names)} nets into {config}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
