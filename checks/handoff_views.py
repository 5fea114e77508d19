#!/usr/bin/env python3
"""Reads back the hand-off views and fails on any defect.

Usage: handoff_views.py HANDOFF_DIR SIGNOFF_TIMING_DIR
"""
import csv
import os
import re
import sys

import klayout.db as db

DESIGN = "lemon_ipf"
CORNERS = ("SS", "FF")

# Ports of the interface document: name, width, direction, clock, budget (ps), edge
PORTS = [
    ("scan_in", 16, "input", "chain", 500, "west"),
    ("scan_out", 16, "output", "chain", 500, "west"),
    ("scan_en", 1, "input", "both", 500, "west"),
    ("ring_in_packet", 48, "input", "ring_clk", 4000, "west"),
    ("ring_in_valid", 1, "input", "ring_clk", 4000, "west"),
    ("rst_n", 1, "input", "clk", None, "west"),
    ("clk", 1, "input", None, None, "west"),
    ("ring_clk", 1, "input", None, None, "west"),
    ("ring_rst_n", 1, "input", "ring_clk", None, "west"),
    ("ring_out_valid", 1, "output", "ring_clk", 4000, "west"),
    ("ring_out_packet", 48, "output", "ring_clk", 4000, "west"),
    ("pred_valid", 2, "input", "clk", 450, "south"),
    ("pred_target_0", 48, "input", "clk", 450, "south"),
    ("pred_target_1", 48, "input", "clk", 450, "south"),
    ("pf_valid", 2, "output", "clk", 500, "south"),
    ("pf_ready", 2, "input", "clk", 500, "south"),
    ("pf_line_0", 42, "output", "clk", 500, "south"),
    ("pf_line_1", 42, "output", "clk", 500, "south"),
    ("retire_valid", 2, "input", "clk", 550, "south"),
    ("retire_target_0", 48, "input", "clk", 550, "south"),
    ("retire_target_1", 48, "input", "clk", 550, "south"),
    ("retire_line_valid", 1, "input", "clk", 550, "south"),
    ("retire_line", 42, "input", "clk", 550, "south"),
]
EDGE_LAYER = {"south": "M5", "west": "M4"}
PERIOD = {"clk": float(os.environ.get("READBACK_CLK_PERIOD_PS", "1111")), "ring_clk": 8000.0}

# The fold and the region never read the two lowest bits of a target, so these inputs
# are left unconnected and have no arc
UNREAD = {f"{bus}[{bit}]" for bus in ("pred_target_0", "pred_target_1", "retire_target_0", "retire_target_1")
          for bit in (0, 1)}

# Pin order of the interface document, section Pin order: south edge west to east, west
# edge south to north, each group with its share of the core width or height
SOUTH_GROUPS = [
    ("predict", ["pred_valid", "pred_target_0", "pred_target_1"], 0.04, 0.30),
    ("prefetch", ["pf_valid", "pf_ready", "pf_line_0", "pf_line_1"], 0.40, 0.60),
    ("retire", ["retire_valid", "retire_target_0", "retire_target_1", "retire_line_valid", "retire_line"], 0.70, 0.96),
]
WEST_ORDER = ["scan_in", "scan_out", "scan_en", "ring_in_packet", "ring_in_valid",
              "rst_n", "clk", "ring_clk", "ring_rst_n", "ring_out_valid", "ring_out_packet"]
CORE_MARGIN = 2.16
MACRO_ROW_HEIGHT = 42.0
SCAN_START = 4.0
# West pins go to the nearest M4 track, so each bound allows one M4 pitch
M4_PITCH = 0.048
CLOCK_WINDOW = 1.5 + M4_PITCH
FEED_PITCH = 30.0
FEED_REACH = 1.5
# Model slacks against the netlist's (ps). A model may be more pessimistic than the
# netlist by up to MODEL_PESSIMISM, which the ring inputs need, because each feeds the
# first station's decoder as well as its register.
MODEL_TOLERANCE = 3.0
MODEL_PESSIMISM = 20.0
# Hand-off constraints against the project's and the sign-off's port slacks (ps). Each
# tool picks its own reference register among those whose midpoint of early and late
# arrival is nearest the mean, and such registers differ by a few ps in their late or
# early arrival alone.
SIGNOFF_TOLERANCE = 5.0
REFERENCE_TOLERANCE = 5.0

failures = []


