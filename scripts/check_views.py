#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

DESIGN = "jtx_link"
CORNERS = ("SS", "TT", "FF")

# Largest difference allowed between a Liberty arc and the block's own timing of the same port, at the
# SDC load for an output. The integration notes give the reasons (Hand-off views).
TOLERANCE_PS = {"setup": 1.0, "hold": 1.0, "output": 3.0}

# PLAN
# Side and layer of every signal pin, first match wins.
PIN_PLAN = (
    (r"obs_in\[\d+\]", "west", "M6"),
    (r"obs_out\[\d+\]", "east", "M6"),
    (r"smp_data\[\d+\]|smp_valid", "west", "M4"),
    (r"lane_data\[\d+\]|wclk|wclk_rst_n", "east", "M4"),
    (r".*", "south", "M5"),
)
SUPPLY_LAYER = "M9"

# Port groups of the timing comparison, as the constraints arrange the interfaces. A group marked False
# must have no arc at all, and the resets are checked apart.
GROUPS = (
    ("sample stream", r"smp_data\[\d+\]|smp_valid", True),
    ("observation bus", r"obs_(in|out)\[\d+\]", True),
    ("lanes", r"lane_data\[\d+\]", True),
    ("AXI", r"axi_\w+(\[\d+\])?", True),
    ("SYSREF", r"sysref", True),
    ("scan", r"scan_(in|out)\[\d+\]", True),
    ("resets", r"(lclk|dclk|aclk|wclk)_rst_n", None),
    ("test controls", r"test_mode|scan_en", False),
    ("clocks", r"lclk|dclk|aclk|wclk|sclk", False),
)
KINDS = {"setup": "setup", "hold": "hold", "output": "clock-to-output"}

failures = 0


def report(passed, text):
    global failures
    if not passed:
        failures += 1
    print(("PASS " if passed else "FAIL ") + text)


def listed(names, count=5):
    names = sorted(names)
    text = ", ".join(names[:count])
    if len(names) > count:
        text += f" and {len(names) - count} more"
    return text


# PARSERS
# Each returns its content and the lines that it could not read.

def read_rtl_ports(design_json, lanes):
    with open(design_json) as file:
        sources = json.load(file)["files"]
    lib_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    libs = [os.path.join(lib_dir, name) for name in sorted(os.listdir(lib_dir))
            if re.match(r"asap7sc7p5t_(AO|OA|SIMPLE|INVBUF|SEQ)_(L|R|SL)VT_SS_nldm_\d+\.lib(\.gz)?$", name)]
    libs.append(os.path.join(lib_dir, "fakeram7_256x32.lib"))
    script = (f"read_liberty -lib {' '.join(libs)}; read_slang --top {DESIGN} -G LANES={lanes} --ignore-assertions "
              f"{' '.join(sources)}; "
              f"tee -q -o /dev/stdout portlist {DESIGN}")
    run = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if run.returncode != 0:
        errors = [line for line in (run.stdout + run.stderr).splitlines() if "error" in line.lower()]
        raise RuntimeError("yosys: " + " ".join(errors[:2] or ["no message"]))
    ports = {}
    unread = []
    for line in run.stdout.splitlines():
        match = re.fullmatch(r"(input|output|inout) \[(\d+):(\d+)\] (\w+)", line.strip())
        if match:
            direction, high, low, name = match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)
            if high == 0 and low == 0:
                ports[name] = direction
            else:
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
        elif line.strip() and line.strip() != f"module {DESIGN}":
            unread.append(line)
    return ports, unread


def read_lef(path):
    pins = {}
    size = None
    unread = []
    pin = None
    section = None
    layer = None
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "MACRO", "FOREIGN", "CLASS",
                   "ORIGIN", "SYMMETRY", "SITE"):
            continue
        if key == "SIZE" and len(words) == 4 and words[2] == "BY":
            size = (float(words[1]), float(words[3]))
        elif key == "PIN" and len(words) == 2:
            pin = words[1]
            pins[pin] = {"direction": None, "use": None, "shapes": []}
            section = "pin"
        elif key == "DIRECTION" and pin and len(words) == 2:
            pins[pin]["direction"] = words[1].lower()
        elif key == "USE" and pin and len(words) == 2:
            pins[pin]["use"] = words[1]
        elif key in ("PORT", "SHAPE"):
            continue
        elif key == "OBS":
            section = "obs"
            pin = None
        elif key == "LAYER" and len(words) == 2:
            layer = words[1]
        elif key == "RECT" and len(words) == 5 and section in ("pin", "obs"):
            if section == "pin":
                pins[pin]["shapes"].append((layer,) + tuple(float(word) for word in words[1:]))
        elif key == "END":
            if len(words) == 2 and words[1] == pin:
                pin = None
                section = None
            elif len(words) == 1 and section == "obs":
                section = None
        else:
            unread.append(f"{number}: {line.strip()}")
    return pins, size, unread


