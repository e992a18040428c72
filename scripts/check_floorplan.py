#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py : floorplan, pin and scan targets of the placed block
# ==============================================================================

import argparse
import csv
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pin_order import pin_rows  # noqa: E402

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------


def read_settings(path):
    """Values of the 'set NAME VALUE' lines of the layout settings, with braces
    taken off and their contents kept as written."""
    settings = {}
    text = open(path).read()
    for match in re.finditer(r"^set\s+(\w+)\s+", text, re.MULTILINE):
        rest = text[match.end():]
        if rest.startswith("{"):
            depth = 0
            for index, char in enumerate(rest):
                depth += {"{": 1, "}": -1}.get(char, 0)
                if depth == 0:
                    settings[match.group(1)] = rest[1:index]
                    break
        else:
            settings[match.group(1)] = rest.split("\n", 1)[0].split()[0]
    return settings


def read_lef_sizes(paths):
    """Size of every site and macro of the LEF files, and the side of the
    first signal pin of each block."""
    sizes = {}
    pin_side = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and len(words) == 2:
                macro = words[1]
            elif words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "USE" and pin and words[1] != "SIGNAL":
                pin = None
            elif words[0] == "RECT" and pin and macro not in pin_side:
                pin_side[macro] = float(words[1])
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return sizes, pin_side


class Design:
    """Components, blockages, rows and nets of a DEF."""

    def __init__(self, path):
        self.path = path
        self.units = 1000
        self.die = None
        self.rows = []
        self.components = {}
        self.blockages = []
        self.nets = {}
        self.pins_of_component = {}
        section = None
        statement = ""
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    self.units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    self.die = tuple(numbers[:4])
                elif words[0] == "ROW":
                    x, y, count = int(words[3]), int(words[4]), int(words[7])
                    step = int(words[11])
                    self.rows.append((x, y, x + count * step))
                elif words[0] in ("COMPONENTS", "BLOCKAGES", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            self.add(section, statement.strip())
            statement = ""

    def add(self, section, statement):
        if section == "COMPONENTS":
            words = statement.split()
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
            self.components[words[1]] = {
                "master": words[2],
                "x": int(place.group(1)) if place else None,
                "y": int(place.group(2)) if place else None,
                "orient": place.group(3) if place else None,
            }
        elif section == "BLOCKAGES":
            if "PLACEMENT" in statement:
                box = [int(value) for value in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement) for value in value]
                kind = "soft" if "SOFT" in statement else ("partial" if "PARTIAL" in statement else "hard")
                self.blockages.append((kind, box[0], box[1], box[2], box[3]))
        elif section == "NETS":
            name = statement.split()[1]
            # A routed net's wiring follows its first '+', and its points
            # would read as connections.
            members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split(" + ", 1)[0])
            self.nets[name] = members
            for component, pin in members:
                self.pins_of_component.setdefault(component, {})[pin] = name

    def um(self, value):
        return value / self.units


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print(("pass  " if passed else "FAIL  ") + text)
        if not passed:
            self.failures += 1


def box_of(component, sizes, units):
    """Placed box of a component in database units, turned by its orientation."""
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + round(width * units), component["y"] + round(height * units))


def pins_face(component, pin_side, sizes):
    """Side that a block's pins face: the LEF puts them on one vertical edge,
    which the orientation may mirror."""
    width = sizes[component["master"]][0]
    left = pin_side[component["master"]] < width / 2
    mirrored = component["orient"] in ("FN", "S")
    return "west" if left != mirrored else "east"


# A netlist in the frozen outline must leave room for the taps, tree, repair
# and scan that layout adds (52.0% at the floorplan to 56.3% routed in run
# 009) below the placement density of 62%.
FROZEN_UTILIZATION_MAX = 0.57