def verdict(part, passed, text):
    print(f"readback: {part}: {'PASS' if passed else 'FAIL'}, {text}")
    if not passed:
        failures.append(part)


def bits(name, width):
    return [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]


def port_table():
    table = {}
    for name, width, direction, clock, budget, edge in PORTS:
        for index, bit in enumerate(bits(name, width)):
            if clock == "chain":
                bit_clock = "clk" if index < 14 else "ring_clk"
            else:
                bit_clock = clock
            table[bit] = {"group": name, "direction": direction, "clock": bit_clock, "budget": budget, "edge": edge}
    return table


def expected_order(names):
    widths = {name: width for name, width, *_ in PORTS}
    return [bit for name in names for bit in bits(name, widths[name])]


def read_rows(path):
    with open(path) as source:
        return list(csv.DictReader(source, delimiter="\t"))


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


# Sign-off slacks
# Each endpoint's worst slack with its startpoint, from the sign-off's timing facts. An
# output's slack is that of its own endpoint. An input's is compared at the endpoint of
# its worst path, where it is equal when the sign-off's worst path there starts at the
# same input and no larger otherwise.
def signoff_slacks(timing_dir, corner):
    path = os.path.join(timing_dir, "func", corner, "sta.tsv")
    slacks = {}
    with open(path) as source:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or len(fields) < 7:
                continue
            delay, role, value, end, start = fields[1], fields[2], float(fields[4]) * 1000, fields[5], fields[6]
            if role in ("setup", "hold", "output setup", "output hold"):
                slacks[(end, delay)] = (value, start)
    if not slacks:
        raise ValueError(f"no slack lines in {path}")
    return slacks


