#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from design_files import Design, Library, Netlist, Unreadable, metal_index, read_text  # noqa: E402

GRID = 0.001
SNAP = 0.27

# TARGETS
SLICE = {
    "die": (187.0, 81.0),
    "utilization_pct": 53.0,
    "utilization_tolerance_pct": 1.0,
    "halo": (2.0, 1.0),
    "pin_layers": {"M4"},
    "top_layer": "M5",
    "channel": 10.0,
    "chains": 8,
    "bins": 4,
}
ENGINE = {
    "die": (440.0, 178.0),
    # "a rectangle near 2:1" with its long axis west to east, taken as 1.8:1 to 2.2:1
    "aspect": (1.8, 2.2),
    "halo": (2.0, 2.0),
    "top_layer": "M7",
    "channel_max": 12.0,
    "chains": 64,
    "spine": (192.0, 248.0),
    # name: (lower left, DEF orientation of the planned R0, MX, MY, R180)
    "slices": {"u_slice0": ((2.0, 95.0), "N"), "u_slice1": ((2.0, 2.0), "FS"),
               "u_slice2": ((251.0, 95.0), "FN"), "u_slice3": ((251.0, 2.0), "S")},
    # edge, layers, ports by pattern
    "pins": [("north", {"M5", "M7"}, r"upd[01]_.*|epoch_tick|clk_core|rst_core_n"),
             ("west", {"M6"}, r"pass_in\[.*"),
             ("east", {"M6"}, r"pass_out\[.*"),
             ("south", {"M5", "M7"}, r"exp_.*|ahb_.*|scan_.*|clk_fab|rst_fab_n")],
}
CHAIN_MAX = 400

# The three-bin derivative (release 1.7) has its own outline and three bin pairs a slice.
RELEASES = {
    "4bin": {"slice": {}, "engine": {}},
    "3bin": {
        "slice": {"die": (143.848, 84.0), "bins": 3},
        "engine": {
            "die": (353.696, 184.0),
            "spine": (148.848, 204.848),
            "slices": {"u_slice0": ((2.0, 97.968), "N"), "u_slice1": ((2.0, 2.0), "FS"),
                       "u_slice2": ((207.848, 97.968), "FN"), "u_slice3": ((207.848, 2.0), "S")},
        },
    },
}


class Verdict:
    def __init__(self):
        self.items = []

    def add(self, name, ok, text):
        self.items.append((name, ok, text))

    def none(self, name, offenders, what):
        offenders = sorted(offenders)
        shown = ", ".join(offenders[:3]) + (f" and {len(offenders) - 3} more" if len(offenders) > 3 else "")
        self.add(name, not offenders, f"{len(offenders)} {what}" + (f": {shown}" if offenders else ""))


def overlaps(a, b):
    return a[0] < b[2] - GRID and b[0] < a[2] - GRID and a[1] < b[3] - GRID and b[1] < a[3] - GRID


def edge_of(design, box):
    left, bottom, right, top = design.die
    sides = []
    if abs(box[0] - left) < GRID:
        sides.append("west")
    if abs(box[2] - right) < GRID:
        sides.append("east")
    if abs(box[1] - bottom) < GRID:
        sides.append("south")
    if abs(box[3] - top) < GRID:
        sides.append("north")
    return sides


