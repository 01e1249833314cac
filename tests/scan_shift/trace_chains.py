#!/usr/bin/env python3
# Scan chain tracer

import argparse
import re
import sys
from collections import defaultdict

CHAINS = 8
DOMAINS = ["core_clk"] * 6 + ["hclk", "rx_clk"]

BUFFERS = {"buf", "clkbuf", "bufbuf", "dlygate4sd1", "dlygate4sd2", "dlygate4sd3", "dlymetal6s2s",
           "dlymetal6s4s", "dlymetal6s6s", "clkdlybuf4s15", "clkdlybuf4s18", "clkdlybuf4s25", "clkdlybuf4s50",
           "probe_p", "probec_p", "lpflow_clkbufkapwr"}
INVERTERS = {"inv", "clkinv", "clkinvlp", "lpflow_clkinvkapwr"}
CLOCK_GATES = {"sdlclkp", "dlclkp"}
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}
CELL_PREFIX = "sky130_fd_sc_hd__"


def base_name(master):
    """Cell function without the kit prefix and drive strength (sdfrtp for sky130_fd_sc_hd__sdfrtp_1)."""
    if not master.startswith(CELL_PREFIX):
        return None
    return re.sub(r"_\d+$", "", master[len(CELL_PREFIX):])


def is_flop(base):
    return base is not None and re.match(r"^(s?e?df|sedf)", base) is not None


def is_scan_flop(base):
    return base is not None and (base.startswith("sdf") or base.startswith("sedf"))


def plain_name(name):
    return name.replace("\\[", "[").replace("\\]", "]")


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        start = re.search(r"^module\s+nagoya_jd\b", text, re.M)
        if not start:
            raise ValueError(f"{path}: no module nagoya_jd")
        end = text.index("endmodule", start.start())
        header_end = text.index(";", start.start())
        self.instances = {}
        self.masters = {}
        self.ports = {}
        self.alias = {}
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        self.unparsed = []
        for statement in text[header_end + 1:end].split(";"):
            statement = statement.strip()
            if not statement:
                continue
            self.parse_statement(statement)
        self.port_nets = {self.find(port): port for port in self.ports}
        for inst, pins in self.instances.items():
            master = self.masters[inst]
            for pin, net in pins.items():
                if net is None:
                    continue
                net = self.find(net)
                pins[pin] = net
                if pin in OUTPUT_PINS or (not master.startswith(CELL_PREFIX) and pin.startswith("dout")):
                    self.drivers[net].append((inst, pin))
                else:
                    self.loads[net].append((inst, pin))

    @staticmethod
    def net_name(expr):
        expr = expr.strip()
        if expr.startswith("\\"):
            return plain_name(expr[1:].strip())
        return expr

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def parse_statement(self, statement):
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
            direction, msb, lsb, names = match.groups()
            for name in names.split(","):
                name = self.net_name(name)
                if msb is None:
                    self.ports[name] = direction
                else:
                    for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
            return
        if keyword in ("wire", "supply0", "supply1", "tri"):
            return
        if keyword == "assign":
            match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if not match:
                self.unparsed.append(statement)
                return
            left = self.find(self.net_name(match.group(1)))
            right = self.find(self.net_name(match.group(2)))
            if left != right:
                self.alias[left] = right
            return
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            self.unparsed.append(statement)
            return
        master, inst, body = match.groups()
        inst = self.net_name(inst)
        pins = {}
        for pin, expr in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", body):
            expr = expr.strip()
            if not expr:
                pins[pin] = None
            elif expr.startswith("{"):
                continue
            else:
                pins[pin] = self.net_name(expr)
        self.instances[inst] = pins
        self.masters[inst] = master

    def base(self, inst):
        return base_name(self.masters[inst])

    def forward(self, net):
        """Scan inputs and scan outputs reached from a net through buffers and inverters, with their inversion."""
        targets = []
        seen = {net}
        frontier = [(net, 0)]
        while frontier:
            net, inverted = frontier.pop()
            port = self.port_nets.get(net, "")
            if port.startswith("scan_out["):
                targets.append(("port", port, inverted))
            for inst, pin in self.loads.get(net, []):
                base = self.base(inst)
                if pin == "SCD" and is_scan_flop(base):
                    targets.append(("flop", inst, inverted))
                elif pin == "A" and (base in BUFFERS or base in INVERTERS):
                    output = self.instances[inst].get("X" if base in BUFFERS else "Y")
                    if output is not None and output not in seen:
                        seen.add(output)
                        frontier.append((output, inverted ^ (base in INVERTERS)))
        return targets

    def backward(self, net, through_gates):
        """Port behind a net through buffers, inverters and (for clocks) clock gates, with the cells passed."""
        inverted = 0
        path = []
        for _ in range(1000):
            port = self.port_nets.get(net)
            if port is not None and self.ports[port] == "input":
                return port, inverted, path
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None, inverted, path + [f"net {net} has {len(drivers)} drivers"]
            inst, pin = drivers[0]
            base = self.base(inst)
            if base in BUFFERS or base in INVERTERS:
                net = self.instances[inst].get("A")
                inverted ^= base in INVERTERS
            elif through_gates and base in CLOCK_GATES:
                net = self.instances[inst].get("CLK")
            else:
                return None, inverted, path + [f"{self.masters[inst]} {inst}"]
            path.append(inst)
            if net is None:
                return None, inverted, path + [f"{inst} has an open input"]
        return None, inverted, path + ["loop"]


