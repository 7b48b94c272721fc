#!/usr/bin/env python3
"""Compare two abstract LEF views of one block: size, class, pins in order, and each pin's
direction, use and shapes (layer and rectangle) must be equal. Obstructions may differ.

Exit 0 when equal, 1 with one FAIL line for each difference, 2 when a view can't be read.
"""

import re
import sys


def read_lef(path):
    macros = {}
    macro = None
    pin = None
    layer = None
    in_obs = False
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        print(f"ERROR {path}: {error}")
        sys.exit(2)
    for line in lines:
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            macro = {"size": None, "class": None, "pins": {}, "order": []}
            macros[words[1]] = macro
        elif macro is None:
            continue
        elif key == "CLASS" and pin is None and not in_obs:
            macro["class"] = " ".join(w for w in words[1:] if w != ";")
        elif key == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = {"direction": None, "use": None, "shapes": []}
            macro["pins"][words[1]] = pin
            macro["order"].append(words[1])
        elif key == "OBS":
            in_obs = True
        elif key == "END" and len(words) > 1 and pin is not None and words[1] in macro["pins"]:
            pin = None
        elif key == "END" and len(words) == 1 and in_obs:
            in_obs = False
        elif in_obs:
            continue
        elif pin is not None and key == "DIRECTION":
            pin["direction"] = words[1]
        elif pin is not None and key == "USE":
            pin["use"] = words[1]
        elif pin is not None and key == "LAYER":
            layer = words[1]
        elif pin is not None and key == "RECT":
            pin["shapes"].append((layer,) + tuple(round(float(w), 4) for w in words[1:5]))
    if not macros:
        print(f"ERROR {path}: no MACRO")
        sys.exit(2)
    return macros


def main():
    if len(sys.argv) != 3:
        print("usage: compare_lef.py REFERENCE.lef NEW.lef")
        return 2
    ref = read_lef(sys.argv[1])
    new = read_lef(sys.argv[2])
    faults = []
    for name in sorted(set(ref) | set(new)):
        if name not in new or name not in ref:
            faults.append(f"macro {name}: only in one view")
            continue
        a, b = ref[name], new[name]
        if a["size"] != b["size"]:
            faults.append(f"macro {name}: size {a['size']} against {b['size']}")
        if a["class"] != b["class"]:
            faults.append(f"macro {name}: class {a['class']} against {b['class']}")
        if a["order"] != b["order"]:
            missing = [p for p in a["order"] if p not in b["pins"]]
            added = [p for p in b["order"] if p not in a["pins"]]
            faults.append(f"macro {name}: pin order differs (missing {missing[:5]}, added {added[:5]})")
        for pin in a["order"]:
            if pin not in b["pins"]:
                continue
            pa, pb = a["pins"][pin], b["pins"][pin]
            for field in ("direction", "use"):
                if pa[field] != pb[field]:
                    faults.append(f"pin {pin}: {field} {pa[field]} against {pb[field]}")
            if sorted(pa["shapes"]) != sorted(pb["shapes"]):
                faults.append(f"pin {pin}: shapes differ ({len(pa['shapes'])} against {len(pb['shapes'])})")
    for fault in faults:
        print(f"FAIL {fault}")
    pins = sum(len(m["pins"]) for m in ref.values())
    shapes = sum(len(p["shapes"]) for m in ref.values() for p in m["pins"].values())
    if faults:
        print(f"lef: FAIL, {len(faults)} differences")
        return 1
    print(f"lef: PASS, size, class, {pins} pins in order and {shapes} pin shapes equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