# Timing views
def check_timing(handoff, timing_dir, ports):
    readback = os.path.join(handoff, "readback")
    for corner in CORNERS:
        part = f"liberty {corner}"
        try:
            model = read_rows(os.path.join(readback, f"model_{corner}.tsv"))
            netlist = {row["port"]: row for row in read_rows(os.path.join(readback, f"ports_func_{corner}.tsv"))}
            signoff = signoff_slacks(timing_dir, corner)
        except (OSError, ValueError, KeyError) as error:
            verdict(part, False, f"cannot read the timing results: {error}")
            continue

        # Hand-off constraints against the project's
        try:
            reference = {row["port"]: row for row in read_rows(os.path.join(readback, f"ports_reference_{corner}.tsv"))}
        except OSError as error:
            verdict(f"sdc {corner}", False, f"no reference slacks: {error}")
            reference = None
        if reference is not None:
            gaps = []
            for name, row in netlist.items():
                for key in ("slack_max", "slack_min"):
                    ours, theirs = number(row[key]), number(reference.get(name, {}).get(key, ""))
                    if ours is None and theirs is None:
                        continue
                    if ours is None or theirs is None:
                        gaps.append((float("inf"), name, key))
                    else:
                        gaps.append((abs(ours - theirs), name, key))
            worst = max(gaps, default=(float("inf"), "-", "-"))
            verdict(f"sdc {corner}", len(gaps) > 0 and worst[0] <= REFERENCE_TOLERANCE,
                    f"{DESIGN}_func_{corner}.sdc against the project's functional constraints on the hand-off netlist "
                    f"and parasitics, {len(gaps)} port slacks: worst gap {worst[0]:.2f} ps ({worst[1]} {worst[2]}), "
                    f"at most {REFERENCE_TOLERANCE}")

        arcs = {}
        for row in model:
            arcs.setdefault((row["port"], row["delay"], row["clock"]), []).append(row)

        # Arcs of every port
        missing = []
        unread_bad = []
        for name, port in ports.items():
            if port["clock"] is None:
                continue
            if name in UNREAD:
                if name not in netlist or netlist[name]["pins"] != "0" or any(key[0] == name for key in arcs):
                    unread_bad.append(name)
                continue
            clocks = ["clk", "ring_clk"] if port["clock"] == "both" else [port["clock"]]
            delays = ["max"] if name in ("rst_n", "ring_rst_n") else ["max", "min"]
            for clock in clocks:
                for delay in delays:
                    if (name, delay, clock) not in arcs:
                        missing.append(f"{name} {delay} {clock}")
        verdict(part, not missing and not unread_bad,
                f"{len(missing)} port arcs missing ({', '.join(missing[:6])}); "
                f"{len(UNREAD) - len(unread_bad)} of {len(UNREAD)} unread target bits unconnected and without arcs"
                + (f", wrong: {', '.join(unread_bad)}" if unread_bad else ""))

        # Model against netlist and sign-off
        model_gaps = []
        direct_gaps = []
        signoff_gaps = []
        bounded = 0
        above = []
        compared = 0
        for (name, delay, clock), rows in arcs.items():
            port = ports.get(name)
            if not port or port["budget"] is None or port["clock"] == "both" or clock != port["clock"]:
                continue
            slack = min(float(row["slack"]) for row in rows)
            netlist_slack = number(netlist[name]["slack_max" if delay == "max" else "slack_min"])
            if netlist_slack is None:
                model_gaps.append((float("inf"), name, delay))
                continue
            compared += 1
            model_gaps.append((slack - netlist_slack, name, delay))
            worst_end = name if port["direction"] == "output" else netlist[name][f"end_{delay}"]
            # The endpoint's slack is written to three decimals, so it matches the port's
            # within rounding when the port's worst path ends there
            end_slack = number(netlist[name][f"end_slack_{delay}"])
            if (worst_end, delay) in signoff and (port["direction"] == "output" or (
                    end_slack is not None and abs(end_slack - netlist_slack) < 0.001
                    and signoff[(worst_end, delay)][1] == name)):
                direct_gaps.append((slack - signoff[(worst_end, delay)][0], name, delay))
            if port["direction"] == "output":
                endpoint, path_slack = name, netlist_slack
            else:
                endpoint, path_slack = netlist[name][f"end_{delay}"], number(netlist[name][f"end_slack_{delay}"])
            if (endpoint, delay) not in signoff or path_slack is None:
                continue
            signoff_slack, start = signoff[(endpoint, delay)]
            if start == name or endpoint == name:
                signoff_gaps.append((abs(path_slack - signoff_slack), name, delay))
            else:
                bounded += 1
                if signoff_slack > path_slack + SIGNOFF_TOLERANCE:
                    above.append(f"{name} {delay}")
        optimistic = max(model_gaps, default=(0.0, "-", "-"))
        pessimistic = min(model_gaps, default=(0.0, "-", "-"))
        close = sum(1 for gap, *_ in model_gaps if abs(gap) <= MODEL_TOLERANCE)
        worst_signoff = max(signoff_gaps, default=(float("inf"), "-", "-"))
        direct_high = max(direct_gaps, default=(float("inf"), "-", "-"))
        direct_low = min(direct_gaps, default=(float("-inf"), "-", "-"))
        verdict(part, direct_high[0] <= MODEL_TOLERANCE + SIGNOFF_TOLERANCE
                and -direct_low[0] <= MODEL_PESSIMISM + SIGNOFF_TOLERANCE,
                f"model slacks against the sign-off's port slacks in {len(direct_gaps)} port arcs: "
                f"from {direct_low[0]:+.2f} ps ({direct_low[1]} {direct_low[2]}) "
                f"to {direct_high[0]:+.2f} ps ({direct_high[1]} {direct_high[2]})")
        verdict(part, compared > 0 and optimistic[0] <= MODEL_TOLERANCE and -pessimistic[0] <= MODEL_PESSIMISM,
                f"model slacks of {compared} port arcs against the netlist with the hand-off constraints: "
                f"{close} within {MODEL_TOLERANCE} ps, most optimistic {optimistic[0]:+.2f} ps ({optimistic[1]} "
                f"{optimistic[2]}, at most {MODEL_TOLERANCE:+}), most pessimistic {pessimistic[0]:+.2f} ps "
                f"({pessimistic[1]} {pessimistic[2]}, at least {-MODEL_PESSIMISM:+})")
        verdict(f"sdc {corner}", len(signoff_gaps) > 0 and worst_signoff[0] <= SIGNOFF_TOLERANCE and not above,
                f"hand-off constraints against the sign-off in {len(signoff_gaps)} port arcs: worst gap "
                f"{worst_signoff[0]:.2f} ps ({worst_signoff[1]} {worst_signoff[2]}), at most {SIGNOFF_TOLERANCE}; "
                f"{bounded} more whose endpoint the sign-off reached first from elsewhere, "
                f"{len(above)} of them with more slack there ({', '.join(above[:4])})")

        # Figures by port group
        groups = {}
        for row in model:
            port = ports.get(row["port"])
            if not port or port["budget"] is None or row["clock"] != port["clock"]:
                continue
            group = groups.setdefault((port["group"], row["clock"]), {"direction": port["direction"],
                                                                      "budget": port["budget"]})
            value, slack = float(row["value"]), float(row["slack"])
            if port["direction"] == "input":
                key = "setup" if row["delay"] == "max" else "hold"
                group[key] = max(value, group.get(key, value))
            elif row["delay"] == "max":
                group["latest"] = max(value, group.get("latest", value))
            else:
                group["earliest"] = min(value, group.get("earliest", value))
            key = f"slack_{row['delay']}"
            group[key] = min(slack, group.get(key, slack))
        print(f"readback: liberty {corner}: group, clock, period, budget, setup/hold time or latest/earliest "
              f"clock-to-output, setup margin, hold margin (ps)")
        for (name, clock), group in sorted(groups.items()):
            if group["direction"] == "input":
                values = f"setup {group['setup']:.1f} hold {group['hold']:.1f}"
            else:
                values = f"clock-to-output {group['latest']:.1f} / {group['earliest']:.1f}"
            print(f"readback: liberty {corner}: {name}, {clock}, {PERIOD[clock]:.0f}, "
                  f"{group['direction']} {group['budget']}, {values}, margin {group['slack_max']:.1f} / "
                  f"{group['slack_min']:.1f}")