# CONNECTIVITY
class Connections:
    """Pin nets and drivers from the DEF's NETS, or from a flat netlist."""

    def __init__(self, design, library, netlist_path=None):
        self.library = library
        self.master = {name: component.master for name, component in design.components.items()}
        self.port_direction = {name: pin.direction for name, pin in design.pins.items()}
        self.nets = {}
        if netlist_path:
            self._from_netlist(netlist_path, design.name)
        else:
            for net, connections in design.nets.items():
                self.nets[net] = [(instance, pin) for instance, pin in connections]
        self.net_of = {}
        for net, connections in self.nets.items():
            for connection in connections:
                self.net_of[connection] = net

    def _from_netlist(self, path, top):
        netlist = Netlist([path])
        if top not in netlist.modules:
            raise Unreadable(f"{path} has no module {top}")
        module = netlist.modules[top]
        alias = {}

        def find(net):
            while alias.get(net, net) != net:
                net = alias[net]
            return net

        for left, right in module["assigns"]:
            alias[find(left)] = find(right)
        for port in module["ports"]:
            self.nets.setdefault(find(port), []).append(("PIN", port))
        for name, (master, pins) in module["instances"].items():
            self.master[name] = master
            for pin, nets in pins.items():
                if len(nets) == 1:
                    self.nets.setdefault(find(nets[0]), []).append((name, pin))

    def direction(self, instance, pin):
        if instance == "PIN":
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(self.port_direction.get(pin, ""), "INOUT")
        macro = self.library.macros.get(self.master.get(instance, ""))
        if macro is None or pin not in macro.pins:
            raise Unreadable(f"no LEF direction for {instance}/{pin}")
        return macro.pins[pin][0]

    def driver(self, net):
        drivers = [c for c in self.nets.get(net, []) if self.direction(*c) == "OUTPUT"]
        return drivers[0] if len(drivers) == 1 else None

    def repeater(self, instance):
        """(input pin, output pin, inverts) of a buffer or inverter, else None."""
        macro = self.library.macros.get(self.master.get(instance, ""))
        if macro is None or not re.match(r"(BUF|INV|HB|CKINV)", macro.name):
            return None
        inputs, outputs = macro.signal_pins("INPUT"), macro.signal_pins("OUTPUT")
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        return inputs[0], outputs[0], macro.name.startswith(("INV", "CKINV"))


def clock_domain(connections, net, memo):
    """The port that a clock net comes from, through buffers, inverters and clock gates."""
    seen = []
    while net not in memo:
        seen.append(net)
        driver = connections.driver(net)
        if driver is None:
            result = f"?{net}"
            break
        instance, pin = driver
        if instance == "PIN":
            result = pin
            break
        master = connections.master.get(instance, "")
        repeater = connections.repeater(instance)
        if repeater:
            net = connections.net_of.get((instance, repeater[0]))
        elif master.startswith("ICG"):
            net = connections.net_of.get((instance, "CLK"))
        else:
            result = f"?{instance}"
            break
        if net is None or net in seen:
            result = f"?{instance}"
            break
    else:
        result = memo[net]
    for net in seen:
        memo[net] = result
    return result


def trace_chains(connections, scan_in_pattern=r"scan_in\[(\d+)\]"):
    """Each chain from its scan_in port: the flops in order and where it ends."""
    chains = {}
    for net, members in connections.nets.items():
        for instance, pin in members:
            match = re.fullmatch(scan_in_pattern, pin) if instance == "PIN" else None
            if match:
                chains[int(match.group(1))] = net
    traced = {}
    for number, net in sorted(chains.items()):
        flops, end, inversions, visited = [], None, 0, set()
        while end is None:
            found = []
            stack = [(net, 0)]
            while stack:
                current, inverted = stack.pop()
                for instance, pin in connections.nets.get(current, []):
                    if instance == "PIN":
                        if pin.startswith("scan_out"):
                            found.append(("PIN", pin, inverted))
                        continue
                    macro = connections.library.macros.get(connections.master.get(instance, ""))
                    if macro is not None and macro.is_block and pin.startswith("scan_in"):
                        found.append((instance, pin, inverted))
                    elif pin == "SI":
                        found.append((instance, pin, inverted))
                    else:
                        repeater = connections.repeater(instance)
                        if repeater and pin == repeater[0]:
                            output = connections.net_of.get((instance, repeater[1]))
                            if output is not None:
                                stack.append((output, inverted ^ repeater[2]))
            if len(found) != 1:
                targets = ", ".join(f"{instance}/{pin}" for instance, pin, _ in found[:3]) or "nothing"
                end = f"fork or break after {len(flops)} flops, reaching {targets}"
                break
            instance, pin, inverted = found[0]
            inversions += inverted
            if instance == "PIN" or pin.startswith("scan_in"):
                end = f"{instance}/{pin}" if instance != "PIN" else pin
                break
            if instance in visited:
                end = f"loop at {instance}"
                break
            visited.add(instance)
            flops.append(instance)
            output = "QN" if (instance, "QN") in connections.net_of else "Q"
            inversions += output == "QN"
            net = connections.net_of.get((instance, output))
            if net is None:
                end = f"{instance} drives nothing"
        traced[number] = (flops, end, inversions)
    return traced


