#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
KIT_LEFS = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeram_256x64.lef",
]

UTILIZATION = (53.0, 55.0)
CHANNEL_UM = 12.0
HOLD_SHARE_PCT = 10.0
IR_SUM_PCT = 3.0

# the resizer names each buffer of hold repair holdN
HOLD_NAME = re.compile(r"hold\d+$")


class ReadError(Exception):
    pass


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        if not os.path.isfile(path):
            raise ReadError(f"{path} does not exist")
        current = None
        pin = None
        properties = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                # property definitions name MACRO as a kind of object
                if words[0] == "PROPERTYDEFINITIONS":
                    properties = True
                elif properties:
                    properties = words != ["END", "PROPERTYDEFINITIONS"]
                elif words[0] == "SITE" and current is None and len(words) == 2:
                    current = ("site", words[1])
                elif words[0] == "MACRO":
                    current = ("macro", words[1])
                    masters[words[1]] = {"size": None, "class": "", "signals": 0, "pins": {}}
                elif current is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    size = (float(words[1]), float(words[3]))
                    if current[0] == "site":
                        sites[current[1]] = size
                    else:
                        masters[current[1]]["size"] = size
                elif current[0] == "macro" and words[0] == "CLASS" and pin is None:
                    masters[current[1]]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif current[0] == "macro" and words[0] == "PIN":
                    pin = words[1]
                    masters[current[1]]["signals"] += 1
                    masters[current[1]]["pins"][pin] = {"direction": "", "use": "SIGNAL"}
                elif pin is not None and words[0] in ("DIRECTION", "USE"):
                    masters[current[1]]["pins"][pin][words[0].lower()] = words[1]
                    if words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                        masters[current[1]]["signals"] -= 1
                elif words[0] == "END" and len(words) == 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == current[1]:
                        current = None
    for name, master in masters.items():
        if master["size"] is None:
            raise ReadError(f"master {name} has no SIZE")
    return masters, sites


def kind(master):
    if master["class"].startswith("BLOCK"):
        return "macro"
    if not master["class"].startswith("CORE"):
        return "other"
    if "WELLTAP" in master["class"]:
        return "tap"
    # fill and decap cells have supply pins alone
    return "cell" if master["signals"] > 0 else "fill"


def section(lines, name):
    start = next((index for index, line in enumerate(lines) if line.startswith(name + " ")), None)
    if start is None:
        raise ReadError(f"no {name} section")
    end = next((index for index in range(start, len(lines)) if lines[index].startswith("END " + name)), None)
    if end is None:
        raise ReadError(f"the {name} section has no end")
    declared = int(lines[start].split()[1])
    statements = [words for words in (part.split() for part in " ".join(lines[start + 1:end]).split(";")) if words]
    if len(statements) != declared:
        raise ReadError(f"{name} declares {declared} entries and holds {len(statements)}")
    return statements


def read_nets(lines):
    start = next((index for index, line in enumerate(lines) if line.startswith("NETS ")), None)
    if start is None:
        raise ReadError("no NETS section")
    declared = int(lines[start].split()[1])
    nets = {}
    count = 0
    state = "between"
    for number in range(start + 1, len(lines)):
        line = lines[number]
        if line.startswith("END NETS"):
            break

        # routing and other net options are skipped up to the end of the statement
        if state == "options" and ";" not in line:
            continue
        words = iter(line.split())
        try:
            for word in words:
                if state == "options":
                    if word == ";":
                        state = "between"
                elif state == "between":
                    if word != "-":
                        raise ReadError(f"NETS line {number + 1}: '{word}' where a net should start")
                    connections = nets.setdefault(next(words).replace("\\", ""), [])
                    count += 1
                    state = "connections"
                elif word == "(":
                    instance, pin = next(words).replace("\\", ""), next(words)
                    closing = next(words)
                    if closing == "+" and next(words) == "SYNTHESIZED":
                        closing = next(words)
                    if closing != ")":
                        raise ReadError(f"NETS line {number + 1}: cannot read the connection of {instance} {pin}")
                    connections.append((instance, pin))
                elif word == "+":
                    state = "options"
                elif word == ";":
                    state = "between"
                else:
                    raise ReadError(f"NETS line {number + 1}: cannot read '{word}'")
        except StopIteration:
            raise ReadError(f"NETS line {number + 1}: a net name or connection runs over the line")
    else:
        raise ReadError("the NETS section has no end")
    if state != "between":
        raise ReadError("the last net of the NETS section has no end")
    if count != declared:
        raise ReadError(f"NETS declares {declared} entries and holds {count}")
    return nets


def read_ports(lines):
    ports = {}
    for words in section(lines, "PINS"):
        if words[0] != "-" or len(words) < 2:
            raise ReadError(f"cannot read the pin '{' '.join(words)[:80]}'")
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else ""
        ports[words[1].replace("\\", "")] = direction
    return ports


