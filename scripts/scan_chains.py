#!/usr/bin/env python3
"""Trace the scan chains of a flat gate netlist from scan_in[k] to scan_out[k]."""

import argparse
import re
import sys
from collections import defaultdict

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
BIT = re.compile(r"\s*(" + IDENTIFIER + r")\s*(?:\[\s*(\d+)\s*\])?\s*$")
CONSTANT = re.compile(r"\s*\d*'[bB]([01xXzZ])\s*$")
RANGE = re.compile(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]")
CONNECTION = re.compile(r"\.(\\\S+|\w+)\s*\(\s*((?:[^()]|\([^()]*\))*?)\s*\)", re.S)
SUPPLY_PINS = {"VDD", "VSS", "VDDARRAY", "VDD!", "VSS!", "VDDARRAY!"}

SPARE = re.compile(r"spare_")
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
LATCH = re.compile(r"sg13g2_dl[hl]\w*$")


class Error(Exception):
    pass


def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)


def statements(text):
    # An escaped identifier ends at white space, so a ';' inside one is kept.
    current = []
    for token in re.split(r"(\\\S+|;)", text):
        if token == ";":
            yield "".join(current)
            current = []
        else:
            current.append(token)


def read_models(paths):
    """Port directions and widths of every cell, from its simulation model."""
    ports = {}
    module = None
    for path in paths:
        for statement in statements(strip_comments(open(path).read())):
            header = re.search(r"\bmodule\s+(\w+)", statement)
            if header:
                module = ports.setdefault(header.group(1), {})
                continue
            match = re.match(r"\s*(input|output|inout)\b\s*(?:wire|reg)?\s*(\[[^\]]*\])?(.*)", statement, re.S)
            if not match or module is None:
                continue
            width = 1
            if match.group(2):
                msb, lsb = map(int, RANGE.match(match.group(2)).groups())
                width = abs(msb - lsb) + 1
            for name in match.group(3).split(","):
                if name.strip():
                    module[name.strip()] = (match.group(1), width)
    return ports