def judge_scan(verdict, design, connections, expected_chains):
    if design.scan_chains:
        lengths = {name: len(chain["flops"]) for name, chain in design.scan_chains.items()}
        ends = {name: (chain["start"], chain["stop"]) for name, chain in design.scan_chains.items()}
        chains = {name: (chain["flops"], (chain["stop"] or ("?",))[0], 0) for name, chain in design.scan_chains.items()}
        source = "SCANCHAINS"
    else:
        chains = trace_chains(connections)
        lengths = {number: len(flops) for number, (flops, _, _) in chains.items()}
        source = "traced"
    if not chains:
        verdict.add("scan/chains", False, "no chain found")
        return
    verdict.add("scan/count", len(chains) == expected_chains, f"{len(chains)} chains ({source}; {expected_chains} planned)")
    longest = max(lengths.values())
    verdict.add("scan/length", longest <= CHAIN_MAX,
                f"longest {longest} flops (at most {CHAIN_MAX}); {sum(lengths.values())} flops in all")
    memo, mixed, unended = {}, [], []
    for number, (flops, end, _) in chains.items():
        domains = set()
        for flop in flops:
            clock = connections.net_of.get((flop, "CLK"))
            domains.add(clock_domain(connections, clock, memo) if clock else "?unclocked")
        if len(domains) > 1 or any(domain.startswith("?") for domain in domains):
            mixed.append(f"{number} ({', '.join(sorted(domains))})")
        if not (re.fullmatch(r"scan_out\[\d+\]", end) or re.fullmatch(r"\S+/scan_in\[\d+\]", end)):
            unended.append(f"{number} ({end})")
        elif source == "traced" and end.startswith("scan_out") and end != f"scan_out[{number}]":
            unended.append(f"{number} (ends on {end})")
    verdict.none("scan/domain", mixed, "chains not on one clock port")
    verdict.none("scan/ends", unended, "chains not ending on their scan port")


# FLOORPLAN
def judge_macros_slice(verdict, design, library):
    bins = {}
    for component in design.components.values():
        if component.master == "fakeram_256x64":
            match = re.search(r"bin[^0-9]*([0-9]+)", component.name)
            half = "low" if re.search(r"(^|[^a-z])low?([^a-z]|$)", component.name) else "high"
            if match is None:
                verdict.add("macros/bins", False, f"no bin index in {component.name}")
                return
            bins.setdefault(int(match.group(1)), {})[half] = component
    wrong = []
    for number, pair in sorted(bins.items()):
        if set(pair) != {"low", "high"}:
            wrong.append(f"bin {number} has {sorted(pair)}")
            continue
        low, high = pair["low"].box(library), pair["high"].box(library)
        if pair["low"].orient != "FN" or pair["high"].orient != "N":
            wrong.append(f"bin {number} is {pair['low'].orient}/{pair['high'].orient}, not FN/N")
        gap = high[0] - low[2]
        if abs(gap - SLICE["channel"]) > GRID or abs(low[1] - high[1]) > GRID:
            wrong.append(f"bin {number} pair is {gap:.3f} um apart, not facing a {SLICE['channel']:g} um channel")
    if len(bins) != SLICE["bins"]:
        wrong.append(f"{len(bins)} bin pairs, planned {SLICE['bins']}")
    verdict.add("macros/pairs", bool(bins) and not wrong,
                f"{len(bins)} bin pairs" + (f": {'; '.join(wrong[:3])}" if wrong else ", low halves mirrored, facing"))
    # The epoch macro ends the row at its east end, pins east into its own strip.
    epochs = [c for c in design.components.values() if c.master == "fakeram7_256x32"]
    row = [c.box(library) for pair in bins.values() for c in pair.values()]
    if len(epochs) != 1 or not row:
        verdict.add("macros/epoch", False, f"{len(epochs)} epoch macros beside {len(row)} bin macros")
        return
    epoch = epochs[0].box(library)
    row_east = max(box[2] for box in row)
    in_row = abs(epoch[1] - min(box[1] for box in row)) <= GRID and epoch[0] >= row_east - GRID
    strip = design.die[2] - epoch[2]
    verdict.add("macros/epoch", in_row and epochs[0].orient == "FN" and strip >= 2.0,
                f"{epochs[0].name} {epochs[0].orient} at x {epoch[0]:g}, row ends at {row_east:g}, "
                f"{strip:.2f} um strip to the east edge")