def read_def(path, masters, sites, connections=False):
    if not os.path.isfile(path):
        raise ReadError(f"{path} does not exist")
    with open(path) as handle:
        lines = handle.read().splitlines()
    units = None
    die = None
    rows = []
    for line in lines:
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(words[3])
        elif words[:1] == ["DIEAREA"]:
            numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
            die = tuple(numbers[:4])
        elif words[:1] == ["ROW"]:
            if words[2] not in sites:
                raise ReadError(f"row {words[1]} has the unknown site {words[2]}")
            x, y = float(words[3]), float(words[4])
            across, down = int(words[7]), int(words[9])
            step_x, step_y = float(words[11]), float(words[12])
            width, height = sites[words[2]]
            rows.append((x, y, x + (across - 1) * step_x + width * units, y + (down - 1) * step_y + height * units))
        elif words[:1] == ["COMPONENTS"]:
            break
    if units is None or die is None:
        raise ReadError(f"{path} has no UNITS or DIEAREA")
    components = []
    for words in section(lines, "COMPONENTS"):
        if words[0] != "-" or len(words) < 3:
            raise ReadError(f"cannot read the component '{' '.join(words)[:80]}'")
        name, master = words[1].replace("\\", ""), words[2]
        if master not in masters:
            raise ReadError(f"component {name} has the unknown master {master}")
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                place = (float(words[index + 2]) / units, float(words[index + 3]) / units, words[index + 5])
        components.append((name, master, place))
    die = tuple(value / units for value in die)
    rows = [tuple(value / units for value in row) for row in rows]
    design = {"die": die, "rows": rows, "components": components}
    if connections:
        design["ports"] = read_ports(lines)
        design["nets"] = read_nets(lines)
    return design


def area(master):
    return master["size"][0] * master["size"][1]