def check_outline(report, floorplan, settings, sizes):
    xs0 = min(row[0] for row in floorplan.rows)
    ys0 = min(row[1] for row in floorplan.rows)
    xs1 = max(row[2] for row in floorplan.rows)
    ys1 = max(row[1] for row in floorplan.rows) + round(sizes[settings["site_name"]][1] * floorplan.units)
    core = (xs0, ys0, xs1, ys1)
    core_area = floorplan.um(xs1 - xs0) * floorplan.um(ys1 - ys0)
    used = 0.0
    for component in floorplan.components.values():
        width, height = sizes[component["master"]]
        used += width * height
    target = float(settings["utilization"])
    utilization = used / core_area
    # Once the outline is frozen, the utilization is whatever the grade's
    # netlist gives in it, so only the outline itself is held.
    frozen = settings.get("core_frozen", "").split()
    if frozen:
        width, height = (float(value) for value in frozen)
        report.check(abs(floorplan.um(xs1 - xs0) - width) < 0.001 and abs(floorplan.um(ys1 - ys0) - height) < 0.001,
                     f"core {floorplan.um(xs1 - xs0):.3f} x {floorplan.um(ys1 - ys0):.3f} um, "
                     f"frozen outline {width:.3f} x {height:.3f} um")
        report.check(utilization <= FROZEN_UTILIZATION_MAX,
                     f"utilization at the floorplan {100 * utilization:.2f} % in the frozen outline, "
                     f"{100 * target:.0f} % at RTL freeze, at most {100 * FROZEN_UTILIZATION_MAX:.0f} %")
    else:
        report.check(abs(utilization - target) <= 0.005,
                     f"utilization at the floorplan {100 * utilization:.2f} %, target {100 * target:.0f} %")
    aspect = (xs1 - xs0) / (ys1 - ys0)
    wanted = float(settings["aspect_ratio"])
    report.check(abs(aspect - wanted) / wanted <= 0.02, f"core aspect {aspect:.2f}, target {wanted:.0f}:1")
    return core