def judge_macros_engine(verdict, design, library):
    wrong = []
    boxes = {}
    for name, ((x, y), orient) in ENGINE["slices"].items():
        component = design.components.get(name)
        if component is None:
            wrong.append(f"{name} missing")
            continue
        boxes[name] = component.box(library)
        # Placement snaps the slice to the row and track grid.
        if component.orient != orient or abs(component.x - x) > SNAP or abs(component.y - y) > SNAP:
            wrong.append(f"{name} {component.orient} at ({component.x:g}, {component.y:g}), planned {orient} at ({x:g}, {y:g})")
    verdict.add("macros/slices", not wrong, "slices as planned" if not wrong else "; ".join(wrong))
    # The channels are the gaps between slices stacked north over south.
    widths = []
    for lower in boxes:
        for upper in boxes:
            a, b = boxes[lower], boxes[upper]
            if a and b and a[3] <= b[1] + GRID and min(a[2], b[2]) - max(a[0], b[0]) > GRID:
                widths.append((b[1] - a[3], f"{lower}-{upper}"))
    if not widths:
        verdict.add("channels", False, "no channel between slices found")
    else:
        widest = max(widths)
        verdict.add("channels", widest[0] <= ENGINE["channel_max"] + GRID,
                    f"widest {widest[0]:.3f} um at {widest[1]} (at most {ENGINE['channel_max']:g})")


def judge_halos(verdict, design, library, halo):
    macros, cells = [], []
    for component in design.components.values():
        macro = library.macros.get(component.master)
        if macro is None:
            raise Unreadable(f"master {component.master} is in no LEF")
        box = component.box(library)
        if macro.is_block:
            macros.append((component.name, (box[0] - halo[0], box[1] - halo[1], box[2] + halo[0], box[3] + halo[1])))
        elif not re.match(r"(FILLER|DECAP)", component.master) and component.status != "UNPLACED":
            cells.append((component.name, box))
    offenders = []
    for name, keep_out in macros:
        for cell, box in cells:
            if overlaps(keep_out, box):
                offenders.append(f"{cell} by {name}")
    verdict.none("halos", offenders, f"cells inside a {halo[0]:g} x {halo[1]:g} um macro halo")


def judge_utilization(verdict, design, library, start_target, tolerance):
    core = design.core_box(library)
    cell_area = macro_area = 0.0
    for component in design.components.values():
        macro = library.macros[component.master]
        box = component.box(library)
        if macro.is_block:
            macro_area += (box[2] - box[0]) * (box[3] - box[1])
            core = (min(core[0], box[0]), min(core[1], box[1]), max(core[2], box[2]), max(core[3], box[3]))
        elif not re.match(r"(FILLER|DECAP)", component.master):
            cell_area += macro.width * macro.height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    pct = 100.0 * (cell_area + macro_area) / core_area
    text = f"{pct:.1f}% ({cell_area:.0f} um2 cells and taps, {macro_area:.0f} um2 macros, {core_area:.0f} um2 core)"
    if start_target is None:
        verdict.add("utilization", True, text + ", reported only")
    else:
        verdict.add("utilization", abs(pct - start_target) <= tolerance,
                    text + f" ({start_target:g} within {tolerance:g} at the start)")
    return pct


def judge_layers(verdict, design, top_layer, specials_too):
    limit = metal_index(top_layer)
    high_nets = [net for net, layers in design.wire_layers.items()
                 if any(metal_index(layer) > limit for layer in layers)]
    verdict.none("layers/nets", high_nets, f"signal nets above {top_layer}")
    high_pins = [pin.name for pin in design.pins.values() if any(metal_index(s[0]) and metal_index(s[0]) > limit for s in pin.shapes)
                 and (specials_too or pin.use not in ("POWER", "GROUND"))]
    verdict.none("layers/pins", high_pins, f"pins above {top_layer}")
    if specials_too:
        high = sorted(layer for layer in design.special_layers if metal_index(layer) > limit)
        verdict.add("layers/supply", not high, f"supply wires on {', '.join(high) or 'nothing'} above {top_layer}")


