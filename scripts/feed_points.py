#!/usr/bin/env python3
"""Feed point generator for the supply pins"""

import argparse
import re
import sys

RAILS = ("VDD", "VSS")


def read_def_straps(path, layer):
    """Return {net: [(xmin, ymin, xmax, ymax), ...]} in um for the vertical straps on layer."""
    straps = {net: [] for net in RAILS}
    units = 1000.0
    net = None
    in_special = False
    segment = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)")
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "SPECIALNETS":
                in_special = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "SPECIALNETS":
                in_special = False
            elif in_special and words[0] == "-":
                net = words[1] if words[1] in RAILS else None
            elif in_special and net:
                match = segment.search(line)
                if not match or match.group(1) != layer:
                    continue
                half = int(match.group(2)) / 2.0
                x0, y0 = int(match.group(3)), int(match.group(4))
                x1 = x0 if match.group(5) == "*" else int(match.group(5))
                y1 = y0 if match.group(6) == "*" else int(match.group(6))
                if x0 != x1:
                    continue
                straps[net].append(((x0 - half) / units, min(y0, y1) / units,
                                    (x0 + half) / units, max(y0, y1) / units))
    return straps


def pattern_straps(core, notch, width, pitch, offsets):
    """Return the straps that a regular pattern gives on an L-shaped core.

    A strap that reaches into the notch is taken to stop at the notch, which keeps every point on metal
    whichever way the grid generator trims it."""
    xmin, ymin, xmax, ymax = core
    notch_x = xmax - notch
    notch_y = ymax - notch
    straps = {net: [] for net in RAILS}
    for net in RAILS:
        centre = xmin + offsets[net]
        while centre + width / 2 <= xmax:
            left, right = centre - width / 2, centre + width / 2
            top = ymax if right <= notch_x else notch_y
            straps[net].append((left, ymin, right, top))
            centre += pitch
    return straps


def feed_points(straps, m8_pitch, m8_width, m8_offsets):
    """Return {net: [(x, y), ...]}: the crossings of each net's straps with its own M8 straps.

    Sign-off feeds a square of the strap's width around each point. Squares are set side by side across
    the M8 strap, as many as fit, because a single one can fall between the solver's nodes on the strap
    and then feeds nothing."""
    points = {net: [] for net in RAILS}
    for net in RAILS:
        for left, bottom, right, top in sorted(straps[net]):
            width = right - left
            x = round((left + right) / 2, 3)
            count = max(1, int(m8_width / width + 1e-9))
            shifts = [(index - (count - 1) / 2) * width for index in range(count)]
            y = m8_offsets[net]
            while y - m8_pitch >= bottom:
                y -= m8_pitch
            while y < top:
                for shift in shifts:
                    if bottom <= y + shift - width / 2 and y + shift + width / 2 <= top:
                        points[net].append((x, round(y + shift, 3)))
                y += m8_pitch
    return points


def toml_lines(points, layer):
    lines = []
    for net in RAILS:
        lines.append("sources.%s = [" % net)
        by_strap = {}
        for x, y in points[net]:
            by_strap.setdefault(x, []).append(y)
        for x in sorted(by_strap):
            entries = ", ".join('["%s", %s, %s]' % (layer, format_um(x), format_um(y)) for y in by_strap[x])
            lines.append("  %s," % entries)
        lines.append("]")
    return lines


def format_um(value):
    text = "%.3f" % value
    return text.rstrip("0").rstrip(".") if "." in text else text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", help="DEF of the block; the straps are read from its special nets")
    parser.add_argument("--layer", default="M7", help="layer of the supply pins")
    parser.add_argument("--core", nargs=4, type=float, metavar=("XMIN", "YMIN", "XMAX", "YMAX"),
                        help="core box in um, without the notch")
    parser.add_argument("--notch", type=float, default=0.0, help="side of the square notch cut from the upper right corner, um")
    parser.add_argument("--width", type=float, help="strap width, um")
    parser.add_argument("--pitch", type=float, help="strap pitch of each rail, um")
    parser.add_argument("--vdd-offset", type=float, help="centre of the first VDD strap from the core's west edge, um")
    parser.add_argument("--vss-offset", type=float, help="centre of the first VSS strap from the core's west edge, um")
    parser.add_argument("--m8-pitch", type=float, required=True, help="pitch of the base die's M8 straps of each rail, um")
    parser.add_argument("--m8-width", type=float, required=True, help="width of the base die's M8 straps, um")
    parser.add_argument("--vdd-m8-offset", type=float, required=True, help="y of a VDD M8 strap centre in block coordinates, um")
    parser.add_argument("--vss-m8-offset", type=float, required=True, help="y of a VSS M8 strap centre in block coordinates, um")
    args = parser.parse_args()

    # Collect the straps
    if args.def_file:
        straps = read_def_straps(args.def_file, args.layer)
        source = args.def_file
    else:
        needed = [args.core, args.width, args.pitch, args.vdd_offset, args.vss_offset]
        if any(value is None for value in needed):
            parser.error("give --def, or --core, --width, --pitch, --vdd-offset and --vss-offset")
        offsets = {"VDD": args.vdd_offset, "VSS": args.vss_offset}
        straps = pattern_straps(args.core, args.notch, args.width, args.pitch, offsets)
        source = "pattern"
    for net in RAILS:
        if not straps[net]:
            sys.exit("error: no %s straps on %s from %s" % (net, args.layer, source))
        print("%s: %d straps on %s from %s" % (net, len(straps[net]), args.layer, source), file=sys.stderr)

    # Cross them with the M8 straps
    m8_offsets = {"VDD": args.vdd_m8_offset, "VSS": args.vss_m8_offset}
    points = feed_points(straps, args.m8_pitch, args.m8_width, m8_offsets)
    for net in RAILS:
        if not points[net]:
            sys.exit("error: no %s feed points" % net)
        print("%s: %d feed points at an M8 pitch of %s um" % (net, len(points[net]), format_um(args.m8_pitch)),
              file=sys.stderr)

    print("\n".join(toml_lines(points, args.layer)))


if __name__ == "__main__":
    main()