TABLES = ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall", "rise_transition", "fall_transition")


def read_liberty(path):
    """Pins of the one cell, with direction and timing groups; tables as (index, values)."""
    pins = {}
    unread = []
    stack = []
    pin = None
    timing = None
    table = None
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text:
            continue
        group = re.fullmatch(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', text)
        simple = re.fullmatch(r'(\w+)\s*:\s*"?([^";]*?)"?\s*;?', text)
        attribute = re.fullmatch(r'(\w+)\s*\((.*)\)\s*;', text)
        if group:
            kind, name = group.groups()
            stack.append(kind)
            if kind == "pin" and "cell" in stack:
                pin = name
                pins[pin] = {"direction": None, "timing": []}
            elif kind == "timing" and pin:
                timing = {"related_pin": None, "timing_type": None, "tables": {}}
                pins[pin]["timing"].append(timing)
            elif timing is not None and kind in TABLES:
                table = {"index": None, "values": None}
                timing["tables"][kind] = table
        elif text == "}":
            if not stack:
                unread.append(f"{number}: unbalanced brace")
                continue
            kind = stack.pop()
            if kind == "pin":
                pin = None
            elif kind == "timing":
                timing = None
            elif table is not None and kind in TABLES:
                table = None
        elif simple:
            key, value = simple.groups()
            if pin and timing is None and key == "direction" and stack[-1] == "pin":
                pins[pin]["direction"] = value
            elif timing is not None and key in ("related_pin", "timing_type"):
                timing[key] = value
        elif attribute:
            key, value = attribute.groups()
            if table is not None and key in ("index_1", "values"):
                try:
                    table["index" if key == "index_1" else "values"] = [float(item) for item in value.strip('"').split(",")]
                except ValueError:
                    unread.append(f"{number}: {text}")
        else:
            unread.append(f"{number}: {text}")
    if stack:
        unread.append("end of file inside a group")
    return pins, unread


def read_pin_order(path):
    pins = {}
    unread = []
    lines = open(path).read().splitlines()
    if not lines or lines[0] != "edge,pin,layer,x_um,y_um":
        return pins, ["1: header missing"]
    for number, line in enumerate(lines[1:], 2):
        fields = line.split(",")
        try:
            edge, name, layer, x, y = fields
            if edge not in ("west", "east", "south", "north") or name in pins:
                raise ValueError
            pins[name] = {"edge": edge, "layer": layer, "x": float(x), "y": float(y)}
        except ValueError:
            unread.append(f"{number}: {line}")
    return pins, unread


def read_arcs(path):
    """Block timing: {(kind, port, clock, rf): value}, outputs as (late, early, load, net capacitance)."""
    arcs = {}
    unread = []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        try:
            if words[0] in ("setup", "hold") and len(words) == 5:
                arcs[(words[0], words[1], words[2], words[3])] = float(words[4])
            elif words[0] == "output" and len(words) == 8:
                arcs[("output", words[1], words[2], words[3])] = tuple(float(word) for word in words[4:])
            else:
                raise ValueError
        except (ValueError, IndexError):
            unread.append(f"{number}: {line.strip()}")
    return arcs, unread


def interpolate(index, values, load):
    """Piecewise linear in the load, as the timer reads a table, and extended past its ends alike."""
    if not index or not values or len(index) != len(values) or len(index) < 2:
        return None
    low = 0
    while low < len(index) - 2 and load > index[low + 1]:
        low += 1
    share = (load - index[low]) / (index[low + 1] - index[low])
    return values[low] + share * (values[low + 1] - values[low])


def liberty_arcs(pins, clocks):
    """Model arcs in the block timing's keys; outputs as their table, evaluated later at the load."""
    arcs = {}
    odd = []
    for name, pin in pins.items():
        for timing in pin["timing"]:
            kind = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "output"}.get(timing["timing_type"])
            clock = timing["related_pin"]
            if timing["timing_type"] in ("min_clock_tree_path", "max_clock_tree_path") and name in clocks:
                continue
            if kind is None or clock not in clocks:
                odd.append(f"{name} {timing['timing_type']} {clock}")
                continue
            for rf in ("rise", "fall"):
                table = timing["tables"].get(f"{rf}_constraint" if kind != "output" else f"cell_{rf}")
                if table is None:
                    continue
                if kind == "output":
                    arcs[(kind, name, clock, rf)] = table
                elif table["values"] and len(table["values"]) == 1 and table["index"] is None:
                    arcs[(kind, name, clock, rf)] = table["values"][0]
                else:
                    odd.append(f"{name} {timing['timing_type']} {rf} is not a scalar")
    return arcs, odd