def judge_pins_slice(verdict, design, library):
    band_top = min((c.y for c in design.components.values() if c.master == "fakeram_256x64"), default=design.die[3])
    wrong = []
    signals = [pin for pin in design.pins.values() if pin.use not in ("POWER", "GROUND")]
    for pin in signals:
        if not pin.shapes:
            wrong.append(f"{pin.name} unplaced")
        elif any("east" not in edge_of(design, shape[1:]) or shape[0] not in SLICE["pin_layers"] or shape[4] > band_top + GRID
                 for shape in pin.shapes):
            wrong.append(pin.name)
    verdict.none("pins", wrong, f"of {len(signals)} signal pins off the east edge's M4 below y {band_top:g}")


def judge_pins_engine(verdict, design):
    wrong, unplanned = [], []
    for pin in design.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        plan = next((entry for entry in ENGINE["pins"] if re.fullmatch(entry[2], pin.name)), None)
        if plan is None:
            unplanned.append(pin.name)
            continue
        edge, layers, _ = plan
        for shape in pin.shapes or [("", 0, 0, 0, 0)]:
            over_spine = ENGINE["spine"][0] - GRID <= shape[1] and shape[3] <= ENGINE["spine"][1] + GRID
            if edge not in edge_of(design, shape[1:]) or shape[0] not in layers or \
                    (edge in ("north", "south") and not over_spine):
                wrong.append(f"{pin.name} ({','.join(edge_of(design, shape[1:])) or 'inside'} {shape[0]})")
                break
    verdict.none("pins/edges", wrong, "pins off their planned edge, layer or spine")
    verdict.none("pins/planned", unplanned, "pins in no planned group")


# FLOW SETTINGS
def judge_settings(verdict, paths, target):
    seen = False
    for path in paths:
        text = read_text(path)
        values = dict(re.findall(r"^\s*set\s+(\w+)\s+([0-9.]+)\s*$", text, re.M))
        text = re.sub(r"\$(\w+)", lambda match: values.get(match.group(1), match.group(0)), text)
        text = re.sub(r"\[list\s+([^\]]*)\]", r"{\1}", text)
        for line in re.findall(r"^\s*set_routing_layers\b.*$", text, re.M):
            for kind, _, top in re.findall(r"-(signal|clock)\s+(M\d+)-(M\d+)", line):
                seen = True
                verdict.add(f"settings/{kind}", metal_index(top) <= metal_index(target["top_layer"]),
                            f"{path.name} routes {kind} up to {top} (at most {target['top_layer']})")
        # The die is a setting with a default, which the environment overrides as in the flow.
        for name, width, height in re.findall(r"flow_setting\s+(\w+_DIE)\s+\{([0-9.]+),([0-9.]+)\}", text):
            seen = True
            value = os.environ.get(name) or f"{width},{height}"
            size = tuple(float(part) for part in value.split(","))
            verdict.add("settings/die", size == tuple(target["die"]), f"{path.name} die {size[0]:g} x {size[1]:g} um "
                        f"(planned {target['die'][0]:g} x {target['die'][1]:g})")
    if paths and not seen:
        verdict.add("settings", False, "no routing layer or die setting read in the given files")