def utilization(args):
    masters, sites = read_lefs([os.path.join(PLATFORM, name) for name in KIT_LEFS])
    design = read_def(args.def_file, masters, sites)
    if not design["rows"]:
        raise ReadError(f"{args.def_file} has no rows")
    rows = design["rows"]
    core = (min(row[0] for row in rows), min(row[1] for row in rows), max(row[2] for row in rows), max(row[3] for row in rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    totals = {"cell": 0.0, "tap": 0.0, "macro": 0.0, "fill": 0.0}
    for name, master, place in design["components"]:
        sort = kind(masters[master])
        if sort == "other":
            raise ReadError(f"component {name} is of class {masters[master]['class']}")
        totals[sort] += area(masters[master])
    used = totals["cell"] + totals["tap"] + totals["macro"]
    share = 100.0 * used / core_area
    low, high = UTILIZATION
    print(f"slice-utilization {share:.2f}% of the core ({used:.1f} of {core_area:.1f} um2: cells {totals['cell']:.1f}, "
          f"taps {totals['tap']:.1f}, macros {totals['macro']:.1f}; fill {totals['fill']:.1f} left out), "
          f"target 54%, {low}% to {high}%")
    good = low <= share <= high
    print(f"slice-utilization: {'PASS' if good else 'FAIL'} ({args.def_file})")
    return 0 if good else 1


def channels(args):
    masters, sites = read_lefs([os.path.join(PLATFORM, name) for name in KIT_LEFS] + [args.lef])
    if "dcoh_slice" not in masters:
        raise ReadError(f"{args.lef} has no dcoh_slice")
    design = read_def(args.def_file, masters, sites)
    width, height = masters["dcoh_slice"]["size"]
    boxes = {}
    for name, master, place in design["components"]:
        if master != "dcoh_slice":
            continue
        if place is None:
            raise ReadError(f"slice {name} is not placed")
        if place[2] in ("E", "W", "FE", "FW"):
            raise ReadError(f"slice {name} is turned a quarter ({place[2]})")
        boxes[name] = (place[0], place[1], place[0] + width, place[1] + height)
    if len(boxes) != 8:
        raise ReadError(f"{len(boxes)} slices, not 8")

    # slices whose spans overlap in y share a row
    rows = []
    for name in sorted(boxes, key=lambda name: (boxes[name][1], boxes[name][0])):
        for row in rows:
            if boxes[row[0]][1] < boxes[name][3] and boxes[name][1] < boxes[row[0]][3]:
                row.append(name)
                break
        else:
            rows.append([name])
    if sorted(len(row) for row in rows) != [4, 4]:
        raise ReadError(f"slices stand in rows of {[len(row) for row in rows]}, not two rows of four")
    rows.sort(key=lambda row: -boxes[row[0]][1])

    worst = 0.0
    for row in rows:
        row.sort(key=lambda name: boxes[name][0])
        gaps = [boxes[right][0] - boxes[left][2] for left, right in zip(row, row[1:])]
        worst = max([worst] + gaps)
        text = ", ".join(f"{left}-{right} {gap:.3f}" for left, right, gap in zip(row, row[1:], gaps))
        print(f"channel-widths row {' '.join(row)}: {text} um")
    spine = boxes[rows[0][0]][1] - max(boxes[name][3] for name in rows[1])
    margin = min(box[0] for box in boxes.values()) - design["die"][0]
    print(f"channel-widths widest {worst:.3f} um (at most {CHANNEL_UM} um), spine {spine:.3f} um tall, left margin {margin:.3f} um")
    good = worst <= CHANNEL_UM
    print(f"channel-widths: {'PASS' if good else 'FAIL'} ({args.def_file})")
    return 0 if good else 1


def hold_buffers(args):
    masters, sites = read_lefs([os.path.join(PLATFORM, name) for name in KIT_LEFS] + args.lef)
    good = True
    for level, path in (("slice", args.slice_def), ("top", args.top_def)):
        design = read_def(path, masters, sites)
        total = 0.0
        held = 0.0
        count = 0
        kinds = set()
        for name, master, place in design["components"]:
            if kind(masters[master]) != "cell":
                continue
            total += area(masters[master])
            if HOLD_NAME.match(name.split("/")[-1]):
                held += area(masters[master])
                count += 1
                kinds.add(re.sub(r"x\w+$", "", master))
        if total == 0.0:
            raise ReadError(f"{path} has no standard cells")
        share = 100.0 * held / total
        good = good and share <= HOLD_SHARE_PCT
        print(f"hold-buffer-share {level} {share:.2f}% ({count} hold buffers of {held:.1f} um2 in {total:.1f} um2 "
              f"of standard cells{', ' + '/'.join(sorted(kinds)) if kinds else ''}), at most {HOLD_SHARE_PCT:g}% ({path})")
    print(f"hold-buffer-share: {'PASS' if good else 'FAIL'}")
    return 0 if good else 1


def ir_drops(path, name):
    if not os.path.isfile(path):
        raise ReadError(f"{path} does not exist")
    with open(path) as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            raise ReadError(f"{path}: {error}")
    if report.get("name") != name:
        raise ReadError(f"{path} is the report of {report.get('name')}, not {name}")
    check = report.get("checks", {}).get("ir")
    if not check:
        raise ReadError(f"{path} has no ir check")
    drops = {}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        match = re.match(r"\s*(-?[\d.]+(?:e-?\d+)?) %", item.get("text", ""))
        if not match:
            raise ReadError(f"{path}: no drop in '{item.get('name')}: {item.get('text')}'")
        drops[item["name"][len("drop/"):]] = float(match.group(1))
    if not drops:
        raise ReadError(f"{path}: the ir check measured no supply net ({check.get('status')})")
    return drops, report.get("verdict")


def ir_sum(args):
    slice_drops, slice_verdict = ir_drops(args.slice_report, args.slice_name)
    top_drops, top_verdict = ir_drops(args.top_report, args.top_name)
    if set(slice_drops) != set(top_drops):
        raise ReadError(f"supply nets differ: slice {sorted(slice_drops)}, top {sorted(top_drops)}")
    good = True
    for net in sorted(slice_drops):
        total = slice_drops[net] + top_drops[net]
        good = good and total <= IR_SUM_PCT
        print(f"ir-drop-sum {net} {total:.3f}% (slice {slice_drops[net]:.3f}% plus top {top_drops[net]:.3f}%), at most {IR_SUM_PCT:g}%")
    print(f"ir-drop-sum: {'PASS' if good else 'FAIL'} (runs {slice_verdict} and {top_verdict})")
    return 0 if good else 1


def main():
    parser = argparse.ArgumentParser(description="Checks the specification's targets that the sign-off command does not judge.")
    checks = parser.add_subparsers(dest="check", required=True)

    command = checks.add_parser("utilization", help="standard cells, taps and macros over the core of the slice")
    command.add_argument("--def", dest="def_file", required=True)
    command.set_defaults(run=utilization, name="slice-utilization")

    command = checks.add_parser("channels", help="channels between the slices of the top level")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--lef", required=True, help="the slice's LEF")
    command.set_defaults(run=channels, name="channel-widths")

    command = checks.add_parser("hold-buffers", help="hold buffers as a share of the cell area of each level")
    command.add_argument("--slice-def", required=True)
    command.add_argument("--top-def", required=True)
    command.add_argument("--lef", action="append", default=[], help="the slice's LEF, for the top level")
    command.set_defaults(run=hold_buffers, name="hold-buffer-share")

    command = checks.add_parser("ir-sum", help="static drop of the slice plus the top on each rail")
    command.add_argument("--slice-report", required=True)
    command.add_argument("--top-report", required=True)
    command.add_argument("--slice-name", default="dcoh_slice", help="the slice's sign-off configuration")
    command.add_argument("--top-name", default="dcoh", help="the top level's sign-off configuration")
    command.set_defaults(run=ir_sum, name="ir-drop-sum")

    args = parser.parse_args()
    try:
        return args.run(args)
    except (ReadError, OSError, ValueError, IndexError) as error:
        print(f"{args.name}: FAIL, cannot read: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
