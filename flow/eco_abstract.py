#!/usr/bin/env python3
# ==========================================================================
# eco_abstract.py: outline and pins of two revisions' abstracts
# ==========================================================================
import re
import sys
from pathlib import Path


def read_abstract(path):
    size = None
    pins = {}
    pin = layer = None
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": None, "shapes": set()}
        elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif pin is not None and words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif pin is not None and words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] in ("RECT", "POLYGON"):
            points = tuple(round(float(value), 3) for value in words[1:] if re.fullmatch(r"-?[\d.]+", value))
            pins[pin]["shapes"].add((layer, words[0], points))
    if size is None or not pins:
        print(f"FAIL {path}: no SIZE or no PIN")
        sys.exit(1)
    return size, pins


def main():
    if len(sys.argv) != 3:
        print("usage: eco_abstract.py REVISION_A.lef REVISION_B.lef")
        sys.exit(2)
    size_a, pins_a = read_abstract(sys.argv[1])
    size_b, pins_b = read_abstract(sys.argv[2])
    failures = 0

    if size_a == size_b:
        print(f"PASS outline: {size_a[0]:.3f} x {size_a[1]:.3f} um")
    else:
        print(f"FAIL outline: {size_a[0]:.3f} x {size_a[1]:.3f} um against {size_b[0]:.3f} x {size_b[1]:.3f} um")
        failures += 1

    for name in sorted(set(pins_a) | set(pins_b)):
        if name not in pins_b or name not in pins_a:
            print(f"FAIL pin {name}: only in {'revision A' if name in pins_a else 'revision B'}")
            failures += 1
            continue
        a, b = pins_a[name], pins_b[name]
        if (a["direction"], a["use"]) != (b["direction"], b["use"]):
            print(f"FAIL pin {name}: {a['direction']} {a['use']} against {b['direction']} {b['use']}")
            failures += 1
        elif a["shapes"] != b["shapes"]:
            moved = sorted(a["shapes"] ^ b["shapes"])
            print(f"FAIL pin {name}: {len(moved)} shapes differ, first {moved[0][0]} {moved[0][2]}")
            failures += 1

    print(f"eco_abstract: {len(pins_a)} pins compared, {failures} failed")
    sys.exit(1 if failures else 0)


main()
