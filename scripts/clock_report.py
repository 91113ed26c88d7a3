#!/usr/bin/env python3
import argparse
import re
import sys
from bisect import bisect_left
from collections import defaultdict
from pathlib import Path

# fields of each record that scripts/clock_report.tcl writes
FIELDS = {"design": 5, "instance": 4, "clock": None, "tree": 7, "sink": 8, "node": 5, "port": 5, "ports": 3,
          "end": 1}


class Unparsed(Exception):
    pass


def value(text):
    return None if text == "-" else float(text)


def read_report(path):
    report = {
        "design": None,
        "corners": [],
        "instances": {},
        "clocks": [],
        "trees": {},
        "sinks": defaultdict(list),
        "nodes": defaultdict(list),
        "ports": [],
        "patterns": {},
        "end": False,
    }
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        try:
            key = fields[0]
            if key == "corners":
                report["corners"] = fields[1:]
                continue
            if key not in FIELDS or FIELDS[key] not in (None, len(fields)):
                raise ValueError(f"{len(fields)} fields")
            if key == "design":
                report["design"] = dict(zip(("level", "mode", "input", "parasitics"), fields[1:]))
            elif key == "instance":
                report["instances"][fields[2]] = {"kind": fields[1], "master": fields[3]}
            elif key == "clock":
                float(fields[2])
                report["clocks"].append(fields[1])
            elif key == "tree":
                report["trees"][fields[1]] = dict(zip(("buffers", "inverters", "gates", "other", "levels"),
                                                      (int(field) for field in fields[2:])))
            elif key == "sink":
                clock, kind, pin, corner, early, late, slew = fields[1:]
                report["sinks"][(clock, corner)].append(
                    {"kind": kind, "pin": pin, "early": value(early), "late": value(late), "slew": float(slew)})
            elif key == "node":
                clock, pin, corner, slew = fields[1:]
                report["nodes"][(clock, corner)].append((float(slew), pin))
            elif key == "port":
                port, direction, kind, pin = fields[1:]
                report["ports"].append({"port": port, "direction": direction, "kind": kind, "pin": pin})
            elif key == "ports":
                report["patterns"][fields[1]] = int(fields[2])
            elif key == "end":
                report["end"] = True
        except (IndexError, ValueError) as error:
            raise Unparsed(f"{path}:{number}: {line!r} ({error})")
    return report


def groups(text, name):
    """Bodies of the Liberty groups of one kind, each with its argument."""
    for match in re.finditer(r'\b%s\s*\(\s*"?([^)"]*)"?\s*\)\s*\{' % name, text):
        depth = 1
        at = match.end()
        while depth and at < len(text):
            if text[at] == "{":
                depth += 1
            elif text[at] == "}":
                depth -= 1
            at += 1
        yield match[1], text[match.end():at - 1]


def numbers(body, attribute):
    found = re.search(r'\b%s\s*\(\s*"([^"]*)"' % attribute, body)
    return [float(field) for field in found[1].split(",")] if found else None


def tree_paths(path, pin="clk"):
    """Rise tables of the min and max clock tree paths at one pin of a view: {type: (index, values)}."""
    text = path.read_text()
    templates = {name: numbers(body, "index_1") for name, body in groups(text, "lu_table_template")}
    tables = {}
    for name, body in groups(text, "pin"):
        if name != pin:
            continue
        for _, timing in groups(body, "timing"):
            kind = re.search(r'timing_type\s*:\s*(\w+)', timing)
            if not kind or kind[1] not in ("min_clock_tree_path", "max_clock_tree_path"):
                continue
            for template, rise in groups(timing, "cell_rise"):
                index = numbers(rise, "index_1") or templates.get(template)
                values = numbers(rise, "values")
                if index and values and len(index) == len(values):
                    tables[kind[1]] = (index, values)
    return tables


def lookup(table, x):
    index, values = table
    if len(index) == 1:
        return values[0]
    at = min(max(bisect_left(index, x), 1), len(index) - 1)
    x0, x1 = index[at - 1], index[at]
    return values[at - 1] + (values[at] - values[at - 1]) * (x - x0) / (x1 - x0)


