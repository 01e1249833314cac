#!/usr/bin/env python3
# Integration note figures

import argparse
import json
import os
import re
import sys

CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")
REPORT_CORNERS = ("ss_100C_1v60", "ff_n40C_1v95")
MODES = ("func", "shift")
CLOCKS = ("core_clk", "hclk", "rx_clk")
EDGES = ("west", "north", "east", "south")
NUMBER = r"-?[0-9]+(?:\.[0-9]+)?(?:e[-+]?[0-9]+)?"


class SourceError(Exception):
    def __init__(self, path, line, text):
        super().__init__(f"{path}:{line}: {text}" if line else f"{path}: {text}")


class Source:
    def __init__(self, path):
        self.path = path
        if not os.path.isfile(path):
            raise SourceError(path, None, "missing")
        with open(path, encoding="utf-8", errors="replace") as handle:
            self.lines = handle.read().splitlines()
        if not self.lines:
            raise SourceError(path, None, "empty")

    def fail(self, line, text):
        raise SourceError(self.path, line, text)

    def find(self, pattern, start=0, what=None):
        expression = re.compile(pattern)
        for index in range(start, len(self.lines)):
            match = expression.search(self.lines[index])
            if match:
                return index + 1, match
        self.fail(len(self.lines), f"ends before {what or repr(pattern)}")

    def find_all(self, pattern, start=0):
        expression = re.compile(pattern)
        found = []
        for index in range(start, len(self.lines)):
            match = expression.search(self.lines[index])
            if match:
                found.append((index + 1, match))
        return found


# Format figures and tables
def ns(value):
    return f"{value:.3f}"


def grouped(value):
    return f"{value:,}"


# Name a bus with a gap by its bit count, for example hrdata (23 bits)
def bus_ranges(names):
    buses = {}
    order = []
    for name in names:
        match = re.fullmatch(r"(.+)\[([0-9]+)\]", name)
        stem, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        if stem not in buses:
            buses[stem] = []
            order.append(stem)
        if bit is not None:
            buses[stem].append(bit)
    parts = []
    for stem in order:
        bits = sorted(set(buses[stem]))
        if not bits:
            parts.append(stem)
        elif len(bits) == 1:
            parts.append(f"{stem}[{bits[0]}]")
        elif bits == list(range(bits[0], bits[-1] + 1)):
            parts.append(f"{stem}[{bits[-1]}:{bits[0]}]")
        else:
            parts.append(f"{stem} ({len(bits)} bits)")
    return ", ".join(parts)