# CHECKS

def check_files(views):
    files = {
        f"{DESIGN}.gds": lambda data: data[:4] == b"\x00\x06\x00\x02",
        f"{DESIGN}.lef": lambda data: data.startswith(b"VERSION"),
        f"{DESIGN}.v": lambda data: f"module {DESIGN}".encode() in data[:100000],
        f"{DESIGN}.pins.csv": lambda data: data.startswith(b"edge,pin,layer,x_um,y_um\n"),
        f"{DESIGN}.func.sdc": lambda data: b"create_clock" in data,
        f"{DESIGN}.shift.sdc": lambda data: b"create_clock" in data,
    }
    for corner in CORNERS:
        files[f"{DESIGN}_{corner}.lib"] = lambda data, corner=corner: data.startswith(f"library ({DESIGN}_{corner})".encode())
        files[f"{DESIGN}_{corner}.spef"] = lambda data: data.startswith(b"*SPEF")
    for name, test in files.items():
        path = os.path.join(views, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            report(False, f"view {name} is missing or empty")
            continue
        with open(path, "rb") as file:
            head = file.read(100000)
        report(test(head), f"view {name} present ({os.path.getsize(path):,} bytes)"
               + ("" if test(head) else ", but its first lines are not of its format"))


def plan_of(name):
    for pattern, side, layer in PIN_PLAN:
        if re.fullmatch(pattern, name):
            return side, layer


def check_pins(rtl, lef, size, libraries, order):
    signal_lef = {name: pin for name, pin in lef.items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = {name: pin for name, pin in lef.items() if pin["use"] in ("POWER", "GROUND")}

    def same_set(label, names, directions):
        missing = set(rtl) - set(names)
        extra = set(names) - set(rtl)
        turned = [name for name in set(names) & set(rtl) if directions and directions.get(name) != rtl[name]]
        text = f"{label}: {len(names)} pins against {len(rtl)} RTL ports"
        if missing:
            text += f", missing {listed(missing)}"
        if extra:
            text += f", not in the RTL {listed(extra)}"
        if turned:
            text += f", other direction {listed(turned)}"
        report(len(rtl) > 0 and not missing and not extra and not turned, text)

    same_set("LEF signal pins equal the RTL ports", signal_lef, {name: pin["direction"] for name, pin in signal_lef.items()})
    for corner, pins in libraries.items():
        signals = {name: pin for name, pin in pins.items() if name not in supplies}
        same_set(f"Liberty {corner} pins equal the RTL ports", signals,
                 {name: pin["direction"] for name, pin in signals.items()})
    same_set("pin order equals the RTL ports", order, None)

    # The supply pins are the top straps.
    wrong = [name for name, pin in supplies.items() if not pin["shapes"] or {shape[0] for shape in pin["shapes"]} != {SUPPLY_LAYER}]
    report(sorted(supplies) == ["VDD", "VSS"] and not wrong,
           f"LEF supply pins {listed(supplies)} on {SUPPLY_LAYER} only" + (f", not so: {listed(wrong)}" if wrong else ""))

    off_plan = []
    for name, pin in order.items():
        side, layer = plan_of(name)
        if (pin["edge"], pin["layer"]) != (side, layer):
            off_plan.append(f"{name} on {pin['edge']} {pin['layer']} (plan {side} {layer})")
    heights = [bit for bit in range(512) if f"obs_in[{bit}]" in order and f"obs_out[{bit}]" in order
               and order[f"obs_in[{bit}]"]["y"] != order[f"obs_out[{bit}]"]["y"]]
    off_plan += [f"obs_in[{bit}] and obs_out[{bit}] at different heights" for bit in heights]
    report(len(order) > 0 and not off_plan, f"pin order: {len(order)} pins on the plan's sides and layers"
           + (f", off the plan: {listed(off_plan, 3)}" if off_plan else ""))

    mismatched = []
    if size is None:
        mismatched.append("no SIZE in the LEF")
    for name, pin in order.items():
        shapes = signal_lef.get(name, {}).get("shapes", [])
        if len(shapes) != 1:
            mismatched.append(f"{name} has {len(shapes)} LEF shapes")
            continue
        layer, x0, y0, x1, y1 = shapes[0]
        width, height = size or (0.0, 0.0)
        touches = {"west": x0 == 0, "east": abs(x1 - width) < 1e-6, "south": y0 == 0, "north": abs(y1 - height) < 1e-6}
        if layer != pin["layer"] or not touches[pin["edge"]] or abs((x0 + x1) / 2 - pin["x"]) > 0.0015 \
                or abs((y0 + y1) / 2 - pin["y"]) > 0.0015:
            mismatched.append(f"{name} LEF {layer} {x0} {y0} {x1} {y1}")
    report(len(order) > 0 and not mismatched, f"LEF pin shapes agree with the pin order (edge, layer, centre)"
           + (f", not so: {listed(mismatched, 3)}" if mismatched else ""))


def group_of(name):
    for group, pattern, expected in GROUPS:
        if re.fullmatch(pattern, name):
            return group, expected
    return None, None


def check_timing(corner, model, measured):
    ungrouped = {key[1] for key in list(model) + list(measured) if group_of(key[1])[0] is None}
    report(not ungrouped, f"{corner} every timed port belongs to a port group"
           + (f", not so: {listed(ungrouped)}" if ungrouped else ""))

    # The reset pins are bounded by one period of their own clock without its latency, not by a clock
    # edge. The model turns that bound into a setup arc whose value is not a setup time, so only its
    # shape is checked here.
    resets = {key: value for key, value in model.items() if group_of(key[1])[0] == "resets"}
    wrong = [f"{port} {kind} {clock}" for kind, port, clock, rf in resets if kind != "setup" or clock != port[:4]]
    report(len(resets) > 0 and not wrong,
           f"{corner} resets: {len(resets)} Liberty arcs, each a setup arc to the pin's own clock (value not compared)"
           + (f", not so: {listed(wrong)}" if wrong else ""))

    items = {}
    for key in set(model) | set(measured):
        kind, port, clock, rf = key
        group, expected = group_of(port)
        if group is None or expected is None:
            continue
        items.setdefault((group, kind, clock), []).append(key)
    for group, pattern, expected in GROUPS:
        if expected and not any(item[0] == group for item in items):
            report(False, f"{corner} {group}: no arc in the Liberty or in the block timing")
        if expected is False:
            extra = [key for item, keys in items.items() if item[0] == group for key in keys]
            report(not extra, f"{corner} {group}: no data arcs, as planned" + (f", found {len(extra)}" if extra else ""))
    order = lambda item: ([name for name, pattern, expected in GROUPS].index(item[0][0]), list(KINDS).index(item[0][1]),
                          item[0][2])
    for (group, kind, clock), keys in sorted(items.items(), key=order):
        if group_of(keys[0][1])[1] is False:
            continue
        worst = None
        wires = []
        spreads = []
        only_model = []
        only_block = []
        unread = []
        for key in sorted(keys):
            if key not in measured:
                only_model.append(f"{key[1]} {key[3]}")
                continue
            if key not in model:
                only_block.append(f"{key[1]} {key[3]}")
                continue
            if kind == "output":
                late, early, load, total = measured[key]
                table = model[key]
                value = interpolate(table["index"], table["values"], load)
                if value is None:
                    unread.append(f"{key[1]} {key[3]} table")
                    continue
                difference = value - late
                wires.append(total - load)
                spreads.append(late - early)
            else:
                difference = model[key] - measured[key]
            if worst is None or abs(difference) > abs(worst[0]):
                worst = (difference, f"{key[1]} {key[3]}")
        ports = len({key[1] for key in keys})
        text = f"{corner} {group} {KINDS[kind]} {clock}: {ports} ports, {len(keys)} arcs"
        passed = worst is not None and abs(worst[0]) <= TOLERANCE_PS[kind] and not (only_model or only_block or unread)
        if worst is not None:
            text += f", worst difference {worst[0]:+.4f} ps at {worst[1]}"
        if wires:
            text += (f" (output nets {min(wires):.2f} to {max(wires):.2f} fF without the load, early arrival"
                     f" {min(spreads):.1f} to {max(spreads):.1f} ps before the late one)")
        if only_model:
            text += f", in the Liberty only: {listed(only_model, 3)}"
        if only_block:
            text += f", in the block timing only: {listed(only_block, 3)}"
        if unread:
            text += f", unread: {listed(unread, 3)}"
        report(passed, text)


def measure(corner, views, database, work):
    arcs_file = os.path.join(work, f"arcs_{corner}.txt")
    log = os.path.join(work, f"timing_{corner}.log")
    if os.path.exists(arcs_file):
        os.remove(arcs_file)
    environment = dict(os.environ, CORNER=corner, CHECK_DB=database, VIEWS_DIR=views, ARCS_FILE=arcs_file)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_views.tcl")
    with open(log, "w") as output:
        run = subprocess.run(["openroad", "-no_init", "-exit", script], env=environment, stdout=output,
                             stderr=subprocess.STDOUT)
    if run.returncode != 0 or not os.path.isfile(arcs_file) or os.path.getsize(arcs_file) == 0:
        return None, log
    return arcs_file, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views")
    parser.add_argument("database")
    parser.add_argument("work")
    parser.add_argument("--design-json", default=os.environ.get("DESIGN_JSON", "design.json"))
    parser.add_argument("--lanes", default=os.environ.get("LANES", "6"))
    options = parser.parse_args()
    os.makedirs(options.work, exist_ok=True)
    views = options.views

    # FILES
    check_files(views)

    def parsed(label, reader, *arguments):
        try:
            *content, unread = reader(*arguments)
        except (OSError, RuntimeError, KeyError, ValueError) as error:
            report(False, f"{label} not read: {error}")
            return None
        empty = not content[0]
        report(not unread and not empty, f"{label} read: {len(content[0])} entries"
               + (f", unread lines: {listed(unread, 3)}" if unread else "") + (", empty" if empty else ""))
        return content if not unread and not empty else None

    rtl = parsed("RTL ports of the top", read_rtl_ports, options.design_json, options.lanes)
    lef = parsed("LEF", read_lef, os.path.join(views, f"{DESIGN}.lef"))
    order = parsed("pin order", read_pin_order, os.path.join(views, f"{DESIGN}.pins.csv"))
    libraries = {}
    for corner in CORNERS:
        content = parsed(f"Liberty {corner}", read_liberty, os.path.join(views, f"{DESIGN}_{corner}.lib"))
        if content:
            libraries[corner] = content[0]

    # PINS
    if rtl and lef and order:
        check_pins(rtl[0], lef[0], lef[1], libraries, order[0])
    else:
        report(False, "pin sets not compared: a view above was not read")

    # TIMING
    clocks = ("lclk", "dclk", "aclk", "wclk")
    for corner in CORNERS:
        if corner not in libraries:
            report(False, f"{corner} timing not compared: its Liberty was not read")
            continue
        model, odd = liberty_arcs(libraries[corner], clocks)
        report(not odd, f"{corner} Liberty arcs are scalar setup and hold, clock-to-output tables and clock tree paths"
               + (f", not so: {listed(odd, 3)}" if odd else ""))
        arcs_file, log = measure(corner, views, options.database, options.work)
        if arcs_file is None:
            report(False, f"{corner} block timing not measured, see {log}")
            continue
        measured, unread = read_arcs(arcs_file)
        report(not unread and bool(measured), f"{corner} block timing read: {len(measured)} arcs"
               + (f", unread lines: {listed(unread, 3)}" if unread else ""))
        if unread or not measured:
            continue
        check_timing(corner, model, measured)

    print(f"check_views: {failures} failures" if failures else "check_views: clean")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
