#!/usr/bin/env python3
"""Traces the scan chains of a bothwell_md netlist and writes their lengths and inversions."""
import argparse
import re
import sys

CHAINS = 32
CORE_CHAINS = 31
CHAIN_LIMIT = 640
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out"}

instance_start = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
pin_connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
alias = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;")


def net_name(text):
    return text.strip().lstrip("\\")


class Netlist:
    def __init__(self, path, top):
        self.cells = {}
        self.drivers = {}
        self.loads = {}
        self.parent = {}
        self.read(path, top)

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def read(self, path, top):
        in_top = False
        statement = None
        aliases = []
        with open(path) as netlist:
            for number, line in enumerate(netlist, 1):
                if line.startswith("module "):
                    in_top = line.split()[1].split("(")[0] == top
                    continue
                if not in_top:
                    continue
                if statement is None:
                    match = alias.match(line)
                    if match:
                        aliases.append((net_name(match.group(1)), net_name(match.group(2))))
                        continue
                    match = instance_start.match(line)
                    if not match or match.group(1) in ("input", "output", "inout", "wire", "module"):
                        continue
                    statement = (match.group(1), net_name(match.group(2)), {}, {})
                cell, name, pins, lines = statement
                for pin, net in pin_connection.findall(line):
                    pins[pin] = net_name(net)
                    lines[pin] = number
                if line.rstrip().endswith(");"):
                    self.cells[name] = statement
                    statement = None
        if not self.cells:
            sys.exit(f"FAIL scan: no instances of {top} in {path}")
        for left, right in aliases:
            self.parent[self.find(left)] = self.find(right)
        for name, (cell, _, pins, _) in self.cells.items():
            for pin, net in pins.items():
                net = self.find(net)
                if pin in OUTPUT_PINS:
                    self.drivers.setdefault(net, []).append((name, pin))
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def cell(self, name):
        return self.cells[name][0]

    def net(self, name, pin):
        return self.find(self.cells[name][2][pin])

    def port(self, name):
        return self.find(name)


def passes_through(cell):
    """Parity of a buffer or inverter, None for any other cell."""
    if re.match(r"^(BUF|HB)", cell):
        return 0
    if re.match(r"^(INV|CKINV)", cell):
        return 1
    return None


def successors(netlist, net, scan_out_nets):
    """Scan inputs and scan_out ports that a net reaches through buffers and inverters."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, parity = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in scan_out_nets:
            found.append(("port", scan_out_nets[net], parity))
        for name, pin in netlist.loads.get(net, []):
            cell = netlist.cell(name)
            if cell.startswith("SDFH") and pin == "SI":
                found.append(("flop", name, parity))
            elif pin == "A" and passes_through(cell) is not None:
                pending.append((netlist.net(name, "Y"), parity ^ passes_through(cell)))
    return found


def source_port(netlist, net, ports, through_gates):
    """The port behind a net, through buffers, inverters and, for clocks, clock gates."""
    parity = 0
    for _ in range(64):
        for port in ports:
            if netlist.port(port) == net:
                return port, parity
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            return None, parity
        name, _ = drivers[0]
        cell = netlist.cell(name)
        if passes_through(cell) is not None:
            parity ^= passes_through(cell)
            net = netlist.net(name, "A")
        elif through_gates and cell.startswith("ICG"):
            net = netlist.net(name, "CLK")
        else:
            return None, parity
    return None, parity


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="bothwell_md")
    parser.add_argument("--list", required=True, help="chain list: chain, position, SI line, instance")
    parser.add_argument("--expect", required=True, help="one hex word a chain: length * 2 + inversion")
    parser.add_argument("--added", type=int, default=0,
                        help="flops that an ECO added to a chain after the even split of the stitch")
    args = parser.parse_args()

    netlist = Netlist(args.netlist, args.top)
    scan_flops = sorted(name for name, statement in netlist.cells.items() if statement[0].startswith("SDFH"))
    scan_out_nets = {netlist.port(f"scan_out[{chain}]"): chain for chain in range(CHAINS)}
    errors = []

    # Chains from scan_in to scan_out
    chains = []
    placed = {}
    for chain in range(CHAINS):
        flops = []
        parity = 0
        net = netlist.port(f"scan_in[{chain}]")
        while True:
            found = successors(netlist, net, scan_out_nets)
            if len(found) != 1:
                where = flops[-1] if flops else f"scan_in[{chain}]"
                errors.append(f"chain {chain}: {where} reaches {len(found)} scan inputs or ports "
                              f"({', '.join(str(item[1]) for item in found[:4])})")
                flops = None
                break
            kind, target, path_parity = found[0]
            parity ^= path_parity
            if kind == "port":
                if target != chain:
                    errors.append(f"chain {chain}: ends on scan_out[{target}]")
                    flops = None
                break
            if target in placed:
                errors.append(f"chain {chain}: {target} is already in chain {placed[target]}")
                flops = None
                break
            placed[target] = chain
            flops.append(target)
            parity ^= 1
            net = netlist.net(target, "QN")
        chains.append((flops, parity))

    # Every scan flop in one chain, on its chain's clock and enable
    for name in scan_flops:
        if name not in placed:
            errors.append(f"{name}: in no chain")
            continue
        clock, _ = source_port(netlist, netlist.net(name, "CLK"), ("clk", "rclk"), True)
        wanted = "rclk" if placed[name] == CORE_CHAINS else "clk"
        if clock != wanted:
            errors.append(f"{name}: chain {placed[name]} flop clocked from {clock}, not {wanted}")
    for name, statement in netlist.cells.items():
        if statement[0].startswith(("SDFH", "ICG")):
            port, parity = source_port(netlist, netlist.net(name, "SE"), ("scan_en",), False)
            if port != "scan_en" or parity:
                errors.append(f"{name}: SE does not follow scan_en")

    # Lengths as the stitch splits them
    lengths = [len(flops) for flops, _ in chains if flops is not None]
    if len(lengths) == CHAINS:
        core = lengths[:CORE_CHAINS]
        if max(core) - min(core) > 1 + args.added:
            errors.append(f"core chains range from {min(core)} to {max(core)} flops, "
                          f"{args.added} flops added after the stitch")
        if max(lengths) > CHAIN_LIMIT or min(lengths) == 0:
            errors.append(f"chain lengths from {min(lengths)} to {max(lengths)}, limit {CHAIN_LIMIT}")
        if sum(lengths) != len(scan_flops):
            errors.append(f"{sum(lengths)} flops in chains, {len(scan_flops)} scan flops")

    for error in errors[:40]:
        print(f"FAIL scan: {error}")
    if errors:
        sys.exit(f"FAIL scan: {len(errors)} structural errors in {args.netlist}")

    with open(args.list, "w") as listing:
        listing.write("# chain position si_line instance\n")
        for chain, (flops, _) in enumerate(chains):
            for position, name in enumerate(flops):
                listing.write(f"{chain} {position} {netlist.cells[name][3]['SI']} {name}\n")
    with open(args.expect, "w") as expect:
        for flops, parity in chains:
            expect.write(f"{len(flops) * 2 + parity:04x}\n")

    print(f"{len(scan_flops)} scan flops in {CHAINS} chains, "
          f"{sum(1 for statement in netlist.cells.values() if statement[0].startswith('ICG'))} clock gates on scan_en")
    print("chain  length  inverting  clock")
    for chain, (flops, parity) in enumerate(chains):
        print(f"{chain:5d}  {len(flops):6d}  {'yes' if parity else 'no':>9}  {'rclk' if chain == CORE_CHAINS else 'clk'}")


if __name__ == "__main__":
    main()