def main():
    parser = argparse.ArgumentParser(description="floorplan, layer and scan targets of the design plan")
    parser.add_argument("level", choices=("slice", "engine"))
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--lef", nargs="+", default=None, help="LEF files; default the platform copy's and the slice's")
    parser.add_argument("--netlist", type=Path, help="trace chains in this flat netlist instead of the DEF's nets")
    parser.add_argument("--settings", nargs="*", type=Path, default=[], help="flow scripts whose settings are judged")
    parser.add_argument("--start", action="store_true", help="the DEF is the floorplan's, so utilization is judged")
    parser.add_argument("--no-scan", action="store_true", help="the layout has no chains yet")
    parser.add_argument("--release", choices=sorted(RELEASES), default="4bin", help="whose outline is judged")
    parser.add_argument("--pending", type=Path, help="open items; a failed item listed as floorplan_NAME leaves the verdict OPEN")
    args = parser.parse_args()
    SLICE.update(RELEASES[args.release]["slice"])
    ENGINE.update(RELEASES[args.release]["engine"])
    target = SLICE if args.level == "slice" else ENGINE

    lefs = args.lef or sorted(glob.glob("build/platform/asap7/lef/*.lef")) + ["build/fae_slice/pnr/fae_slice.lef"] * (args.level == "engine")
    verdict = Verdict()
    try:
        if not lefs:
            raise Unreadable("no LEF given and no platform copy in build/platform")
        library = Library()
        for lef in lefs:
            library.read(lef)
        design = Design(args.def_file)
        missing = sorted({c.master for c in design.components.values()} - library.macros.keys())
        if missing:
            raise Unreadable(f"masters in no LEF: {', '.join(missing[:3])}")
        unplaced = [c.name for c in design.components.values() if c.status == "UNPLACED"]
        verdict.none("placed", unplaced, "unplaced instances")
        size = (design.die[2] - design.die[0], design.die[3] - design.die[1])
        verdict.add("die", all(abs(a - b) < GRID for a, b in zip(size, target["die"])),
                    f"{size[0]:g} x {size[1]:g} um (planned {target['die'][0]:g} x {target['die'][1]:g})")
        if "aspect" in target:
            low, high = target["aspect"]
            ratio = size[0] / size[1]
            verdict.add("aspect", low <= ratio <= high, f"{ratio:.2f}:1 with the long axis "
                        f"{'west to east' if ratio > 1 else 'south to north'} (near 2:1, {low:g}:1 to {high:g}:1)")
        utilization = judge_utilization(verdict, design, library, target.get("utilization_pct") if args.start else None,
                                        target.get("utilization_tolerance_pct", 0.0))
        judge_halos(verdict, design, library, target["halo"])
        if args.level == "slice":
            judge_pins_slice(verdict, design, library)
            judge_macros_slice(verdict, design, library)
            judge_layers(verdict, design, target["top_layer"], specials_too=True)
        else:
            judge_pins_engine(verdict, design)
            judge_macros_engine(verdict, design, library)
            judge_layers(verdict, design, target["top_layer"], specials_too=False)
        if args.no_scan:
            verdict.add("scan", True, "not judged (--no-scan)")
        else:
            judge_scan(verdict, design, Connections(design, library, args.netlist), target["chains"])
        judge_settings(verdict, args.settings, target)
    except (Unreadable, KeyError, IndexError, ValueError) as error:
        print(f"FAIL floorplan_targets: cannot run on {args.def_file}, {error!r}")
        return 1

    listed = set()
    if args.pending:
        try:
            listed = {line.split()[0] for line in read_text(args.pending).splitlines() if line.strip()}
        except Unreadable as error:
            print(f"FAIL floorplan_targets: cannot run, {error}")
            return 1
    failed = [item for item in verdict.items if not item[1]]
    unlisted = [item for item in failed if f"floorplan_{item[0].replace('/', '_')}" not in listed]
    for name, ok, text in verdict.items:
        word = "pass" if ok else "FAIL" if (name, ok, text) in unlisted else "OPEN"
        print(f"  {word} {name}: {text}" + (" (listed as open)" if word == "OPEN" else ""))
    verdict_word = "FAIL" if unlisted else "OPEN" if failed else "PASS"
    print(f"{verdict_word} floorplan_targets {args.level}: {len(verdict.items) - len(failed)} of {len(verdict.items)} items, "
          f"utilization {utilization:.1f}%" + (f", failed {', '.join(name for name, _, _ in unlisted)}" if unlisted else "")
          + (f", open {', '.join(item[0] for item in failed if item not in unlisted)}" if len(failed) > len(unlisted) else ""))
    return 1 if unlisted else 0


if __name__ == "__main__":
    sys.exit(main())