class Netlist:
    def __init__(self, path, top, models):
        self.models = models
        self.cells = {}          # instance -> cell
        self.pins = {}           # instance -> {pin: net}
        self.inputs = set()
        self.outputs = set()
        self.parent = {}
        self.widths = {}
        self.supply_pins = 0
        self._read(path, top)
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        for port in self.inputs:
            self.drivers[self.find(port)].append(("port", port))
        for port in self.outputs:
            self.loads[self.find(port)].append(("port", port))
        for inst, pins in self.pins.items():
            directions = models[self.cells[inst]]
            for pin, net in pins.items():
                direction = directions[pin.split("[")[0]][0]
                net = self.find(net)
                if direction == "output":
                    self.drivers[net].append((inst, pin))
                else:
                    self.loads[net].append((inst, pin))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if first.startswith("1'b"):
                first, second = second, first
            self.parent[first] = second

    def bits(self, text):
        """Net names of one connection, most significant first."""
        text = text.strip()
        if not text:
            return []
        if text.startswith("{"):
            result = []
            for item in text[1:-1].split(","):
                result.extend(self.bits(item))
            return result
        constant = CONSTANT.match(text)
        if constant:
            return ["1'b" + constant.group(1).lower()]
        match = BIT.match(text)
        if not match:
            raise Error(f"netlist: cannot read connection '{text}'")
        name = match.group(1)
        if re.fullmatch(r"\\[A-Za-z_][A-Za-z0-9_$]*", name):
            name = name[1:]
        if match.group(2) is not None:
            return [f"{name}[{match.group(2)}]"]
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def _declare(self, kind, statement):
        match = re.match(r"\s*" + kind + r"\s*(?:wire|reg)?\s*(\[[^\]]*\])?\s*(.*)", statement, re.S)
        names = [name.strip() for name in match.group(2).split(",") if name.strip()]
        for name in names:
            if match.group(1):
                msb, lsb = map(int, RANGE.match(match.group(1)).groups())
                self.widths[name] = (msb, lsb)
                step = -1 if msb >= lsb else 1
                bits = [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
            else:
                bits = [name]
            if kind == "input":
                self.inputs.update(bits)
            elif kind == "output":
                self.outputs.update(bits)

    def _read(self, path, top):
        inside = False
        found = False
        for statement in statements(strip_comments(open(path).read())):
            # endmodule takes no ';', so it opens the statement that follows it
            ended = re.match(r"\s*endmodule\b", statement)
            if ended:
                inside = False
                statement = statement[ended.end():]
            words = statement.split(None, 1)
            if not words:
                continue
            word = words[0]
            if word == "module":
                name = re.match(r"\s*module\s+(" + IDENTIFIER + ")", statement).group(1)
                inside = name == top
                found = found or inside
                continue
            if not inside:
                continue
            if word in ("input", "output", "inout", "wire"):
                self._declare(word, statement)
            elif word == "assign":
                left, right = statement.split("assign", 1)[1].split("=", 1)
                left, right = self.bits(left), self.bits(right)
                if len(left) != len(right):
                    raise Error(f"netlist: assign of unequal widths: {statement.strip()}")
                for a, b in zip(left, right):
                    self.join(a, b)
            else:
                self._instance(statement)
        if not found:
            raise Error(f"netlist: no module {top} in {path}")

    def _instance(self, statement):
        match = re.match(r"\s*(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise Error(f"netlist: cannot read statement '{statement.strip()[:80]}'")
        cell, inst, body = match.groups()
        if cell not in self.models:
            raise Error(f"netlist: no simulation model of {cell} ({inst})")
        ports = self.models[cell]
        pins = {}
        if CONNECTION.sub("", body).replace(",", "").strip():
            raise Error(f"netlist: cannot read the connections of {inst}")
        for pin, text in CONNECTION.findall(body):
            pin = pin.lstrip("\\")
            if pin not in ports:
                if pin in SUPPLY_PINS:
                    self.supply_pins += 1
                    continue
                raise Error(f"netlist: {cell} has no pin {pin} ({inst})")
            bits = self.bits(text)
            width = ports[pin][1]
            if width == 1:
                if len(bits) != 1:
                    raise Error(f"netlist: pin {pin} of {inst} takes {len(bits)} bits")
                pins[pin] = bits[0]
            else:
                if len(bits) != width:
                    raise Error(f"netlist: pin {pin} of {inst} takes {len(bits)} of {width} bits")
                for i, bit in enumerate(bits):
                    pins[f"{pin}[{width - 1 - i}]"] = bit
        self.cells[inst] = cell
        self.pins[inst] = pins

    def net(self, inst, pin):
        net = self.pins[inst].get(pin)
        return None if net is None else self.find(net)

    def is_scan_flop(self, inst):
        ports = self.models[self.cells[inst]]
        return "SCD" in ports and "SCE" in ports and "CLK" in ports


class Tracer:
    def __init__(self, netlist):
        self.netlist = netlist
        self.sources = {}

    def next_stage(self, net, parity):
        """Scan data sinks reached from a net through buffers, inverters and latches."""
        netlist = self.netlist
        sinks = []
        latches = 0
        seen = set()
        pending = [(net, parity)]
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in netlist.loads[net]:
                if inst == "port":
                    if pin.startswith("scan_out["):
                        sinks.append(("port", pin, parity))
                    continue
                cell = netlist.cells[inst]
                if pin == "SCD" and netlist.is_scan_flop(inst):
                    sinks.append((inst, None, parity))
                elif pin == "A" and BUFFER.match(cell):
                    pending.append((netlist.net(inst, "X"), parity))
                elif pin == "A" and INVERTER.match(cell):
                    pending.append((netlist.net(inst, "Y"), parity ^ 1))
                elif pin == "D" and LATCH.match(cell):
                    latches += 1
                    for output, flip in (("Q", 0), ("Q_N", 1)):
                        if netlist.net(inst, output) is not None:
                            pending.append((netlist.net(inst, output), parity ^ flip))
        return sinks, latches

    def source(self, net, through_gates):
        """Port that drives a net through buffers, inverters and, for clocks, clock gates."""
        key = (net, through_gates)
        if key not in self.sources:
            self.sources[key] = self._source(net, through_gates)
        return self.sources[key]

    def _source(self, net, through_gates):
        netlist = self.netlist
        if net is None:
            return None, 0, "an open input"
        drivers = netlist.drivers[net]
        if len(drivers) != 1:
            return None, 0, f"{len(drivers)} drivers on {net}"
        inst, pin = drivers[0]
        if inst == "port":
            return pin, 0, None
        cell = netlist.cells[inst]
        if BUFFER.match(cell):
            return self.source(netlist.net(inst, "A"), through_gates)
        if INVERTER.match(cell):
            port, inverted, problem = self.source(netlist.net(inst, "A"), through_gates)
            return port, inverted ^ 1, problem
        if through_gates and CLOCK_GATE.match(cell):
            return self.source(netlist.net(inst, "CLK"), through_gates)
        return None, 0, f"{cell} {inst}"


def trace(netlist, clocks, enable):
    tracer = Tracer(netlist)
    chains = []
    errors = []
    placed = {}
    for k, clock in enumerate(clocks):
        if f"scan_in[{k}]" not in netlist.inputs or f"scan_out[{k}]" not in netlist.outputs:
            errors.append(f"chain {k}: no port scan_in[{k}] or scan_out[{k}]")
            continue
        flops, latches = [], 0
        net, parity, where = netlist.find(f"scan_in[{k}]"), 0, f"scan_in[{k}]"
        while True:
            sinks, passed = tracer.next_stage(net, parity)
            latches += passed
            if len(sinks) != 1:
                names = ", ".join(inst if inst != "port" else port for inst, port, _ in sinks[:3])
                errors.append(f"chain {k}: {where} reaches {len(sinks)} scan inputs{': ' + names if names else ''}")
                break
            inst, port, parity = sinks[0]
            if inst == "port":
                if port != f"scan_out[{k}]":
                    errors.append(f"chain {k}: ends at {port}")
                elif not flops:
                    errors.append(f"chain {k}: scan_in reaches scan_out through no flop")
                else:
                    chains.append({"chain": k, "clock": clock, "flops": flops, "invert": parity, "latches": latches})
                break
            if inst in placed:
                errors.append(f"chain {k}: {inst} is reached again, after chain {placed[inst]}")
                break
            placed[inst] = k
            flops.append(inst)

            # clock and shift enable
            port, inverted, problem = tracer.source(netlist.net(inst, "CLK"), True)
            if port != clock or inverted:
                seen = problem or ("inverted " if inverted else "") + str(port)
                errors.append(f"chain {k}: {inst} is clocked from {seen}, not {clock}")
            port, inverted, problem = tracer.source(netlist.net(inst, "SCE"), False)
            if port != enable or inverted:
                seen = problem or ("inverted " if inverted else "") + str(port)
                errors.append(f"chain {k}: shift enable of {inst} comes from {seen}, not {enable}")

            # Scan data leaves by Q, or inverted by Q_N.
            leaving = [(output, flip) for output, flip in (("Q", 0), ("Q_N", 1))
                       if netlist.net(inst, output) is not None and tracer.next_stage(netlist.net(inst, output), 0)[0]]
            if len(leaving) != 1:
                errors.append(f"chain {k}: {'no scan input follows' if not leaving else 'both outputs lead on from'} {inst}")
                break
            output, flip = leaving[0]
            net, parity, where = netlist.net(inst, output), parity ^ flip, inst

    # Spare flops stand on no chain and are counted apart; any other scan flop
    # off the chains is an error.
    unchained = sorted(inst for inst in netlist.cells if netlist.is_scan_flop(inst) and inst not in placed)
    spares = [inst for inst in unchained if SPARE.match(inst)]
    unchained = [inst for inst in unchained if not SPARE.match(inst)]
    if unchained:
        errors.append(f"{len(unchained)} scan flops lie on no chain, e.g. {', '.join(unchained[:3])}")
    return chains, spares, errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--clocks", required=True, help="clock port of each chain, comma separated")
    parser.add_argument("--enable", default="scan_en")
    parser.add_argument("--order", help="chain order written here")
    parser.add_argument("--plusargs", help="simulation arguments written here")
    parser.add_argument("--stripped", help="copy without supply pins written here, if the netlist has them")
    args = parser.parse_args()
    clocks = args.clocks.split(",")

    try:
        netlist = Netlist(args.netlist, args.top, read_models(args.models))
        chains, spares, errors = trace(netlist, clocks, args.enable)
    except (Error, OSError) as error:
        print(f"FAIL {error}")
        return 1

    for chain in chains:
        flops = chain["flops"]
        extra = (" inverting" if chain["invert"] else "") + (f", {chain['latches']} latches" if chain["latches"] else "")
        print(f"chain {chain['chain']}: {len(flops)} flops on {chain['clock']}{extra}, {flops[0]} to {flops[-1]}")
    for error in errors:
        print(f"FAIL {error}")
    if netlist.supply_pins:
        print(f"note: {netlist.supply_pins} supply pin connections left out of the simulation")
        if args.stripped:
            text = open(args.netlist).read()
            pins = "|".join(re.escape(pin) for pin in SUPPLY_PINS)
            text = re.sub(r"\.\\?(?:" + pins + r")\s*\([^()]*\)\s*,?", "", text)
            open(args.stripped, "w").write(re.sub(r",(\s*)\)", r"\1)", text))

    if args.order:
        with open(args.order, "w") as order:
            for chain in chains:
                for position, inst in enumerate(chain["flops"]):
                    order.write(f"{chain['chain']} {position} {inst}\n")
    if args.plusargs:
        with open(args.plusargs, "w") as plusargs:
            for chain in chains:
                plusargs.write(f"+length{chain['chain']}={len(chain['flops'])} +invert{chain['chain']}={chain['invert']}\n")
    total = sum(len(c["flops"]) for c in chains)
    print(f"traced {len(chains)} of {len(clocks)} chains, {total} flops, {len(spares)} spare flops on no chain")
    return 1 if errors or len(chains) != len(clocks) else 0


if __name__ == "__main__":
    sys.exit(main())
