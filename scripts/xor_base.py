#!/usr/bin/env python3
# Base layer XOR of two steppings
# Usage: $PYTHON_EXE scripts/xor_base.py A.gds B.gds [--threads N] [--report FILE]

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Layers from M1 up, and text, which the front end does not hold
METAL_STACK = re.compile(r"^(M[1-9]|V[1-9]|TEXT)$")


def platform_layers(flow_home):
    path = os.path.join(flow_home, "platforms", "asap7", "KLayout", "asap7.lyp")
    layers = {}
    for props in ElementTree.parse(path).getroot().iter("properties"):
        source = props.findtext("source") or ""
        name = props.findtext("name") or ""
        match = re.match(r"(\d+)/(\d+)@", source)
        if match:
            words = name.split()
            label = words[3] if len(words) > 3 else name
            layers[(int(match.group(1)), int(match.group(2)))] = label
    if not layers:
        sys.exit(f"FAIL no layers read from {path}")
    return layers


def read(path):
    if not os.path.isfile(path):
        sys.exit(f"FAIL {path} does not exist")
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"FAIL {path} has {len(tops)} top cells")
    return layout, tops[0]


def xor_count(base, eco, layer, threads):
    processor = db.TilingProcessor()
    processor.tile_size(20.0, 20.0)
    processor.threads = threads
    processor.dbu = base[0].dbu
    processor.frame = base[1].bbox().to_dtype(base[0].dbu) + eco[1].bbox().to_dtype(eco[0].dbu)
    empty = db.Region()
    for name, (layout, top) in (("a", base), ("b", eco)):
        index = layout.find_layer(*layer)
        if index is None:
            processor.input(name, empty)
        else:
            processor.input(name, top.begin_shapes_rec(index))
    differences = db.Region()
    processor.output("x", differences)
    processor.queue("_output(x, a ^ b)")
    processor.execute(f"XOR {layer[0]}/{layer[1]}")
    return differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report")
    args = parser.parse_args()
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

    names = platform_layers(flow_home)
    print(f"xor_base: reading {args.base} and {args.eco}")
    base = read(args.base)
    eco = read(args.eco)
    if base[0].dbu != eco[0].dbu:
        sys.exit(f"FAIL database units differ: {base[0].dbu} and {eco[0].dbu}")

    # Compare every layer the platform names below M1, and any layer it does not name
    present = set()
    for layout, _ in (base, eco):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            present.add((info.layer, info.datatype))
    layers = sorted(layer for layer in present if not METAL_STACK.match(names.get(layer, "")))
    skipped = sorted(present - set(layers))
    print(f"xor_base: {len(layers)} layers below M1, {len(skipped)} metal stack layers left out")

    failed = 0
    lines = []
    for layer in layers:
        start = time.time()
        differences = xor_count(base, eco, layer, args.threads)
        count = differences.count()
        label = f"{layer[0]}/{layer[1]} {names.get(layer, 'unnamed')}"
        line = f"{label}: {count} differences ({time.time() - start:.1f} s)"
        if count:
            box = differences.bbox()
            line += f", first near ({box.left * base[0].dbu:.3f} {box.bottom * base[0].dbu:.3f}) um"
            failed += 1
        print(("FAIL " if count else "") + line, flush=True)
        lines.append(line)

    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    if failed:
        print(f"xor_base: FAILED on {failed} layers")
        sys.exit(1)
    print(f"xor_base: passed, {len(layers)} layers below M1 equal")


if __name__ == "__main__":
    main()
