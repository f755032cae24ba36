#!/usr/bin/env python3
# ------------------------------------------------------------------
# floorplan_check.py
# Placed design against the floorplan and scan targets
# ------------------------------------------------------------------

import argparse
import glob
import os
import re
import sys

ASPECT = 4.0
ASPECT_TOLERANCE = 0.02
UTILIZATION_RANGE = (50.0, 60.0)
NARROW_UM = 14.0
CLOCK_WINDOW_UM = 2.0
EDGE_REACH_UM = 0.5
# Macros snap onto the M4 track grid, which can leave a north-edge macro
# up to one track pitch short of the core edge.
FLUSH_UM = 0.048
CHAINS = 12
CHAIN_SPREAD = 0.10
UNSCANNED = 4
FIRST_STAGE = "first_stage"
LAST_STAGE = "second_stage"
ROUTING = {"MIN_ROUTING_LAYER": "M2", "MAX_ROUTING_LAYER": "M7"}
PIN_LAYERS = {"M4", "M5"}
SUPPLY_LAYERS = {"M8", "M9"}
SUPPLY_PIN_LAYER = "M9"
MACRO_COUNTS = {"fakeram_256x64": 8, "fakeram7_256x32": 10, "fakeram7_64x256": 2}
PASS_THROUGH = re.compile(r"^(BUF|INV|CKINV|HB)\w*_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDFH")
SEQUENTIAL = re.compile(r"^(DFF|DHL|DLL|SDF|ICG)")


# ================================================================
# Readers
# ================================================================

def read_lef(platform):
    masters = {}
    paths = glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
    paths += glob.glob(os.path.join(platform, "lef", "fakeram*.lef"))
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+(?:\s+\w+)?)", body)
            signal_x = []
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.M | re.S):
                if re.search(r"USE\s+(POWER|GROUND)", pin_body):
                    continue
                for rect in re.findall(r"RECT\s+([\d.-]+)\s+[\d.-]+\s+([\d.-]+)", pin_body):
                    signal_x.append((float(rect[0]) + float(rect[1])) / 2)
            masters[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "kind": kind.group(1) if kind else "",
                "pin_x": sum(signal_x) / len(signal_x) if signal_x else None,
            }
    return masters


def section(text, name):
    match = re.search(r"^%s\b[^;]*;(.*?)^END %s" % (name, name), text, re.M | re.S)
    if not match:
        raise ValueError("DEF has no %s section" % name)
    return match.group(1)


def entries(body):
    return [item.strip() for item in re.split(r"^\s*-\s+", body, flags=re.M) if item.strip()]