def read_report(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 6 or fields[0] != "chain":
                raise ValueError(f"{path}: unparsed line: {line.rstrip()}")
            chains[int(fields[1])] = {"domain": fields[2], "length": int(fields[3]),
                                      "first": plain_name(fields[4]), "last": plain_name(fields[5])}
    return chains


def expected_lengths(counts):
    """Chain lengths that stitching by placement gives: each domain's scan flops split evenly in order."""
    lengths = []
    for clock in dict.fromkeys(DOMAINS):
        parts = DOMAINS.count(clock)
        total = counts.get(clock, 0)
        lengths += [(part + 1) * total // parts - part * total // parts for part in range(parts)]
    return lengths


def trace(netlist, report, synchronizers, label):
    errors = []

    def error(text):
        errors.append(text)
        if len(errors) <= 40:
            print(f"ERROR {label}: {text}")

    if netlist.unparsed:
        for statement in netlist.unparsed[:5]:
            error(f"unparsed statement: {statement[:120]}")

    # Find each scan flop's clock port and check its scan enable
    scan_flops = [inst for inst in netlist.instances if is_scan_flop(netlist.base(inst))]
    plain_flops = [inst for inst in netlist.instances if is_flop(netlist.base(inst)) and not is_scan_flop(netlist.base(inst))]
    clock_of = {}
    counts = defaultdict(int)
    for flop in scan_flops:
        pins = netlist.instances[flop]
        port, inverted, path = netlist.backward(pins["CLK"], True) if pins.get("CLK") else (None, 0, ["no clock"])
        if port is None:
            error(f"clock of {flop} comes from no port ({path[-1]})")
        elif inverted:
            error(f"{flop} is clocked on the falling edge of {port}")
        clock_of[flop] = port
        counts[port] += 1
        port, inverted, path = netlist.backward(pins["SCE"], False) if pins.get("SCE") else (None, 0, ["open"])
        if port != "scan_en" or inverted:
            error(f"scan enable of {flop} is not scan_en through buffers ({path[-1] if path else port})")
    expected = expected_lengths(counts)
    print(f"{label}: scan flops by clock port: " + ", ".join(f"{port} {count}" for port, count in sorted(counts.items(), key=str)))

    # Follow each chain from scan_in through SCD and Q to scan_out
    chains = {}
    on_chain = {}
    for chain in range(CHAINS):
        scan_in = f"scan_in[{chain}]"
        if scan_in not in netlist.ports:
            error(f"no port {scan_in}")
            continue
        flops = []
        net = netlist.find(scan_in)
        while True:
            targets = netlist.forward(net)
            if len(targets) != 1:
                names = ", ".join(name for _, name, _ in targets[:4]) or "nothing"
                where = f"after {flops[-1]}" if flops else f"from {scan_in}"
                error(f"chain {chain} reaches {len(targets)} scan inputs or outputs {where} ({names})")
                break
            kind, name, inverted = targets[0]
            if inverted:
                error(f"chain {chain} inverts on the link into {name}")
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    error(f"chain {chain} ends at {name}")
                break
            if name in on_chain:
                error(f"chain {chain} reaches {name} again, which is already on chain {on_chain[name]}")
                break
            on_chain[name] = chain
            flops.append(name)
            net = netlist.instances[name].get("Q")
            if net is None:
                error(f"chain {chain}: {name} has no Q net")
                break
        chains[chain] = flops

    # Check each chain's domain and length
    domains = {}
    for chain, flops in chains.items():
        seen = defaultdict(int)
        for flop in flops:
            seen[clock_of[flop]] += 1
        domains[chain] = dict(seen)
        if len(seen) != 1 or list(seen)[0] != DOMAINS[chain]:
            error(f"chain {chain} is clocked by {dict(seen)}, expected {DOMAINS[chain]} alone")
        if len(flops) != expected[chain]:
            error(f"chain {chain} holds {len(flops)} flops, expected {expected[chain]} from the domain's scan flops")

    # Compare with the flow's chain report
    for chain in range(CHAINS):
        if report is None:
            break
        flops = chains.get(chain, [])
        recorded = report.get(chain)
        if recorded is None:
            error(f"chain {chain} is missing from the chain report")
            continue
        if recorded["domain"] != DOMAINS[chain]:
            error(f"chain report puts chain {chain} on {recorded['domain']}, expected {DOMAINS[chain]}")
        if len(flops) != recorded["length"]:
            error(f"chain {chain} holds {len(flops)} flops, the chain report {recorded['length']}")
        if flops and (flops[0] != recorded["first"] or flops[-1] != recorded["last"]):
            error(f"chain {chain} runs from {flops[0]} to {flops[-1]}, the chain report from "
                  f"{recorded['first']} to {recorded['last']}")

    # Check that every scan flop is on a chain and every other flop is a synchronizer
    off_chain = [inst for inst in scan_flops if inst not in on_chain]
    if off_chain:
        error(f"{len(off_chain)} scan flops are on no chain, for example {off_chain[0]}")
    for inst in plain_flops:
        if synchronizers is not None and inst not in synchronizers:
            error(f"{netlist.masters[inst]} {inst} is neither a scan flop nor a synchronizer flop")
    for inst in synchronizers or []:
        if inst in on_chain:
            error(f"synchronizer flop {inst} is on chain {on_chain[inst]}")
        elif inst not in netlist.instances:
            error(f"synchronizer flop {inst} is not in the netlist")

    print(f"{label}: {len(netlist.instances)} instances, {len(scan_flops)} scan flops, "
          f"{len(plain_flops)} other flops, {len(on_chain)} flops on chains")
    return chains, domains, expected, errors


def break_chain(source, target, chains, fault):
    """Copy the netlist with one chain broken, and say what was changed."""
    with open(source) as handle:
        text = handle.read()

    def pin_span(inst, pin):
        escaped = "\\" + inst + " "
        position = text.find(" " + escaped)
        if position < 0:
            position = text.find(" " + inst + " ")
        if position < 0:
            raise ValueError(f"instance {inst} not found in {source}")
        match = re.compile(r"\." + pin + r"\(((?:\\\S+\s|[^()])*)\)").search(text, position)
        return match.start(1), match.end(1)

    if fault == "tied_scd":
        flops = chains[3]
        victim = flops[len(flops) // 2]
        start, end = pin_span(victim, "SCD")
        text = text[:start] + "1'b0" + text[end:]
        change = f"SCD of {victim} (chain 3, position {len(flops) // 2 + 1} of {len(flops)}) tied to 0"
    elif fault == "swapped_links":
        flops = chains[5]
        first, second = flops[len(flops) // 2], flops[len(flops) // 2 + 5]
        spans = sorted([pin_span(first, "SCD") + (first,), pin_span(second, "SCD") + (second,)])
        (start_a, end_a, _), (start_b, end_b, _) = spans
        net_a, net_b = text[start_a:end_a], text[start_b:end_b]
        text = text[:start_a] + net_b + text[end_a:start_b] + net_a + text[end_b:]
        change = (f"SCD inputs of {first} and {second} (chain 5, positions {len(flops) // 2 + 1} and "
                  f"{len(flops) // 2 + 6} of {len(flops)}) swapped")
    else:
        raise ValueError(f"unknown fault {fault}")
    with open(target, "w") as handle:
        handle.write(text)
    return change


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a nagoya_jd netlist")
    parser.add_argument("netlist")
    parser.add_argument("--report", help="chain report of the flow, compared when given")
    parser.add_argument("--synchronizers", help="synchronizer flop list of the flow, compared when given")
    parser.add_argument("--out", required=True, help="folder for the chain table and the bench include")
    parser.add_argument("--fault", help="break one chain in a copy of the netlist: tied_scd or swapped_links")
    args = parser.parse_args()

    report = read_report(args.report) if args.report else None
    synchronizers = None
    if args.synchronizers:
        with open(args.synchronizers) as handle:
            synchronizers = {plain_name(line.strip()) for line in handle if line.strip()}

    # Trace the written netlist
    print(f"tracing {args.netlist}")
    netlist = Netlist(args.netlist)
    chains, domains, expected, errors = trace(netlist, report, synchronizers, "netlist")
    simulated = args.netlist

    # Break one chain in a copy and trace the copy
    if args.fault:
        simulated = f"{args.out}/nagoya_jd_{args.fault}.v"
        change = break_chain(args.netlist, simulated, chains, args.fault)
        print(f"fault {args.fault}: {change}, in {simulated}")
        chains, domains, _, fault_errors = trace(Netlist(simulated), report, synchronizers, "broken copy")
        errors += fault_errors

    # Write the chain table of the simulated netlist
    with open(f"{args.out}/chains.txt", "w") as handle:
        handle.write(f"chains of {simulated}\n")
        handle.write(f"{'chain':>5}  {'domain':<8}  {'expected':>8}  {'report':>6}  {'traced':>6}  first flop / last flop\n")
        for chain in range(CHAINS):
            flops = chains.get(chain, [])
            clock = ",".join(str(port) for port in domains.get(chain, {})) or "-"
            recorded = report[chain]["length"] if report and chain in report else "-"
            handle.write(f"{chain:>5}  {clock:<8}  {expected[chain]:>8}  {recorded:>6}  {len(flops):>6}  "
                         f"{flops[0] if flops else '-'} / {flops[-1] if flops else '-'}\n")
    with open(f"{args.out}/chains.txt") as handle:
        print(handle.read(), end="")

    # Write the bench include with the expected lengths
    with open(f"{args.out}/chains.svh", "w") as handle:
        handle.write("// Expected chain lengths, written by tests/scan_shift/trace_chains.py\n")
        handle.write("function automatic integer chain_length(input integer chain);\n  case (chain)\n")
        for chain in range(CHAINS):
            handle.write(f"    {chain}: chain_length = {expected[chain]};\n")
        handle.write("    default: chain_length = 0;\n  endcase\nendfunction\n")
    with open(f"{args.out}/simulated_netlist.txt", "w") as handle:
        handle.write(simulated + "\n")

    if errors:
        print(f"FAIL scan_shift trace: {len(errors)} errors")
        return 1
    print("PASS scan_shift trace")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError) as problem:
        print(f"ERROR tracer: {problem}")
        sys.exit(2)