def list_table(caption, header, rows):
    text = [f".. list-table:: {caption}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            text.append(f"   {'*' if index == 0 else ' '} - {cell}".rstrip())
    return "\n".join(text) + "\n"


# Read the pins by edge from the abstract
def read_lef(path):
    source = Source(path)
    number, match = source.find(rf"^\s*SIZE\s+({NUMBER})\s+BY\s+({NUMBER})\s*;", what="the macro's SIZE")
    width, height = float(match.group(1)), float(match.group(2))
    pins = []
    pin = None
    layer = None
    for number, line in enumerate(source.lines, 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN" and len(words) == 2:
            pin = {"name": words[1], "line": number, "use": "SIGNAL", "shapes": []}
        elif pin is None:
            continue
        elif words[0] == "USE":
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            try:
                box = [float(word) for word in words[1:5]]
            except ValueError:
                source.fail(number, f"unparsed RECT of pin {pin['name']}: {line.strip()}")
            if len(box) != 4 or layer is None:
                source.fail(number, f"unparsed RECT of pin {pin['name']}: {line.strip()}")
            pin["shapes"].append((layer, box, number))
        elif words[0] == "END" and len(words) == 2 and words[1] == pin["name"]:
            if not pin["shapes"]:
                source.fail(number, f"pin {pin['name']} has no shape")
            pins.append(pin)
            pin = None
            layer = None
    if pin is not None:
        source.fail(len(source.lines), f"ends inside pin {pin['name']}")
    if not pins:
        source.fail(len(source.lines), "no PIN")
    source.find(r"^END LIBRARY", what="END LIBRARY")
    return source, width, height, pins


def pin_edge(source, pin, width, height):
    edges = set()
    for layer, (x1, y1, x2, y2), number in pin["shapes"]:
        touching = [edge for edge, on in (("west", x1 <= 0.001), ("east", x2 >= width - 0.001),
                                           ("south", y1 <= 0.001), ("north", y2 >= height - 0.001)) if on]
        if len(touching) != 1:
            source.fail(number, f"pin {pin['name']} is on {len(touching)} edges, not one")
        edges.add((touching[0], layer))
    if len(edges) != 1:
        source.fail(pin["line"], f"pin {pin['name']} has shapes on {len(edges)} edges or layers")
    return edges.pop()


def pins_table(flow, run):
    path = os.path.join(flow, "views", "nagoya_jd.lef")
    source, width, height, pins = read_lef(path)
    groups = {}
    supplies = []
    for pin in sorted(pins, key=lambda pin: pin["name"]):
        if pin["use"] in ("POWER", "GROUND"):
            supplies.append(pin)
            continue
        groups.setdefault(pin_edge(source, pin, width, height), []).append(pin["name"])
    if not groups:
        source.fail(len(source.lines), "no signal pins")
    if not supplies:
        source.fail(len(source.lines), "no supply pins")
    rows = []
    for edge in EDGES:
        for (pin_edge_name, layer), names in sorted(groups.items()):
            if pin_edge_name == edge:
                rows.append([edge, layer, grouped(len(names)), bus_ranges(sorted(names, key=port_order))])
    supply_layers = sorted({layer for pin in supplies for layer, _, _ in pin["shapes"]})
    rows.append(["over the core", ", ".join(supply_layers), grouped(len(supplies)),
                 ", ".join(pin["name"] for pin in supplies)])
    pin_table = list_table(f"Pins by edge (abstract of run {run})", ["edge", "layer", "pins", "ports"], rows)

    # Describe the supply straps
    rows = []
    for pin in supplies:
        layers = {layer for layer, _, _ in pin["shapes"]}
        widths = {round(box[3] - box[1], 3) for _, box, _ in pin["shapes"]}
        starts = {round(box[0], 3) for _, box, _ in pin["shapes"]}
        ends = {round(box[2], 3) for _, box, _ in pin["shapes"]}
        if len(layers) != 1 or len(widths) != 1 or len(starts) != 1 or len(ends) != 1:
            source.fail(pin["line"], f"supply pin {pin['name']} is not a set of equal horizontal straps")
        centres = sorted((box[1] + box[3]) / 2 for _, box, _ in pin["shapes"])
        pitches = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
        if len(pitches) > 1:
            source.fail(pin["line"], f"supply pin {pin['name']} has straps at {len(pitches)} different pitches")
        rows.append([pin["name"], layers.pop(), grouped(len(centres)), f"{widths.pop():g}",
                     f"{pitches.pop():g}" if pitches else "one strap",
                     f"{starts.pop():g} to {ends.pop():g}", f"{centres[0]:g} to {centres[-1]:g}"])
    supply_table = list_table(f"Supply pins (abstract of run {run}, sizes in um)",
                              ["pin", "layer", "straps", "width", "pitch", "x", "strap centres, y"], rows)
    print(f"pins: {sum(len(names) for names in groups.values())} signal and {len(supplies)} supply pins in {path}")
    return {"pins.rst": pin_table, "supply_pins.rst": supply_table}


def port_order(name):
    match = re.fullmatch(r"(.+)\[([0-9]+)\]", name)
    return (match.group(1), -int(match.group(2))) if match else (name, 0)


# Read the port budgets from the hand-off timing reports
def read_ports(path):
    source = Source(path)
    number, _ = source.find(r"^every bit$", what="the section 'every bit'")
    header, _ = source.find(r"^port\s+dir\s+constraint\s+budget\s+setup\s+hold\s+limit", number, "its header")
    row = re.compile(rf"^(\S+)\s+(inp|out)\s+(input delay, \S+|output delay, \S+|max delay)\s+({NUMBER})"
                     rf"\s+({NUMBER}|-)\s+({NUMBER}|-)\s+({NUMBER}|-)$")
    ports = {}
    index = header
    while index < len(source.lines) and source.lines[index].strip():
        line = source.lines[index]
        match = row.match(line)
        if not match:
            source.fail(index + 1, f"unparsed port row: {line.strip()}")
        name, direction, constraint, budget, setup, hold, _ = match.groups()
        ports[name] = {"direction": direction, "constraint": constraint, "budget": budget,
                       "setup": None if setup == "-" else float(setup),
                       "hold": None if hold == "-" else float(hold), "line": index + 1}
        index += 1
    if not ports:
        source.fail(header, "no port rows")
    number, match = source.find(r"^([0-9]+) ports timed", index, "the count of timed ports")
    if int(match.group(1)) != len(ports):
        source.fail(number, f"{match.group(1)} ports timed, but {len(ports)} rows")
    return source, ports


def port_interface(name, port):
    if port["constraint"] == "max delay":
        return name
    stem = re.sub(r"\[[0-9]+\]$", "", name)
    return stem.split("_")[0] if "_" in stem else "ahb"


def worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def port_table(flow, run, mode):
    reports = {}
    for corner in REPORT_CORNERS:
        reports[corner] = read_ports(os.path.join(flow, "views", "timing", f"{mode}_{corner}", "ports.rpt"))
    slow_source, slow = reports[REPORT_CORNERS[0]]
    fast_source, fast = reports[REPORT_CORNERS[1]]
    for name, port in slow.items():
        other = fast.get(name)
        if other is None:
            fast_source.fail(len(fast_source.lines), f"no row for {name}, which {slow_source.path} times")
        if (other["constraint"], other["budget"]) != (port["constraint"], port["budget"]):
            fast_source.fail(other["line"], f"{name} has another budget than at line {port['line']} of {slow_source.path}")
    for name, port in fast.items():
        if name not in slow:
            slow_source.fail(len(slow_source.lines), f"no row for {name}, which {fast_source.path} times")

    groups = {}
    for name, port in slow.items():
        key = (port_interface(name, port), port["direction"], port["constraint"], port["budget"])
        groups.setdefault(key, []).append(name)
    rows = []
    for key in sorted(groups, key=lambda key: (key[2] == "max delay", key[0], key[1], key[2])):
        interface, direction, constraint, budget = key
        names = sorted(groups[key], key=port_order)
        clock = constraint.split(", ")[1] if ", " in constraint else "none (max delay)"
        setups = [worst(report[1][name]["setup"] for name in names) for report in reports.values()]
        holds = [worst(report[1][name]["hold"] for name in names) for report in reports.values()]
        limit = float(budget) + setups[0] if setups[0] is not None else None
        rows.append([bus_ranges(names), clock, f"{budget} {'in' if direction == 'inp' else 'out'}",
                     " / ".join("none" if value is None else ns(value) for value in setups),
                     "not checked" if holds == [None] * len(holds) else
                     " / ".join("none" if value is None else ns(value) for value in holds),
                     "none" if limit is None else ns(limit)])
    name = "functional" if mode == "func" else "shift"
    table = list_table(f"Port budgets in {name} mode (hand-off timing reports of run {run})",
                       ["ports", "clock", "budget (ns)", "setup slack ss / ff (ns)", "hold slack ss / ff (ns)",
                        "limit at ss (ns)"], rows)
    print(f"ports, {mode}: {len(slow)} timed ports in {len(rows)} groups")
    return {f"ports_{mode}.rst": table}


# Read the hand-off timing summaries
def read_summary(path, mode, corner):
    source = Source(path)
    number, match = source.find(r"^timing summary, (\S+) mode, (\S+),", what="the title line")
    if match.groups() != (mode, corner):
        source.fail(number, f"is the summary of {match.group(1)} at {match.group(2)}, not {mode} at {corner}")
    summary = {"source": source}
    for check in ("setup", "hold"):
        number, match = source.find(rf"^{check} worst slack ({NUMBER}) ns, total negative slack ({NUMBER}) ns",
                                    what=f"the {check} line")
        summary[f"{check}_tns"] = float(match.group(2))
    groups = {}
    for check in ("setup", "hold"):
        number, _ = source.find(rf"^worst slack by path group, {check}$", what=f"the {check} path groups")
        number, _ = source.find(r"^-+$", number, "the path group table")
        index = number
        while index < len(source.lines) and source.lines[index].strip():
            match = re.match(rf"^(.+?)\s+({NUMBER})$", source.lines[index])
            if not match:
                source.fail(index + 1, f"unparsed path group row: {source.lines[index].strip()}")
            groups[(check, match.group(1))] = float(match.group(2))
            index += 1
        data = [slack for (side, group), slack in groups.items() if side == check and group != "asynchronous"]
        if not data:
            source.fail(number, f"no {check} path group other than the asynchronous one")
        summary[check] = min(data)

    # Read the reset pin table
    number, _ = source.find(r"^clock\s+pins\s+recovery\s+violated\s+removal\s+violated$", what="the reset pin table")
    domains = {}
    index = number
    while index < len(source.lines) and source.lines[index].strip():
        line = source.lines[index]
        match = re.match(rf"^(\S+)\s+([0-9]+)\s+({NUMBER})\s+([0-9]+)\s+({NUMBER})\s+([0-9]+)$", line)
        if match:
            name, pins, recovery, recovery_failing, removal, removal_failing = match.groups()
            domains[name] = {"pins": int(pins), "recovery": float(recovery), "recovery_failing": int(recovery_failing),
                             "removal": float(removal), "removal_failing": int(removal_failing)}
        elif not re.match(r"^\s+worst (recovery|removal) at \S+$", line):
            source.fail(index + 1, f"unparsed reset pin row: {line.strip()}")
        index += 1
    if not domains:
        source.fail(number, "no clock in the reset pin table")
    number, match = source.find(r"^([0-9]+) reset pins: ([0-9]+) with recovery and removal checks, ([0-9]+) in reset "
                                r"synchronizers, ([0-9]+) with no check$", index, "the reset pin count")
    total, checked, synchronizers, missing = (int(value) for value in match.groups())
    if checked != sum(domain["pins"] for domain in domains.values()) or checked + synchronizers + missing != total:
        source.fail(number, "reset pin counts do not add up")
    summary.update(domains=domains, reset_pins=total, synchronizers=synchronizers, unchecked=missing)

    incomplete = source.find_all(r"^incomplete:$")
    if incomplete:
        source.fail(incomplete[0][0], "the timing report lists incomplete sections")
    return summary


def slack_and_count(slack, failing):
    return ns(slack) + (f" ({failing} pin{'s' if failing != 1 else ''})" if failing else "")


def timing_tables(flow, run):
    summaries = {}
    for mode in MODES:
        for corner in REPORT_CORNERS:
            path = os.path.join(flow, "views", "timing", f"{mode}_{corner}", "summary.rpt")
            summaries[(mode, corner)] = read_summary(path, mode, corner)
    rows = []
    for (mode, corner), summary in summaries.items():
        domains = summary["domains"].values()
        recovery = min(domain["recovery"] for domain in domains)
        removal = min(domain["removal"] for domain in domains)
        setup = ns(summary["setup"])
        if summary["setup_tns"] < 0:
            setup += f" (TNS {ns(summary['setup_tns'])})"
        hold = ns(summary["hold"])
        if summary["hold"] < 0 and summary["hold_tns"] < 0:
            hold += f" (TNS {ns(summary['hold_tns'])})"
        rows.append([f"{mode}, {corner}", setup, hold,
                     slack_and_count(recovery, sum(domain["recovery_failing"] for domain in domains)),
                     slack_and_count(removal, sum(domain["removal_failing"] for domain in domains))])
    summary_table = list_table(f"Hand-off timing reports of run {run} (worst slack in ns)",
                               ["mode, corner", "setup", "hold", "recovery", "removal"], rows)

    # Tabulate the reset pins in functional mode
    slow = summaries[("func", REPORT_CORNERS[0])]
    fast = summaries[("func", REPORT_CORNERS[1])]
    for name, domain in slow["domains"].items():
        if name not in fast["domains"] or fast["domains"][name]["pins"] != domain["pins"]:
            fast["source"].fail(len(fast["source"].lines), f"{name} reset pins differ from {slow['source'].path}")
    rows = []
    for name, domain in slow["domains"].items():
        other = fast["domains"][name]
        rows.append([name, grouped(domain["pins"]),
                     f"{slack_and_count(domain['recovery'], domain['recovery_failing'])} / "
                     f"{slack_and_count(other['recovery'], other['recovery_failing'])}",
                     f"{slack_and_count(domain['removal'], domain['removal_failing'])} / "
                     f"{slack_and_count(other['removal'], other['removal_failing'])}"])
    rows.append(["reset synchronizers, released from the reset pin", grouped(slow["synchronizers"]),
                 "not checked", "not checked"])
    if slow["unchecked"]:
        rows.append(["no check", grouped(slow["unchecked"]), "none", "none"])
    rows.append(["all", grouped(slow["reset_pins"]), "", ""])
    reset_table = list_table(f"Asynchronous reset pins in functional mode (hand-off timing reports of run {run})",
                             ["clock", "reset pins", "recovery slack ss / ff (ns)", "removal slack ss / ff (ns)"], rows)
    print(f"timing: {len(summaries)} summaries, {slow['reset_pins']} reset pins")
    return {"timing_summary.rst": summary_table, "reset_pins.rst": reset_table}


# Read clock insertion and skew
def read_clock_report(path, corner):
    source = Source(path)
    number, match = source.find(r"^clock report: .*, (\S+), mode (\S+), parasitics", what="the title line")
    if match.groups() != (corner, "func"):
        source.fail(number, f"reports {match.group(1)} in mode {match.group(2)}, not {corner} in func")
    header, _ = source.find(r"^clock\s+sinks\s+srams\s+min_ns\s+max_ns\s+skew_ns", number, "the clock table")
    clocks = {}
    for number, match in source.find_all(rf"^(\S+)\s+([0-9]+)\s+([0-9]+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+\S+$",
                                         header):
        name, sinks, srams, earliest, latest, skew = match.groups()
        clocks[name] = {"sinks": int(sinks), "srams": int(srams), "earliest": float(earliest),
                        "latest": float(latest), "skew": float(skew), "over": {}}
    for name in CLOCKS:
        if name not in clocks:
            source.fail(len(source.lines), f"no row for {name}")
    for number, match in source.find_all(rf"^FAIL  (\S+) (insertion|skew) ({NUMBER}) ns over ({NUMBER}) ns$", header):
        name, figure, _, cap = match.groups()
        if name not in clocks:
            source.fail(number, f"limit line for {name}, which has no row")
        clocks[name]["over"][figure] = cap
    others = [number for number, _ in source.find_all(r"^FAIL ", header)
              if not re.match(r"^FAIL  \S+ (insertion|skew) ", source.lines[number - 1])]
    if others:
        source.fail(others[0], f"the clock report failed: {source.lines[others[0] - 1].strip()}")
    source.find(r"^CLOCK REPORT (PASS|FAIL)", header, "the verdict line")
    return clocks


def read_json(path):
    if not os.path.isfile(path):
        raise SourceError(path, None, "missing")
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    try:
        return text, json.loads(text)
    except json.JSONDecodeError as error:
        raise SourceError(path, error.lineno, f"unparsed JSON: {error.msg}")


def json_line(text, key):
    position = text.find(f'"{key}"')
    return text.count("\n", 0, position if position >= 0 else len(text)) + 1


def clock_table(flow, signoff, run, signoff_run):
    path = os.path.join(signoff, "report.json")
    text, report = read_json(path)
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise SourceError(path, json_line(text, "figures"), "no figures")
    reports = {corner: read_clock_report(os.path.join(flow, f"clock_report_{corner}.log"), corner) for corner in CORNERS}
    rows = []
    for name in CLOCKS:
        for corner in CORNERS:
            clock = reports[corner][name]
            key = f"clock_arrival_{name}_func_{corner}_ns"
            if not isinstance(figures.get(key), (int, float)):
                raise SourceError(path, json_line(text, "figures"), f"no figure {key}")
            latest = ns(clock["latest"])
            if "insertion" in clock["over"]:
                latest += f" (over the {clock['over']['insertion']} ns cap)"
            skew = ns(clock["skew"])
            if "skew" in clock["over"]:
                skew += f" (over the {clock['over']['skew']} ns cap)"
            rows.append([name, corner, f"{grouped(clock['sinks'])} ({clock['srams']} SRAM)", ns(clock["earliest"]),
                         latest, skew, ns(figures[key])])
    caption = f"Clock insertion delay and skew (clock reports of run {run}, mean register arrival from "
    caption += f"the sign-off of run {signoff_run})"
    table = list_table(caption, ["clock", "corner", "sinks", "earliest sink (ns)", "latest sink (ns)", "skew (ns)",
                                 "mean register arrival (ns)"], rows)
    print(f"clocks: {len(CLOCKS)} clocks at {len(CORNERS)} corners")
    return {"clocks.rst": table}


# Read power and IR drop from the sign-off
def check_section(text, report, path, name):
    section = report.get("checks", {}).get(name)
    if not isinstance(section, dict) or not section.get("items"):
        raise SourceError(path, json_line(text, "checks"), f"no {name} section with items")
    return section


def power_table(signoff, run, signoff_run):
    path = os.path.join(signoff, "report.json")
    text, report = read_json(path)
    power = check_section(text, report, path, "power")
    power_figures = power.get("figures", {})
    values = {}
    for key in ("power_mw", "macro_power_mw"):
        value = power_figures.get(key, {}).get("value") if isinstance(power_figures.get(key), dict) else None
        if not isinstance(value, (int, float)):
            raise SourceError(path, json_line(text, "power"), f"power section has no figure {key}")
        values[key] = value
    total = [item for item in power["items"] if item.get("name") == "total"]
    match = re.search(r"on the run (?:test=)?(\S+), mode (\S+), corner (\S+)", total[0].get("text", "")) if total else None
    if not match:
        raise SourceError(path, json_line(text, "power"), "power section has no parsed 'total' item")
    workload, mode, corner = match.groups()

    # Split the SRAM figure, because the sign-off adds each SRAM's assumed IR load to its Liberty power
    table_path = os.path.join(signoff, "power", "instances.tsv")
    source = Source(table_path)
    if source.lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        source.fail(1, "unexpected header")
    liberty = 0.0
    srams = 0
    netlist = 0.0
    for number, line in enumerate(source.lines[1:], 2):
        fields = line.split("\t")
        try:
            watts = float(fields[5])
        except (IndexError, ValueError):
            source.fail(number, f"unparsed instance row: {line[:80]}")
        netlist += watts
        if fields[1].startswith("sky130_sram_"):
            liberty += watts
            srams += 1
    if not srams:
        source.fail(len(source.lines), "no SRAM instance")
    assumed = values["macro_power_mw"] - liberty * 1e3
    if abs(netlist * 1e3 + assumed - values["power_mw"]) > 0.05:
        source.fail(len(source.lines), f"instances add up to {netlist * 1e3:.1f} mW, which with {assumed:.1f} mW of "
                                       f"assumed SRAM load does not give the total of {values['power_mw']:.1f} mW in {path}")

    ir = check_section(text, report, path, "ir")
    rows = []
    for item in ir["items"]:
        match = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        if not match:
            continue
        drop = re.match(rf"({NUMBER}) % \(at most ({NUMBER})\), ({NUMBER}) mV at (\S+)", item.get("text", ""))
        if not drop:
            raise SourceError(path, json_line(text, item.get("name", "ir")), f"unparsed IR item {item.get('name')}")
        percent, limit, millivolts, where = drop.groups()
        rows.append([f"static IR drop, {match.group(1)}",
                     f"{float(millivolts):.2f} mV, {float(percent):.3f}% of the supply, against the limit of {limit}%",
                     f"the power below, worst at {where}", item.get("status", "none")])
    if not rows:
        raise SourceError(path, json_line(text, "ir"), "ir section has no drop item")
    rows.append(["power at the workload run", f"{values['power_mw']:.1f} mW",
                 f"the bench's {workload} run in {mode} mode at {corner}, SRAM share included",
                 power.get("status", "none")])
    rows.append(["of which SRAMs", f"{values['macro_power_mw']:.1f} mW",
                 f"{liberty * 1e3:.1f} mW from the macros' typical Liberty at the workload's activity, and "
                 f"{assumed:.1f} mW assumed for IR analysis ({assumed / srams:.1f} mW for each of {srams})", ""])
    caption = f"Power and IR drop (sign-off of run {signoff_run}"
    caption += ")" if signoff_run == run else f", on the layout of run {run})"
    table = list_table(caption, ["figure", "value", "basis", "sign-off check"], rows)
    print(f"power: {values['power_mw']:.1f} mW, {len(rows) - 2} supply nets")
    return {"power.rst": table}


# Read the scan shift check
def scan_table(scan_log, run):
    source = Source(scan_log)
    number, match = source.find(r"^== scan_shift: writing the netlist of (\S+)$", what="the database line")
    database = os.path.basename(match.group(1))
    header, _ = source.find(r"^chain\s+domain\s+expected\s+report\s+traced", number, "the chain table")
    chains = {}
    for line_number, match in source.find_all(r"^\s*([0-9]+)\s+(\S+)\s+([0-9]+)\s+([0-9]+|-)\s+([0-9]+)\s+\S+ / \S+$",
                                              header):
        chain, clock, expected, _, traced = match.groups()
        chains[int(chain)] = {"clock": clock, "expected": int(expected), "traced": int(traced)}
    if not chains:
        source.fail(header, "no chain rows")
    for line_number, match in source.find_all(r"^chain ([0-9]+): length ([0-9]+), delay seen ([0-9]+) cycles, "
                                              r"([0-9]+) of ([0-9]+) bits wrong$", header):
        chain = int(match.group(1))
        if chain not in chains:
            source.fail(line_number, f"shift result for chain {chain}, which the trace does not list")
        chains[chain].update(seen=int(match.group(3)), wrong=int(match.group(4)), bits=int(match.group(5)))
    for chain, figures in sorted(chains.items()):
        if "seen" not in figures:
            source.fail(len(source.lines), f"no shift result for chain {chain}")
    verdict_line, verdict = source.find(r"^(PASS|FAIL) scan_shift(?: \(fault \S+\))?: (.*) \([0-9]+ s\)$", header,
                                        "the verdict line")
    if "(fault" in source.lines[verdict_line - 1]:
        source.fail(verdict_line, "this is a fault run")

    # Merge consecutive chains of one clock
    rows = []
    order = sorted(chains)
    runs = []
    for chain in order:
        if runs and chains[chain]["clock"] == chains[runs[-1][-1]]["clock"] and chain == runs[-1][-1] + 1:
            runs[-1].append(chain)
        else:
            runs.append([chain])
    for members in runs:
        clock = chains[members[0]]["clock"]
        lengths = sorted({chains[chain]["traced"] for chain in members})
        wrong = sum(chains[chain]["wrong"] for chain in members)
        bits = sorted({chains[chain]["bits"] for chain in members})
        mismatched = [chain for chain in members
                      if chains[chain]["seen"] != chains[chain]["traced"] or chains[chain]["traced"] != chains[chain]["expected"]]
        shift = f"{', '.join(grouped(value) for value in bits)} bits each, "
        shift += "none wrong" if not wrong else f"{grouped(wrong)} wrong"
        if mismatched:
            shift += f", chain {', '.join(str(chain) for chain in mismatched)} off its expected length"
        rows.append([str(members[0]) if len(members) == 1 else f"{members[0]} to {members[-1]}", clock,
                     " or ".join(grouped(value) for value in lengths), shift])
    caption = f"Scan chains (scan shift check of run {run} on {database}, {verdict.group(1)})"
    table = list_table(caption, ["chains", "clock port", "flops per chain", "pattern shifted through"], rows)
    print(f"scan: {len(chains)} chains, {verdict.group(1)}, in {scan_log}")
    return {"scan_chains.rst": table}


def main():
    parser = argparse.ArgumentParser(description="Write the figure tables of the integration notes from a run's reports.")
    parser.add_argument("--flow", required=True, help="flow folder with the final database's views and clock reports")
    parser.add_argument("--signoff", required=True, help="sign-off output folder of that layout")
    parser.add_argument("--run", required=True, help="name of the run that made the layout and views")
    parser.add_argument("--signoff-run", help="name of the sign-off run, when it is not the same run")
    parser.add_argument("--scan-log", help="log of tests/scan_shift/run.sh (default FLOW/scan_shift.log)")
    parser.add_argument("--out", default="doc/figures", help="folder for the tables")
    arguments = parser.parse_args()
    signoff_run = arguments.signoff_run or arguments.run
    scan_log = arguments.scan_log or os.path.join(arguments.flow, "scan_shift.log")

    # Read every source before writing anything, so that no table of another run is left beside new ones
    print(f"integration figures of run {arguments.run} from {arguments.flow} and {arguments.signoff}")
    jobs = [
        lambda: pins_table(arguments.flow, arguments.run),
        lambda: port_table(arguments.flow, arguments.run, "func"),
        lambda: port_table(arguments.flow, arguments.run, "shift"),
        lambda: timing_tables(arguments.flow, arguments.run),
        lambda: clock_table(arguments.flow, arguments.signoff, arguments.run, signoff_run),
        lambda: power_table(arguments.signoff, arguments.run, signoff_run),
        lambda: scan_table(scan_log, arguments.run),
    ]
    tables = {}
    failures = []
    for job in jobs:
        try:
            tables.update(job())
        except SourceError as error:
            print(f"FAIL {error}")
            failures.append(str(error))
    if failures:
        print(f"FAIL integration figures: {len(failures)} tables not made, nothing written")
        return 1

    # Write the tables
    os.makedirs(arguments.out, exist_ok=True)
    for name, table in sorted(tables.items()):
        path = os.path.join(arguments.out, name)
        with open(path, "w", encoding="utf-8") as handle:
            handle.write(f".. Generated by scripts/integration_figures.py from run {arguments.run}. "
                         "Do not edit by hand.\n\n")
            handle.write(table)
        print(f"wrote {path}")
    print(f"PASS integration figures: {len(tables)} tables of run {arguments.run}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