def read_def(text):
    design = {}
    design["dbu"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    design["die"] = die

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        rows.append((x, y, x + count_x * step_x, y + max(count_y, 1) * max(step_y, 1)))
    design["rows"] = rows

    components = {}
    for item in entries(section(text, "COMPONENTS")):
        head = item.split()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item)
        components[head[0]] = {
            "master": head[1],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None,
        }
    design["components"] = components

    pins = {}
    for item in entries(section(text, "PINS")):
        name = item.split()[0]
        net = re.search(r"\+\s+NET\s+(\S+)", item)
        use = re.search(r"\+\s+USE\s+(\w+)", item)
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", item)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        pins[name] = {
            "net": net.group(1) if net else None,
            "use": use.group(1) if use else "SIGNAL",
            "layers": layers,
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
        }
    design["pins"] = pins

    blockages = []
    match = re.search(r"^BLOCKAGES\b[^;]*;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if match:
        for item in entries(match.group(1)):
            if not item.startswith("PLACEMENT"):
                continue
            for rect in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item):
                blockages.append(tuple(int(value) for value in rect))
    design["blockages"] = blockages

    nets = {}
    routed_layers = set()
    for item in entries(section(text, "NETS")):
        name = item.split()[0]
        head = item.split("+")[0]
        terms = []
        for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            if re.match(r"^-?\d+$|^\*$", owner):
                continue
            terms.append((owner, pin))
        nets[name] = terms
        routed_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", item))
    design["nets"] = nets
    design["routed_layers"] = routed_layers

    supply_layers = {}
    match = re.search(r"^SPECIALNETS\b[^;]*;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if match:
        for item in entries(match.group(1)):
            supply_layers[item.split()[0]] = set(re.findall(r"(?:ROUTED|NEW|FIXED|SHIELD)\s+(M\d+)", item))
    design["supply_layers"] = supply_layers
    return design


def read_plan(path):
    """{pin: (edge, layer, position in um)} as the pin script placed them."""
    plan = {}
    with open(path) as handle:
        for line in handle:
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 4:
                raise ValueError("pin plan: can't read line '%s'" % line.rstrip())
            name, edge, layer, position = fields
            plan[name] = (edge, layer, float(position))
    return plan


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(?:export\s+|override\s+)*(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


# ================================================================
# Geometry
# ================================================================

def box_of(component, masters, dbu):
    master = masters[component["master"]]
    width = round(master["width"] * dbu)
    height = round(master["height"] * dbu)
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_side(component, masters):
    # Fakeram pins lie on the west edge of the view; N and FS keep them
    # there, FN and S turn them east.
    master = masters[component["master"]]
    west = master["pin_x"] < master["width"] / 2
    if component["orient"] in ("FN", "S"):
        west = not west
    return "west" if west else "east"


def covered(span, blocks):
    low, high = span
    for block_low, block_high in sorted(blocks):
        if block_low > low:
            return False
        low = max(low, block_high)
        if low >= high:
            return True
    return low >= high


# ================================================================
# Checks
# ================================================================

def check(design, settings, masters, outline, plan):
    failures = []
    figures = {}
    dbu = design["dbu"]
    components = design["components"]

    def fail(text):
        failures.append(text)

    # outline and utilization
    core = [round(float(value) * dbu) for value in outline["CORE_AREA"].split()]
    core_x0, core_y0, core_x1, core_y1 = core
    core_w = core_x1 - core_x0
    core_h = core_y1 - core_y0
    figures["core_um"] = "%.3f x %.3f" % (core_w / dbu, core_h / dbu)
    aspect = core_w / core_h
    if abs(aspect - ASPECT) > ASPECT * ASPECT_TOLERANCE:
        fail("core aspect %.3f, not %.1f:1" % (aspect, ASPECT))
    for row in design["rows"]:
        if row[0] < core_x0 or row[1] < core_y0 or row[2] > core_x1 or row[3] > core_y1:
            fail("row at %s lies outside the core" % (row[:2],))
            break
    if not design["rows"]:
        fail("no rows")

    unknown = sorted({item["master"] for item in components.values() if item["master"] not in masters})
    if unknown:
        fail("masters without LEF: %s" % " ".join(unknown[:5]))
        return failures, figures

    used = 0.0
    for item in components.values():
        master = masters[item["master"]]
        if item["master"].startswith(("FILLER", "DECAP")):
            continue
        used += master["width"] * master["height"]
    utilization = 100.0 * used / (core_w * core_h / dbu / dbu)
    figures["utilization_pct"] = "%.1f" % utilization
    if not UTILIZATION_RANGE[0] <= utilization <= UTILIZATION_RANGE[1]:
        fail("utilization %.1f%% outside %.0f-%.0f%%" % (utilization, *UTILIZATION_RANGE))
    unplaced = [name for name, item in components.items() if item["status"] == "UNPLACED"]
    if unplaced:
        fail("%d instances unplaced, such as %s" % (len(unplaced), unplaced[0]))
        return failures, figures

    # macros
    macros = {name: item for name, item in components.items() if masters[item["master"]]["kind"].startswith("BLOCK")}
    counts = {}
    for item in macros.values():
        counts[item["master"]] = counts.get(item["master"], 0) + 1
    if counts != MACRO_COUNTS:
        fail("macros %s, not %s" % (counts, MACRO_COUNTS))
    boxes = {name: box_of(item, masters, dbu) for name, item in macros.items()}
    middle = (core_x0 + core_x1) / 2
    flush = FLUSH_UM * dbu

    def near(a, b):
        return abs(a - b) <= flush

    west_end = core_x0
    east_start = core_x1
    for name, item in macros.items():
        box = boxes[name]
        if item["status"] != "FIXED":
            fail("macro %s is not fixed" % name)
        if not near(box[1], core_y0) and not near(box[3], core_y1):
            fail("macro %s is flush with neither the north nor the south edge" % name)
        if box[0] < core_x0 or box[2] > core_x1:
            fail("macro %s leaves the core" % name)
        side = pin_side(item, masters)
        if box[2] <= middle:
            west_end = max(west_end, box[2])
            if item["master"] == "fakeram_256x64":
                fail("correspondence macro %s at the west end" % name)
            if side != "east":
                fail("west macro %s has its pins facing %s, not east" % (name, side))
        else:
            east_start = min(east_start, box[0])
            if item["master"] == "fakeram7_64x256":
                fail("hypothesis macro %s at the east end" % name)
            # each east macro faces a partner across a shared pin channel
            facing = None
            for other, other_box in boxes.items():
                if other == name or other_box[3] <= box[1] or other_box[1] >= box[3]:
                    continue
                if side == "east" and other_box[0] >= box[2] and pin_side(macros[other], masters) == "west":
                    gap = other_box[0] - box[2]
                elif side == "west" and other_box[2] <= box[0] and pin_side(macros[other], masters) == "east":
                    gap = box[0] - other_box[2]
                else:
                    continue
                if gap < NARROW_UM * dbu and (facing is None or gap < facing[1]):
                    facing = (other, gap)
            if facing is None:
                fail("east macro %s shares its pin channel with no partner" % name)
    if not any(near(box[2], core_x1) for box in boxes.values()):
        fail("no macro is flush with the east edge")
    figures["west_macros_end_um"] = "%.2f" % (west_end / dbu)
    figures["east_macros_start_um"] = "%.2f" % (east_start / dbu)

    # buffers by row: banks 0 to 3 north, 4 to 7 south
    for name, item in macros.items():
        bank = re.search(r"g_bank\\?\[(\d+)\\?\]", name)
        if bank and item["master"] in ("fakeram_256x64", "fakeram7_256x32"):
            north = near(boxes[name][3], core_y1)
            if north != (int(bank.group(1)) < 4):
                fail("bank %s of %s is in the wrong row" % (bank.group(1), name))

    # keep-outs in channels narrower than a tapped row
    walls = list(boxes.values())
    walls.append((core_x0 - 1, core_y0, core_x0, core_y1))
    walls.append((core_x1, core_y0, core_x1 + 1, core_y1))
    channels = []
    for left in walls:
        for right in walls:
            gap = right[0] - left[2]
            low = max(left[1], right[1])
            high = min(left[3], right[3])
            if 0 < gap < NARROW_UM * dbu and high > low:
                channels.append((left[2], low, right[0], high))
    cells = [(item["x"], item["y"], box_of(item, masters, dbu)) for name, item in components.items() if name not in macros]
    for channel in channels:
        spans = [(block[1], block[3]) for block in design["blockages"]
                 if block[0] <= channel[0] and block[2] >= channel[2]]
        if not covered((channel[1], channel[3]), spans):
            fail("channel %s um has no placement blockage" % ([round(value / dbu, 2) for value in channel],))
        for x, y, box in cells:
            centre_x = (box[0] + box[2]) / 2
            centre_y = (box[1] + box[3]) / 2
            if channel[0] < centre_x < channel[2] and channel[1] < centre_y < channel[3]:
                fail("a cell lies in the narrow channel %s um" % ([round(value / dbu, 2) for value in channel],))
                break
    figures["narrow_channels"] = len(channels)

    # pins by edge
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name, pin in signal_pins.items():
        if pin["x"] is None:
            fail("port %s is not placed" % name)
            continue
        if not set(pin["layers"]) <= PIN_LAYERS:
            fail("port %s on %s" % (name, pin["layers"]))
        # a pin's place is its centre, half a pin inside the die
        edge = None
        reach = EDGE_REACH_UM * dbu
        if pin["x"] <= die_x0 + reach:
            edge = "west"
        elif pin["x"] >= die_x1 - reach:
            edge = "east"
        elif pin["y"] >= die_y1 - reach:
            edge = "north"
        elif pin["y"] <= die_y0 + reach:
            edge = "south"
        if name.startswith("corr_"):
            if edge != "north" or not middle < pin["x"] < east_start:
                fail("port %s on the %s edge at x %.2f, not north over the load unit" % (name, edge, pin["x"] / dbu))
        elif name.startswith("pose_"):
            if edge != "south" or not west_end < pin["x"] < middle:
                fail("port %s on the %s edge at x %.2f, not south below the solver" % (name, edge, pin["x"] / dbu))
        elif edge != "west":
            fail("port %s on the %s edge, not west" % (name, edge))
        if name == "clk" and abs(pin["y"] - (die_y0 + die_y1) / 2) > CLOCK_WINDOW_UM * dbu:
            fail("clk at y %.2f, not at the middle of the west edge" % (pin["y"] / dbu))
    if "clk" not in signal_pins:
        fail("no clk port")

    # routing and supply layers
    for key, value in ROUTING.items():
        if settings.get(key) != value:
            fail("%s is %s, not %s" % (key, settings.get(key), value))
    high = sorted(layer for layer in design["routed_layers"] if int(layer[1:]) > int(ROUTING["MAX_ROUTING_LAYER"][1:]))
    if high:
        fail("signal wires on %s" % " ".join(high))
    for supply in ("VDD", "VSS"):
        layers = design["supply_layers"].get(supply, set())
        if not SUPPLY_LAYERS <= layers:
            fail("%s has straps on %s, without %s" % (supply, sorted(layers), sorted(SUPPLY_LAYERS - layers)))
        supply_pins = [pin for pin in design["pins"].values() if pin["net"] == supply]
        if not supply_pins or any(pin["layers"] and set(pin["layers"]) != {SUPPLY_PIN_LAYER} for pin in supply_pins):
            fail("%s pins are not on %s alone" % (supply, SUPPLY_PIN_LAYER))

    # pins against the plan
    failures += check_plan(design, plan)
    figures["planned_pins"] = len(plan)

    # scan
    failures += check_scan(design, figures)
    return failures, figures


def check_scan(design, figures):
    failures = []
    components = design["components"]
    flops = {name for name, item in components.items() if SCAN_FLOP.match(item["master"])}
    others = sorted(name for name, item in components.items()
                    if SEQUENTIAL.match(item["master"]) and not SCAN_FLOP.match(item["master"])
                    and not item["master"].startswith("ICG"))
    figures["scan_flops"] = len(flops)
    if len(others) != UNSCANNED:
        failures.append("%d flops outside scan, not %d: %s" % (len(others), UNSCANNED, " ".join(others[:6])))
    for name in others:
        if components[name]["master"].startswith("DFFHQN"):
            failures.append("flop %s was not swapped" % name)
            break

    loads = {}
    driver = {}
    for net, terms in design["nets"].items():
        for owner, pin in terms:
            if owner == "PIN":
                port = design["pins"].get(pin, {})
                key = ("PIN", pin)
                loads.setdefault(net, []).append(key)
                if port and port.get("use") != "POWER":
                    driver.setdefault(net, key)
                continue
            master = components.get(owner, {}).get("master", "")
            if pin in ("Y", "QN", "GCLK", "CON", "SN", "H", "L"):
                driver[net] = (owner, pin)
            else:
                loads.setdefault(net, []).append((owner, pin))
    pin_net = {}
    for net, terms in design["nets"].items():
        for owner, pin in terms:
            pin_net[(owner, pin)] = net

    def forward(net, seen):
        # scan inputs and output ports reached from a net through buffers
        found = []
        for owner, pin in loads.get(net, []):
            if owner == "PIN":
                found.append(("PIN", pin))
            elif pin == "SI":
                found.append((owner, pin))
            elif PASS_THROUGH.match(components[owner]["master"]) and owner not in seen:
                seen.add(owner)
                out = pin_net.get((owner, "Y"))
                if out:
                    found += forward(out, seen)
        return found

    def source(net):
        seen = set()
        while net in driver:
            owner, pin = driver[net]
            if owner == "PIN":
                return pin
            if owner in seen or not PASS_THROUGH.match(components[owner]["master"]):
                return None
            seen.add(owner)
            net = pin_net.get((owner, "A"))
        return None

    for name in sorted(flops):
        net = pin_net.get((name, "SE"))
        if net is None or source(net) != "scan_en":
            failures.append("scan flop %s has SE from %s, not scan_en" % (name, source(net) if net else None))
            break

    lengths = []
    visited = set()
    for chain in range(CHAINS):
        port = "scan_in\\[%d\\]" % chain
        alternatives = [port, "scan_in[%d]" % chain]
        port = next((item for item in alternatives if item in design["pins"]), None)
        if port is None:
            failures.append("no port scan_in[%d]" % chain)
            continue
        net = design["pins"][port]["net"]
        order = []
        end = None
        while net is not None:
            reached = forward(net, set())
            flops_next = [item for item in reached if item[0] != "PIN"]
            ports_next = [item[1] for item in reached if item[0] == "PIN" and item[1].startswith("scan_out")]
            if ports_next:
                end = ports_next[0]
            if len(flops_next) > 1:
                failures.append("chain %d forks after %s" % (chain, order[-1] if order else port))
                break
            if not flops_next:
                break
            flop = flops_next[0][0]
            if flop in visited:
                failures.append("chain %d loops at %s" % (chain, flop))
                break
            visited.add(flop)
            order.append(flop)
            net = pin_net.get((flop, "QN"))
        if end is None or end.replace("\\", "") != "scan_out[%d]" % chain:
            failures.append("chain %d ends at %s, not scan_out[%d]" % (chain, end, chain))
        if order:
            if FIRST_STAGE in order[-1] or FIRST_STAGE in order[0]:
                failures.append("chain %d ends on the synchronizer stage %s" % (chain, order[-1] if FIRST_STAGE in order[-1] else order[0]))
            for index, flop in enumerate(order[:-1]):
                if FIRST_STAGE in flop and order[index + 1] != flop.replace(FIRST_STAGE, LAST_STAGE):
                    failures.append("chain %d: %s feeds %s, not its own second stage" % (chain, flop, order[index + 1]))
        lengths.append(len(order))
    missing = flops - visited
    if missing:
        failures.append("%d scan flops on no chain, such as %s" % (len(missing), sorted(missing)[0]))
    if lengths:
        figures["chain_lengths"] = "%d-%d" % (min(lengths), max(lengths))
        if max(lengths) == 0 or max(lengths) - min(lengths) > CHAIN_SPREAD * max(lengths):
            failures.append("chains of %d to %d flops differ by over 10%%" % (min(lengths), max(lengths)))
    return failures


def check_plan(design, plan):
    """Every signal pin where the plan put it, and no pin outside it."""
    failures = []
    dbu = design["dbu"]
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    reach = EDGE_REACH_UM * dbu
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    if not plan:
        failures.append("the pin plan is empty")
    for name, (edge, layer, position) in sorted(plan.items()):
        pin = signal_pins.get(name)
        if pin is None:
            failures.append("planned pin %s is missing" % name)
            continue
        if pin["x"] is None:
            failures.append("planned pin %s is not placed" % name)
            continue
        if edge in ("north", "south"):
            along, across, edge_line = pin["x"], pin["y"], die_y1 if edge == "north" else die_y0
        else:
            along, across, edge_line = pin["y"], pin["x"], die_x0 if edge == "west" else die_x1
        if abs(across - edge_line) > reach or pin["layers"] != [layer]:
            failures.append("pin %s on %s at (%.3f, %.3f), planned on the %s edge on %s" % (
                name, "/".join(pin["layers"]), pin["x"] / dbu, pin["y"] / dbu, edge, layer))
        elif abs(along - round(position * dbu)) > 1:
            failures.append("pin %s at %.3f um along the %s edge, planned at %.3f" % (
                name, along / dbu, edge, position))
    for name in sorted(set(signal_pins) - set(plan)):
        failures.append("pin %s is not in the plan" % name)
    return failures


# ================================================================
# Self-test on broken copies
# ================================================================

def broken_copies(text):
    # A pose port moved to the east edge.
    die = re.search(r"DIEAREA\s+\(\s*-?\d+\s+-?\d+\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    match = re.search(r"(- pose_data\\?\[0\\?\][^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)(\s+)(-?\d+)", text)
    yield "pose port on the east edge", text[:match.start(2)] + die.group(1) + match.group(3) + str(int(die.group(2)) // 2) + text[match.end(4):]

    # One bus bit moved by one pin pitch along its edge.
    match = re.search(r"(- corr_data\\?\[40\\?\][^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)", text)
    yield "pin moved", text[:match.start(2)] + str(int(match.group(2)) + 384) + text[match.end(2):]

    # One bus bit dropped from the pins.
    match = re.search(r"\n\s*- corr_data\\?\[41\\?\] \+ NET[^;]*;", text)
    yield "pin missing", text[:match.start()] + text[match.end():]

    # A west macro turned with its pins to the west.
    match = re.search(r"(- \S+ fakeram7_64x256 \+ FIXED \( -?\d+ -?\d+ \) )FN", text)
    yield "hypothesis macro facing west", text[:match.start()] + match.group(1) + "N" + text[match.end():]

    # A flop left without its scan twin.
    match = re.search(r"(- \S+ )SDFH(x\d)(_ASAP7_75t_\w+)", text)
    yield "flop not swapped", text[:match.start()] + match.group(1) + "DFFHQN" + match.group(2) + match.group(3) + text[match.end():]

    # Keep-outs removed.
    yield "no channel keep-outs", re.sub(r"^BLOCKAGES.*?^END BLOCKAGES\n", "", text, flags=re.M | re.S)

    # A synchronizer's first stage followed by a stranger: its own second
    # stage renamed, so the flop behind it in the chain is no longer it.
    match = re.search(r"- (\S*%s\S*) SDFH" % FIRST_STAGE, text)
    last = match.group(1).replace(FIRST_STAGE, LAST_STAGE)
    yield "first stage without its pair", text.replace(last, last.replace(LAST_STAGE, "moved_stage"))

    # One chain cut: a scan input dropped from its net.
    match = re.search(r"\(\s*\S+\s+SI\s*\)", section(text, "NETS"))
    start = text.index("NETS") + match.start()
    start = text.index(match.group(0), start)
    yield "chain cut", text[:start] + text[start + len(match.group(0)):]


# ================================================================
# Main
# ================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--pins-only", action="store_true")
    parser.add_argument("--selftest")
    args = parser.parse_args()

    masters = read_lef(args.platform)
    settings = read_settings(args.config)
    outline = read_settings(args.outline)
    plan = read_plan(args.plan)
    with open(args.def_file) as handle:
        text = handle.read()

    # The final layout is held to the pin plan alone: its other targets
    # are checked on the placed layout.
    if args.pins_only:
        failures = check_plan(read_def(text), plan)
        for failure in failures:
            print("FAIL %s" % failure)
        print("pin check: %d pins, %s" % (len(plan), "FAIL" if failures else "PASS"))
        return 1 if failures else 0

    failures, figures = check(read_def(text), settings, masters, outline, plan)
    for key, value in figures.items():
        print("%-22s %s" % (key, value))
    for failure in failures:
        print("FAIL %s" % failure)

    if args.selftest is None:
        print("floorplan check: %s" % ("FAIL" if failures else "PASS"))
        return 1 if failures else 0

    if failures:
        print("selftest: the clean input fails, so the broken copies prove nothing")
        return 1
    missed = 0
    os.makedirs(args.selftest, exist_ok=True)
    for label, broken in broken_copies(text):
        path = os.path.join(args.selftest, re.sub(r"\W+", "_", label) + ".def")
        with open(path, "w") as handle:
            handle.write(broken)
        found, _ = check(read_def(broken), settings, masters, outline, plan)
        print("%-28s %s" % (label, "refused: " + found[0] if found else "MISSED"))
        missed += 0 if found else 1
    broken_settings = dict(settings, MAX_ROUTING_LAYER="M8")
    found, _ = check(read_def(text), broken_settings, masters, outline, plan)
    print("%-28s %s" % ("top routing layer M8", "refused: " + found[0] if found else "MISSED"))
    missed += 0 if found else 1
    broken_plan = dict(plan)
    broken_plan.pop("corr_data[40]")
    found = check_plan(read_def(text), broken_plan)
    print("%-28s %s" % ("pin left out of the plan", "refused: " + found[0] if found else "MISSED"))
    missed += 0 if found else 1
    print("floorplan check selftest: %s" % ("FAIL" if missed else "PASS"))
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