# Abstract
def read_lef(path):
    with open(path) as source:
        text = source.read()
    macro = re.search(r"MACRO (\S+)(.*?)END \1", text, re.S)
    if not macro:
        raise ValueError(f"no MACRO in {path}")
    body = macro.group(2)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body)
    pins = {}
    for match in re.finditer(r"PIN (\S+)(.*?)END \1\n", body, re.S):
        name, pin = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION (\w+)", pin)
        use = re.search(r"USE (\w+)", pin)
        shapes = []
        for layer, rectangles in re.findall(r"LAYER (\S+) ;(.*?)(?=LAYER|END)", pin, re.S):
            for rectangle in re.findall(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", rectangles):
                shapes.append((layer, tuple(float(value) for value in rectangle)))
        pins[name] = {"direction": direction.group(1) if direction else None,
                      "use": use.group(1) if use else None, "shapes": shapes}
    obstruction = re.search(r"\n\s*OBS(.*?)\n\s*END\n", body, re.S)
    obstruction_layers = re.findall(r"LAYER (\S+) ;", obstruction.group(1)) if obstruction else []
    layers = set(re.findall(r"LAYER (\S+) ;", body))
    return macro.group(1), (float(size.group(1)), float(size.group(2))) if size else None, pins, \
        obstruction_layers, layers


def read_def(path):
    die = None
    straps = set()
    net = None
    units = 1000.0
    with open(path) as source:
        inside = False
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [float(value) / units for value in re.findall(r"-?\d+", line)]
                die = tuple(values[:4])
            elif line.startswith("SPECIALNETS"):
                inside = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif inside:
                start = re.match(r"\s*- (\S+)", line)
                if start:
                    net = start.group(1)
                wire = re.search(r"(?:ROUTED|NEW) M7 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", line)
                if wire and net:
                    width, x, y1 = (int(value) for value in wire.group(1, 2, 3))
                    x2 = x if wire.group(4) == "*" else int(wire.group(4))
                    y2 = y1 if wire.group(5) == "*" else int(wire.group(5))
                    if x2 != x:
                        raise ValueError(f"an M7 strap of {net} is not upright in {path}")
                    straps.add((net, round((x - width / 2) / units, 3), round((x + width / 2) / units, 3),
                                round(min(y1, y2) / units, 3), round(max(y1, y2) / units, 3)))
    if die is None:
        raise ValueError(f"no DIEAREA in {path}")
    return die, straps


def check_abstract(handoff, ports):
    part = "abstract"
    try:
        name, size, pins, obstruction_layers, layers = read_lef(os.path.join(handoff, f"{DESIGN}.lef"))
        die, def_straps = read_def(os.path.join(handoff, f"{DESIGN}.def"))
    except (OSError, ValueError) as error:
        verdict(part, False, f"cannot read the abstract or the DEF: {error}")
        return None
    die_size = (round(die[2] - die[0], 3), round(die[3] - die[1], 3))
    verdict(part, name == DESIGN and size == die_size and die[:2] == (0.0, 0.0),
            f"macro {name}, size {size[0]} x {size[1]} um, DEF die {die_size[0]} x {die_size[1]} um")

    # Signal pins
    wrong = []
    for pin_name, port in ports.items():
        pin = pins.get(pin_name)
        if not pin:
            wrong.append(f"{pin_name} missing")
            continue
        if pin["direction"] != port["direction"].upper() or pin["use"] != "SIGNAL":
            wrong.append(f"{pin_name} {pin['direction']} {pin['use']}")
        if len(pin["shapes"]) != 1:
            wrong.append(f"{pin_name} has {len(pin['shapes'])} shapes")
            continue
        layer, (x1, y1, x2, y2) = pin["shapes"][0]
        edge = "south" if y1 == 0.0 else "west" if x1 == 0.0 else "inside"
        if layer != EDGE_LAYER[port["edge"]] or edge != port["edge"]:
            wrong.append(f"{pin_name} on {layer} at the {edge} edge")
    extra = sorted(set(pins) - set(ports) - {"VDD", "VSS"})
    verdict(part, not wrong and not extra,
            f"{len(ports)} signal pins checked for direction, edge and layer (south M5, west M4): "
            f"{len(wrong)} wrong ({'; '.join(wrong[:6])}), {len(extra)} not in the interface ({', '.join(extra[:6])})")

    # Supply pins
    lef_straps = set()
    supply_wrong = []
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(net)
        if not pin or pin["use"] != use:
            supply_wrong.append(f"{net} missing or not {use}")
            continue
        for layer, (x1, y1, x2, y2) in pin["shapes"]:
            if layer != "M7":
                supply_wrong.append(f"{net} shape on {layer}")
            lef_straps.add((net, round(x1, 3), round(x2, 3), round(y1, 3), round(y2, 3)))
    core_width = die_size[0] - 2 * CORE_MARGIN
    first_column = CORE_MARGIN + (core_width / 2) % FEED_PITCH
    columns = {}
    for net, x1, x2, *_ in lef_straps:
        column = round(((x1 + x2) / 2 - first_column) / FEED_PITCH)
        offset = (x1 + x2) / 2 - first_column - column * FEED_PITCH
        if abs(offset) > FEED_REACH:
            supply_wrong.append(f"{net} strap at {x1} um outside the feed columns")
        columns.setdefault(column, set()).add(net)
    verdict(part, not supply_wrong and lef_straps == def_straps and all(len(nets) == 2 for nets in columns.values()),
            f"{len(lef_straps)} M7 supply straps in {len(columns)} feed columns from {first_column:.3f} um on a "
            f"{FEED_PITCH:.0f} um pitch; {len(lef_straps ^ def_straps)} differ from the DEF's M7 straps"
            + (f"; {'; '.join(supply_wrong[:4])}" if supply_wrong else ""))

    # Layers
    routing = [f"M{index}" for index in range(1, 8)]
    above = sorted(layer for layer in layers if re.fullmatch(r"(M([89]|\d\d)|V([7-9]|\d\d)|Pad)", layer))
    verdict(part, all(layer in obstruction_layers for layer in routing) and not above,
            f"obstructions on {', '.join(layer for layer in obstruction_layers if layer in routing)}; "
            f"layers above M7: {', '.join(above) or 'none'}")
    return die_size, pins


def check_gds(handoff, die_size):
    part = "gds"
    path = os.path.join(handoff, f"{DESIGN}.gds")
    if not os.path.isfile(path):
        verdict(part, False, f"no file {path}")
        return
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        verdict(part, False, f"{len(tops)} top cells: {', '.join(top.name for top in tops)}")
        return
    box = tops[0].dbbox()
    size = (round(box.width(), 3), round(box.height(), 3))
    verdict(part, tops[0].name == DESIGN and size == die_size and (box.left, box.bottom) == (0.0, 0.0),
            f"top cell {tops[0].name}, bounding box {size[0]} x {size[1]} um from ({box.left}, {box.bottom})")


def check_pin_list(handoff, ports, lef_pins, die_size):
    part = "pin list"
    try:
        with open(os.path.join(handoff, f"{DESIGN}_pins.csv")) as source:
            rows = list(csv.DictReader(source))
    except OSError as error:
        verdict(part, False, f"cannot read the pin list: {error}")
        return
    listed = {row["name"]: row for row in rows}
    mismatched = []
    for name, port in ports.items():
        row = listed.get(name)
        if not row:
            mismatched.append(f"{name} missing")
            continue
        layer, (x1, y1, x2, y2) = lef_pins[name]["shapes"][0] if name in lef_pins else ("-", (0, 0, 0, 0))
        if (row["edge"], row["layer"], row["direction"]) != (port["edge"], layer, port["direction"]) \
                or abs(float(row["x"]) - (x1 + x2) / 2) > 0.001 or abs(float(row["y"]) - (y1 + y2) / 2) > 0.001:
            mismatched.append(f"{name} {row['edge']} {row['layer']} ({row['x']}, {row['y']})")
    verdict(part, len(rows) == len(ports) and not mismatched,
            f"{len(rows)} pins listed, {len(mismatched)} unlike the interface or the abstract "
            f"({'; '.join(mismatched[:4])})")

    # South edge
    core_width = die_size[0] - 2 * CORE_MARGIN
    south = [row for row in rows if row["edge"] == "south"]
    south.sort(key=lambda row: float(row["x"]))
    order = [row["name"] for row in south]
    wanted = expected_order([name for _, names, *_ in SOUTH_GROUPS for name in names])
    first = next((index for index, pair in enumerate(zip(order, wanted)) if pair[0] != pair[1]), None)
    spans = []
    at = 0
    for group, names, start, end in SOUTH_GROUPS:
        count = len(expected_order(names))
        chunk = south[at:at + count]
        at += count
        if not chunk:
            spans.append(f"{group} empty")
            continue
        low = (float(chunk[0]["x"]) - CORE_MARGIN) / core_width
        high = (float(chunk[-1]["x"]) - CORE_MARGIN) / core_width
        inside = low >= start - 0.005 and high <= end + 0.005
        spans.append(f"{group} {100 * low:.1f}% to {100 * high:.1f}%{'' if inside else ' (outside)'}")
    verdict(part, order == wanted and "outside" not in " ".join(spans),
            f"south edge, west to east: "
            + ("in the interface order" if order == wanted else
               f"out of order from position {first}: {order[first] if first is not None and first < len(order) else '-'} "
               f"where {wanted[first] if first is not None and first < len(wanted) else '-'} belongs")
            + f"; {', '.join(spans)}")

    # West edge
    core_height = die_size[1] - 2 * CORE_MARGIN
    west = [row for row in rows if row["edge"] == "west"]
    west.sort(key=lambda row: float(row["y"]))
    order = [row["name"] for row in west]
    wanted = expected_order(WEST_ORDER)
    position = {row["name"]: float(row["y"]) for row in west}
    middle = CORE_MARGIN + core_height / 2
    macro_row = CORE_MARGIN + core_height - MACRO_ROW_HEIGHT
    offsets = {name: abs(position.get(name, 0.0) - middle) for name in ("rst_n", "clk", "ring_clk", "ring_rst_n")}
    farthest = max(offsets, key=offsets.get)
    clocks_near = offsets[farthest] <= CLOCK_WINDOW
    scan_from = position.get("scan_in[0]", 0.0) >= CORE_MARGIN + SCAN_START - M4_PITCH
    below_macros = all(y < macro_row for y in position.values())
    verdict(part, order == wanted and clocks_near and scan_from and below_macros,
            f"west edge, south to north: {'in the interface order' if order == wanted else 'out of order'}; "
            f"clocks and resets {'within' if clocks_near else 'not within'} {CLOCK_WINDOW} um of mid-height "
            f"({middle:.3f} um), {farthest} at {offsets[farthest]:.3f} um; "
            f"scan from {position.get('scan_in[0]', 0.0):.3f} um; "
            f"highest pin {max(position.values(), default=0.0):.3f} um, macro row from {macro_row:.3f} um")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: handoff_views.py HANDOFF_DIR SIGNOFF_TIMING_DIR")
    handoff, timing_dir = sys.argv[1:]
    ports = port_table()
    try:
        check_timing(handoff, timing_dir, ports)
    except (KeyError, ValueError, IndexError) as error:
        verdict("liberty", False, f"the timing results do not read: {error!r}")
    result = check_abstract(handoff, ports)
    if result:
        die_size, lef_pins = result
        check_gds(handoff, die_size)
        check_pin_list(handoff, ports, lef_pins, die_size)
    else:
        verdict("gds", False, "not compared, the abstract did not read")
        verdict("pin list", False, "not compared, the abstract did not read")
    print(f"FIGURE handoff_readback_failures {len(failures)}")
    print(f"handoff views: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