def check_macros(report, floorplan, placed, settings, sizes, pin_side, core):
    units = placed.units
    sixth = (core[2] - core[0]) / 6.0
    wbuf = settings["wbuf_master"]
    repack = settings["repack_master"]
    channel_pattern = re.compile(settings["channel_regex"])
    halo_x = round(float(settings["macro_halo_x"]) * units)
    halo_y = round(float(settings["macro_halo_y"]) * units)

    channels = {}
    for name, component in placed.components.items():
        if component["master"] == wbuf:
            match = channel_pattern.search(name)
            if match:
                channels[int(match.group(1))] = (name, component)
    report.check(sorted(channels) == list(range(12)),
                 f"write buffers found by name for channels 0 to 11 ({sorted(channels)})")

    for channel, (name, component) in sorted(channels.items()):
        box = box_of(component, sizes, units)
        tile = channel % 6
        left = core[0] + tile * sixth
        right = left + sixth
        if channel < 6:
            report.check(box[3] == core[3], f"channel {channel} write buffer flush with the north edge")
        else:
            report.check(box[1] == core[1], f"channel {channel} write buffer flush with the south edge")
        report.check(left <= box[0] and box[2] <= right, f"channel {channel} write buffer within sixth {tile}")
        report.check(component["orient"] in ("N", "FN", "S", "FS"),
                     f"channel {channel} write buffer upright ({component['orient']})")
        room_west = box[0] - left
        room_east = right - box[2]
        logic_side = "west" if room_west > room_east else "east"
        facing = pins_face(component, pin_side, sizes)
        report.check(facing == logic_side,
                     f"channel {channel} write buffer pins face {facing}, its logic lies {logic_side}")

    middle = ((core[0] + core[2]) / 2.0, (core[1] + core[3]) / 2.0)
    repacks = [(name, component) for name, component in placed.components.items() if component["master"] == repack]
    report.check(len(repacks) == 4, f"four repack macros ({len(repacks)} found)")
    for name, component in repacks:
        box = box_of(component, sizes, units)
        centre = ((box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0)
        report.check(abs(centre[0] - middle[0]) <= 0.1 * sixth and core[0] + 2 * sixth <= box[0]
                     and box[2] <= core[0] + 4 * sixth and abs(centre[1] - middle[1]) <= (core[3] - core[1]) / 3,
                     f"{name} in the middle column near the centre")
        report.check(component["orient"] in ("N", "FN", "S", "FS"), f"{name} upright ({component['orient']})")

    # Keep-outs: no cell within a macro's halo, closed gaps between
    # neighbouring write buffers, soft blockages in the spine band
    # The halos are the placement keep-outs, laid at the floorplan. The route
    # stage moves the repack macros that face east by less than an M3 pitch
    # towards their pins, so a routed layout is judged at the floorplan's
    # macro places.
    macros = [box_of(component, sizes, units) for component in floorplan.components.values()
              if component["master"] in (wbuf, repack)]
    intruders = []
    for name, component in placed.components.items():
        if component["master"] in (wbuf, repack) or component["x"] is None:
            continue
        width, height = sizes[component["master"]]
        cell = (component["x"], component["y"], component["x"] + round(width * units),
                component["y"] + round(height * units))
        for macro in macros:
            if (cell[0] < macro[2] + halo_x and cell[2] > macro[0] - halo_x
                    and cell[1] < macro[3] + halo_y and cell[3] > macro[1] - halo_y):
                intruders.append(name)
                break
    report.check(not intruders, f"no cell within a macro halo ({len(intruders)} found"
                 + (f", such as {intruders[0]})" if intruders else ")"))
    hard = [blockage for blockage in placed.blockages if blockage[0] == "hard"]
    soft = [blockage for blockage in placed.blockages if blockage[0] == "soft"]
    report.check(len(hard) >= 4, f"hard blockages in the gaps between write buffers ({len(hard)})")
    report.check(len(soft) >= 6, f"soft blockages in the spine band and lane channel ({len(soft)})")
    return channels


def check_pins(report, placed_path, pin_order_path, settings, core, units):
    rows = pin_rows(placed_path)
    sixth = (core[2] - core[0]) / 6.0
    top_route = settings["top_route"]
    layer_number = lambda layer: int(layer[1:]) if re.fullmatch(r"M\d+", layer) else 99
    wrong = []
    for row in rows:
        name = row["port"]
        channel = re.match(r"ch(\d+)_", name)
        x = float(row["x_um"]) * units
        if channel:
            number = int(channel.group(1))
            edge = "north" if number < 6 else "south"
            left = core[0] + (number % 6) * sixth
            inside = left <= x <= left + sixth
        elif name.startswith("d2d_"):
            edge = "west"
            inside = True
        else:
            edge = "east"
            inside = True
        if row["edge"] != edge or not inside or layer_number(row["layer"]) > layer_number(top_route):
            wrong.append(f"{name} on {row['edge']} {row['layer']}")
    report.check(not wrong, f"every port on its edge, within its sixth and up to {top_route} ({len(wrong)} wrong"
                 + (f", such as {wrong[0]})" if wrong else ")"))

    for bus in ("d2d_rx_data", "d2d_tx_data"):
        bits = sorted(((int(re.search(r"\[(\d+)\]", row["port"]).group(1)), -float(row["y_um"]))
                       for row in rows if row["port"].startswith(bus + "[")))
        ordered = all(a[1] < b[1] for a, b in zip(bits, bits[1:]))
        report.check(ordered and len(bits) == 256, f"{bus} in bit order from north to south")

    if not os.path.exists(pin_order_path):
        report.check(False, f"pin order file {pin_order_path} exists")
        return
    written = {row["port"]: row for row in csv.DictReader(line for line in open(pin_order_path) if not line.startswith("#"))}
    moved = [row["port"] for row in rows
             if row["port"] not in written
             or any(written[row["port"]][field] != row[field] for field in ("edge", "layer", "x_um", "y_um"))]
    report.check(not moved and len(written) == len(rows),
                 f"pins as the pin order file gives them ({len(moved)} differ"
                 + (f", such as {moved[0]})" if moved else ")"))


def read_spares(path):
    """Instance names of an ECO's spare cells, from its list."""
    if not path:
        return set()
    with open(path) as handle:
        return {row["instance"] for row in csv.DictReader(row for row in handle if not row.startswith("#"))}


def check_scan(report, placed, settings, spares):
    chain_count = int(settings["chain_count"])
    first_stage = re.compile(settings["sync_first_stage"])
    masters = {name: component["master"] for name, component in placed.components.items()}
    scan_flops = {name for name, master in masters.items() if master.startswith("SDF")}

    # Spare flip-flops stay off the chains, and each one on the list must exist.
    spare_flops = {name for name in spares if masters.get(name, "").startswith("SDF")}
    missing = sorted(name for name in spares if name not in masters)
    if spares:
        report.check(not missing, f"{len(spares)} listed spare cells placed" +
                     (f" ({len(missing)} missing, such as {missing[0]})" if missing else ""))
        report.check(spare_flops, f"{len(spare_flops)} spare scan flops, on no chain")
    scan_flops -= spare_flops
    plain = [name for name, master in masters.items() if master.startswith("DFFHQN")]
    report.check(not plain, f"every DFFHQN swapped for a scan flop ({len(plain)} left)")

    def next_links(net):
        """Scan inputs and scan outputs reached from a net through buffers,
        inverters and lockup latches."""
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for component, pin in placed.nets.get(current, []):
                if component == "PIN":
                    if pin.startswith("scan_out["):
                        found.append(("port", pin))
                    continue
                master = masters.get(component, "")
                outputs = placed.pins_of_component.get(component, {})
                if master.startswith("SDF") and pin == "SI":
                    found.append(("flop", component))
                elif re.match(r"(BUF|INV|HB|CKINV)", master) and pin == "A" and "Y" in outputs:
                    pending.append(outputs["Y"])
                elif master.startswith("DLL") and pin == "D" and "Q" in outputs:
                    pending.append(outputs["Q"])
        return found

    lengths = []
    on_chain = set()
    broken = []
    ends_on_sync = []
    for chain in range(chain_count):
        port = f"scan_in[{chain}]"
        net = next((name for name, members in placed.nets.items() if ("PIN", port) in members), None)
        flops = []
        links = next_links(net) if net else []
        while True:
            flop_links = [link for link in links if link[0] == "flop"]
            port_links = [link for link in links if link[0] == "port"]
            if len(flop_links) == 1 and not port_links and flop_links[0][1] not in on_chain:
                flop = flop_links[0][1]
                flops.append(flop)
                on_chain.add(flop)
                links = next_links(placed.pins_of_component[flop].get("QN", ""))
                continue
            if not flop_links and port_links == [("port", f"scan_out[{chain}]")] and flops:
                break
            broken.append(chain)
            break
        lengths.append(len(flops))
        if flops and first_stage.search(flops[-1]):
            ends_on_sync.append(chain)
    report.check(not broken, f"{chain_count} chains traced from scan_in to scan_out" +
                 (f" (broken: {broken})" if broken else ""))
    report.check(lengths and max(lengths) - min(lengths) <= 1,
                 f"chain lengths {min(lengths)} to {max(lengths)} flops")
    report.check(on_chain == scan_flops, f"every scan flop on one chain ({len(on_chain)} of {len(scan_flops)})")
    report.check(not on_chain & spare_flops, "no spare flop on a chain")
    report.check(not ends_on_sync, "no chain ends on a synchronizer's first stage" +
                 (f" (chains {ends_on_sync})" if ends_on_sync else ""))


def check_layers(report, settings, limits):
    top = limits.get("routing", {}).get("top_layer")
    signal_top = settings["signal_layers"].split("-")[-1]
    clock_top = settings["clock_layers"].split("-")[-1]
    report.check(top is not None and signal_top == top and clock_top == top and settings["top_route"] == top,
                 f"routing layers up to {signal_top} (signals), {clock_top} (clocks), limit {top}")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    parser = argparse.ArgumentParser(description="Hold the placed layout to its floorplan and scan targets.")
    parser.add_argument("--floorplan", default=os.path.join(root, "build/pnr/2_scan_swap.def"))
    parser.add_argument("--placed", default=os.path.join(root, "build/pnr/4_place.def"))
    parser.add_argument("--settings", action="append",
                        help="layout settings, then a grade's own, each overriding the one before")
    parser.add_argument("--limits", default=os.path.join(root, "signoff/cfu.limits.toml"))
    parser.add_argument("--pin-order", default=os.path.join(root, "doc/pin_order.csv"))
    parser.add_argument("--platform", default=platform)
    parser.add_argument("--spares", help="an ECO's list of spare cells, whose flip-flops are on no chain")
    arguments = parser.parse_args()

    arguments.settings = arguments.settings or [os.path.join(root, "flow/settings.tcl")]
    for path in (arguments.floorplan, arguments.placed, *arguments.settings, arguments.limits,
                 *([arguments.spares] if arguments.spares else [])):
        if not os.path.exists(path):
            sys.exit(f"FAIL  missing input {path}")
    settings = {}
    for path in arguments.settings:
        settings.update(read_settings(path))
    limits = tomllib.load(open(arguments.limits, "rb"))
    lef_dir = os.path.join(arguments.platform, "lef")
    lefs = [os.path.join(lef_dir, name) for name in sorted(os.listdir(lef_dir))
            if name.startswith("asap7sc7p5t_28_") or name.startswith(settings["wbuf_master"])
            or name.startswith(settings["repack_master"])]
    sizes, pin_side = read_lef_sizes(lefs)

    report = Report()
    floorplan = Design(arguments.floorplan)
    placed = Design(arguments.placed)
    unknown = {component["master"] for component in placed.components.values()} - set(sizes)
    report.check(not unknown, f"every master has a LEF size ({sorted(unknown)[:3]} missing)" if unknown
                 else "every master has a LEF size")
    if unknown:
        sys.exit(1)
    core = check_outline(report, floorplan, settings, sizes)
    check_macros(report, floorplan, placed, settings, sizes, pin_side, core)
    check_pins(report, arguments.placed, arguments.pin_order, settings, core, placed.units)
    check_scan(report, placed, settings, read_spares(arguments.spares))
    check_layers(report, settings, limits)

    print(f"{'FAIL' if report.failures else 'PASS'}: {report.failures} of the floorplan and scan checks failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