def midpoint(sink):
    return (sink["early"] + sink["late"]) / 2


def main():
    parser = argparse.ArgumentParser(description="clock tree figures and limits of one level")
    parser.add_argument("--level", required=True)
    parser.add_argument("--data-dir", type=Path, required=True, help="folder of <mode>.txt")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--blocks", nargs="*", default=[], help="hardened blocks whose clock pins must be reached")
    parser.add_argument("--views", type=Path, default=Path("build"), help="holds <block>/abstract/<block>_<corner>.lib")
    parser.add_argument("--macros", nargs="*", default=[], help="SRAMs whose clock pins must be reached")
    parser.add_argument("--patterns", nargs="*", default=[], help="ports whose nearest registers are checked")
    parser.add_argument("--skew-max", type=float, required=True, help="ps")
    parser.add_argument("--slew-max", type=float, required=True, help="ps")
    parser.add_argument("--port-share", type=float, required=True, help="percent of the mean flop arrival")
    parser.add_argument("--port-floor", type=float, required=True, help="ps")
    parser.add_argument("--insertion-max", type=float, help="ps to the latest flop of the insertion clock")
    parser.add_argument("--insertion-clock", default="clk")
    parser.add_argument("--plan-corner", default="SS", help="corner of the slew and insertion limits")
    parser.add_argument("--tile-offset-max", type=float, help="ps between the tiles' flops and the mean flop arrival")
    parser.add_argument("--sram-lead-max", type=float, help="ps that an SRAM clock pin may lead the mean flop arrival")
    parser.add_argument("--sram-lag-max", type=float, default=0.0, help="ps that it may lag")
    args = parser.parse_args()

    verdicts = []

    def verdict(name, passed, detail):
        verdicts.append(f"clock tree: {name}: {'pass' if passed else 'fail'}, {detail}")

    # reports of every mode
    reports = {}
    for mode in args.modes:
        path = args.data_dir / f"{mode}.txt"
        if not path.exists():
            verdict(f"sections {mode}", False, f"{path} does not exist")
            continue
        try:
            report = read_report(path)
        except Unparsed as error:
            verdict(f"sections {mode}", False, f"unparsed line {error}")
            continue
        missing = []
        design = report["design"] or {}
        if design.get("level") != args.level or design.get("mode") != mode:
            missing.append(f"design line of {args.level} in mode {mode}")
        if report["corners"] != args.corners:
            missing.append(f"corners {' '.join(args.corners)}")
        if not report["clocks"]:
            missing.append("clocks")
        for clock in report["clocks"]:
            if clock not in report["trees"]:
                missing.append(f"tree of {clock}")
            for corner in args.corners:
                if not any(sink["kind"] == "flop" for sink in report["sinks"][(clock, corner)]):
                    missing.append(f"flops of {clock} at {corner}")
        for kind, names in (("tile", args.blocks), ("sram", args.macros)):
            for name in names:
                if not any(entry["master"] == name for entry in report["instances"].values()):
                    missing.append(f"instances of {name}")
            for corner in args.corners:
                sinks = [sink for clock in report["clocks"] for sink in report["sinks"][(clock, corner)]]
                if names and not any(sink["kind"] == kind for sink in sinks):
                    missing.append(f"{kind} clock pins at {corner}")
        for pattern in args.patterns:
            if not report["patterns"].get(pattern):
                missing.append(f"ports {pattern}")
        if not report["end"]:
            missing.append("end of report")
        verdict(f"sections {mode}", not missing, "missing " + ", ".join(missing) if missing else
                f"clocks {' '.join(report['clocks'])} at {' and '.join(args.corners)}, {len(report['ports'])} port endpoints")
        reports[mode] = report

    # the tiles' own trees from their views
    views = {}
    for block in args.blocks:
        for corner in args.corners:
            path = args.views / block / "abstract" / f"{block}_{corner}.lib"
            tables = tree_paths(path) if path.exists() else {}
            passed = set(tables) == {"min_clock_tree_path", "max_clock_tree_path"}
            verdict(f"view {block} {corner}", passed, f"clock tree paths at pin clk of {path}" if passed else
                    f"no min and max clock tree paths at pin clk in {path}")
            if passed:
                views[(block, corner)] = tables

    if reports:
        design = next(iter(reports.values()))["design"] or {}
        print(f"clock tree: {args.level}, {design.get('input')}, parasitics {design.get('parasitics')}")
        print("clock tree: arrivals in ps, each the midpoint of early and late, which is the value without")
        print("clock tree: derating because the derates are symmetric")

    for mode, report in reports.items():
        checks = []
        print()
        print(f"mode {mode}")
        print(f"  {'clock':6} {'corner':6} {'flops':>6} {'min':>8} {'mean':>8} {'max':>8} {'skew':>7} "
              f"{'sink slew':>10} {'tree slew':>10}")
        means = {}
        latest = {}
        flop_arrivals = {}
        for clock in report["clocks"]:
            tree = report["trees"].get(clock)
            if tree:
                built = tree["buffers"] + tree["inverters"] > 0
                checks.append((f"tree {mode} {clock}", built,
                               ("" if built else "no clock tree, ") +
                               f"{tree['buffers']} buffers, {tree['inverters']} inverters, clock gates {tree['gates']}, "
                               f"other cells {tree['other']}, {tree['levels']} levels"))
            for corner in args.corners:
                sinks = report["sinks"][(clock, corner)]
                flops = [sink for sink in sinks if sink["kind"] == "flop"]
                timed = [sink for sink in flops if sink["early"] is not None]
                if len(timed) < len(flops):
                    example = next(sink["pin"] for sink in flops if sink["early"] is None)
                    checks.append((f"edges {mode} {corner} {clock}", False,
                                   f"{len(flops) - len(timed)} of {len(flops)} flops get no arrival of the active "
                                   f"edge of {clock}, such as {example}"))
                if not timed:
                    continue
                arrivals = [midpoint(sink) for sink in timed]
                mean = sum(arrivals) / len(arrivals)
                means[(clock, corner)] = mean
                latest[(clock, corner)] = max((midpoint(sink), sink["pin"]) for sink in timed) + (len(timed),)
                for sink in timed:
                    flop_arrivals[(sink["pin"], corner)] = (clock, midpoint(sink))
                skew = max(arrivals) - min(arrivals)
                sink_slew = max((sink["slew"], sink["pin"]) for sink in sinks)
                tree_slew = max(report["nodes"][(clock, corner)], default=(0.0, "-"))
                print(f"  {clock:6} {corner:6} {len(timed):6d} {min(arrivals):8.1f} {mean:8.1f} {max(arrivals):8.1f} "
                      f"{skew:7.1f} {sink_slew[0]:10.1f} " + (f"{tree_slew[0]:10.1f}" if tree_slew[1] != "-" else f"{'-':>10}"))
                checks.append((f"skew {mode} {corner} {clock}", skew <= args.skew_max,
                               f"{skew:.1f} ps over {len(timed)} flops, {min(arrivals):.1f} to {max(arrivals):.1f} ps "
                               f"(limit {args.skew_max:g} ps)"))
                if corner == args.plan_corner:
                    worst, pin = max(sink_slew, tree_slew)
                    checks.append((f"slew {mode} {corner} {clock}", worst <= args.slew_max,
                                   f"{worst:.1f} ps at {pin}, {sink_slew[0]:.1f} ps at the sinks "
                                   f"(limit {args.slew_max:g} ps at every pin of the tree)"))

        # insertion delay to the latest flop
        if args.insertion_max is not None:
            name = f"insertion {mode} {args.plan_corner} {args.insertion_clock}"
            if (args.insertion_clock, args.plan_corner) not in latest:
                checks.append((name, False, f"no flop arrival of {args.insertion_clock} at {args.plan_corner}"))
            else:
                arrival, pin, count = latest[(args.insertion_clock, args.plan_corner)]
                mean = means[(args.insertion_clock, args.plan_corner)]
                checks.append((name, arrival <= args.insertion_max,
                               f"{arrival:.1f} ps at the latest of {count} flops, {pin}, mean {mean:.1f} ps "
                               f"(limit {args.insertion_max:g} ps)"))

        # SRAM and tile clock pins
        # A tile's view gives only the shortest and longest path of its own
        # tree, so its flops are taken to span from the early pin arrival plus
        # the shortest to the late arrival plus the longest, and both ends are
        # held to the limit. An SRAM pin is taken at its midpoint, like a flop.
        for kind, title, names, limit in (
                ("sram", "SRAM clock pins, then their lead on the mean flop arrival", args.macros, args.sram_lead_max),
                ("tile", "tile clock pins, then the tile's own tree from its view", args.blocks, args.tile_offset_max)):
            instances = sorted(name for name, entry in report["instances"].items() if entry["kind"] == kind)
            found = defaultdict(dict)
            for clock in report["clocks"]:
                for corner in args.corners:
                    for sink in report["sinks"][(clock, corner)]:
                        if sink["kind"] == kind:
                            found[sink["pin"]][corner] = (clock, sink)
            offsets = defaultdict(list)
            faults = defaultdict(list)
            reached = {pin.rsplit("/", 1)[0] for pin in found}
            for name in instances:
                if name not in reached:
                    for corner in args.corners:
                        faults[corner].append(f"{name} not reached")
            if found:
                print(f"  {title}")
            for pin in sorted(found):
                master = report["instances"].get(pin.rsplit("/", 1)[0], {}).get("master")
                cells = []
                for corner in args.corners:
                    if corner not in found[pin]:
                        cells.append(f"{corner} not reached")
                        faults[corner].append(f"{pin} not reached")
                        continue
                    clock, sink = found[pin][corner]
                    mean = means.get((clock, corner))
                    if sink["early"] is None or mean is None:
                        cells.append(f"{corner} no arrival")
                        faults[corner].append(f"{pin} or the flops of {clock} without an arrival")
                        continue
                    text = f"{corner} {midpoint(sink):.1f}"
                    if kind == "sram":
                        lead = mean - midpoint(sink)
                        offsets[corner].append((lead, lead, pin, clock, mean))
                        text += f", lead {lead:.1f}"
                    elif (master, corner) not in views:
                        faults[corner].append(f"{pin} without a view" + (f" of {master}" if master else ", its instance unlisted"))
                    else:
                        view = views[(master, corner)]
                        inner = [lookup(view[name], sink["slew"]) for name in ("min_clock_tree_path", "max_clock_tree_path")]
                        first, last = sink["early"] + inner[0], sink["late"] + inner[1]
                        offsets[corner].append((first - mean, last - mean, pin, clock, mean))
                        text += (f" + {inner[0]:.1f} to {inner[1]:.1f}, flops at {first:.1f} to {last:.1f} "
                                 f"(top's flops {mean:.1f})")
                    cells.append(text)
                print(f"    {pin:44} " + ", ".join(cells))

            if not names or limit is None:
                continue
            for corner in args.corners:
                entries = offsets[corner]
                if kind == "sram":
                    lag = f"{-args.sram_lag_max:g}" if args.sram_lag_max else "0"
                    bound = f"limit {lag} to {limit:g} ps before"
                    outside = sorted((entry for entry in entries if not -args.sram_lag_max <= entry[0] <= limit),
                                     key=lambda entry: -max(entry[0] - limit, -args.sram_lag_max - entry[0]))
                    detail = f"{len(entries)} of {len(instances)} SRAMs"
                    if entries:
                        earliest = max(entries)
                        last = min(entries)
                        detail += (f", {last[0]:.1f} to {earliest[0]:.1f} ps before the mean flop arrival, "
                                   f"earliest {earliest[2]} {earliest[0]:.1f} ps before {earliest[4]:.1f} ps of "
                                   f"{earliest[3]}, latest {last[2]} {last[0]:.1f} ps before")
                    shown = [f"{entry[2]} {entry[0]:.1f} ps before" for entry in outside]
                else:
                    bound = f"limit +-{limit:g} ps at both ends"
                    outside = sorted((entry for entry in entries if max(abs(entry[0]), abs(entry[1])) > limit),
                                     key=lambda entry: -max(abs(entry[0]), abs(entry[1])))
                    detail = f"{len(entries)} of {len(instances)} tiles"
                    if entries:
                        worst = max(entries, key=lambda entry: max(abs(entry[0]), abs(entry[1])))
                        end = worst[0] if abs(worst[0]) > abs(worst[1]) else worst[1]
                        detail += (f", flops at {min(entry[0] for entry in entries):+.1f} to "
                                   f"{max(entry[1] for entry in entries):+.1f} ps from the mean flop arrival, "
                                   f"worst {worst[2]} {end:+.1f} ps from {worst[4]:.1f} ps of {worst[3]}")
                    shown = [f"{entry[2]} {entry[0]:+.1f} to {entry[1]:+.1f} ps" for entry in outside]
                detail += f" ({bound})"
                if outside:
                    detail += f", {len(outside)} outside: {', '.join(shown[:4])}"
                if faults[corner]:
                    detail += f", {len(faults[corner])} unchecked: {', '.join(faults[corner][:4])}"
                passed = bool(entries) and len(entries) == len(instances) and not outside and not faults[corner]
                checks.append((f"{'sram clock pins' if kind == 'sram' else 'tile flops'} {mode} {corner}", passed, detail))

        # port registers
        # Ports that reach only other ports, no load or tie cells have no
        # register to check, and are counted apart.
        registers = sorted({entry["pin"] for entry in report["ports"] if entry["kind"] == "register"})
        kinds = defaultdict(set)
        for entry in report["ports"]:
            kinds[entry["port"]].add(entry["kind"])
        idle = sorted(port for port, found in kinds.items() if found <= {"unused", "constant", "port"})
        ports = sorted(port for port in kinds if port not in idle)
        bare = [port for port in ports if "register" not in kinds[port]]
        if bare:
            checks.append((f"port registers {mode}", False, f"{len(bare)} ports reach no register, such as {' '.join(bare[:4])}"))
        for corner in args.corners:
            outside = []
            untimed = []
            worst = None
            for pin in registers:
                if (pin, corner) not in flop_arrivals:
                    untimed.append(pin)
                    continue
                clock, arrival = flop_arrivals[(pin, corner)]
                mean = means[(clock, corner)]
                band = max(args.port_share / 100 * mean, args.port_floor)
                offset = arrival - mean
                if worst is None or abs(offset) - band > abs(worst[0]) - worst[3]:
                    worst = (offset, pin, clock, band)
                if abs(offset) > band:
                    outside.append(f"{pin} {offset:+.1f} ps")
            for clock in report["clocks"]:
                mine = [pin for pin in registers if flop_arrivals.get((pin, corner), ("",))[0] == clock]
                if mine:
                    mean = means[(clock, corner)]
                    band = max(args.port_share / 100 * mean, args.port_floor)
                    offsets = [flop_arrivals[(pin, corner)][1] - mean for pin in mine]
                    print(f"  port registers of {clock} at {corner}: {len(mine)}, {min(offsets):+.1f} to {max(offsets):+.1f} ps "
                          f"from the mean flop arrival of {mean:.1f} ps, allowed +-{band:.1f} ps")
            detail = f"{len(registers)} registers of {len(ports)} ports"
            if idle:
                detail += f" ({len(idle)} more have none: unused, tied or through logic to ports alone)"
            if worst:
                detail += f", worst {worst[0]:+.1f} ps from the mean of {worst[2]} at {worst[1]}, allowed +-{worst[3]:.1f} ps"
            if outside:
                detail += f", {len(outside)} outside: {', '.join(outside[:4])}"
            if untimed:
                detail += f", {len(untimed)} without an arrival, such as {untimed[0]}"
            checks.append((f"port registers {mode} {corner}", bool(registers) and not outside and not untimed, detail))

        for name, passed, detail in checks:
            verdict(name, passed, detail)

    print()
    for line in verdicts:
        print(line)
    failed = sum(": fail," in line for line in verdicts)
    if failed or not reports:
        print(f"clock tree: {args.level} fails {failed} of {len(verdicts)} checks")
        return 1
    print(f"clock tree: {args.level} passes {len(verdicts)} checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
