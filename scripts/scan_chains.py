#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

from check_floorplan import read_lef

CHAINS = 8
PASS_THROUGH = re.compile(r"sg13g2_(buf|dlygate)_?\w*$")
INVERTER = re.compile(r"sg13g2_inv_\w+$")
LOCKUP = re.compile(r"sg13g2_dllrq_\w+$")
CLOCK_GATE = re.compile(r"sg13g2_slgcp_\w+$")
AXI_CLOCK_GATE = re.compile(r"\\?u_axi_clock\.")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.inputs, self.outputs = set(), set()
        self.instances = {}
        self.aliases = {}
        self.parse()

    def fail(self, message):
        context = " ".join(self.tokens[max(0, self.position - 6):self.position + 6])
        sys.exit("scan chains: %s near '%s'" % (message, context))

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            self.fail("unexpected end of the netlist")
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            self.fail("expected '%s', found '%s'" % (expected, token))
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def net(self):
        token = self.take()
        if token.startswith("\\") or "'" in token:
            return token
        if not re.match(r"[A-Za-z_]", token):
            self.fail("unparsed connection '%s'" % token)
        if self.peek() == "[":
            self.take("[")
            bit = self.take()
            self.take("]")
            return "%s[%s]" % (token, bit)
        return token

    def declaration(self, kind):
        bits = None
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            bits = range(min(high, low), max(high, low) + 1)
        while True:
            name = self.take()
            names = [name] if bits is None else ["%s[%d]" % (name, bit) for bit in bits]
            if kind == "input":
                self.inputs.update(names)
            elif kind == "output":
                self.outputs.update(names)
            if self.take() == ";":
                return

    def parse(self):
        self.take("module")
        self.take()
        self.take("(")
        while self.take() != ")":
            pass
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                break
            if token in ("input", "output", "wire"):
                self.declaration(token)
            elif token == "assign":
                target = self.net()
                self.take("=")
                self.aliases[target] = self.net()
                self.take(";")
            elif re.match(r"[A-Za-z_]", token):
                name = self.take()
                self.take("(")
                pins = {}
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    if self.peek() == "{":
                        self.take("{")
                        bits = [self.net()]
                        while self.take() == ",":
                            bits.append(self.net())
                        self.position -= 1
                        self.take("}")
                        for bit, net in enumerate(reversed(bits)):
                            pins["%s[%d]" % (pin, bit)] = net
                    elif self.peek() != ")":
                        pins[pin] = self.net()
                    self.take(")")
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                self.instances[name] = (token, pins)
            else:
                self.fail("unparsed statement")
        if self.position != len(self.tokens):
            self.fail("text after endmodule")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="final netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--plusargs", required=True, help="simulator arguments written for the scan bench")
    args = parser.parse_args()

    _, directions = read_lef(args.lef)
    netlist = Netlist(args.netlist)
    unknown = sorted({cell for cell, _ in netlist.instances.values() if cell not in directions})
    if unknown:
        sys.exit("scan chains: no LEF for %s" % ", ".join(unknown))

    driver = {}
    for name, (cell, pins) in netlist.instances.items():
        for pin, net in pins.items():
            direction = directions[cell].get(pin)
            if direction is None:
                sys.exit("scan chains: %s has no pin %s (instance %s)" % (cell, pin, name))
            if direction == "OUTPUT":
                if net in driver:
                    sys.exit("scan chains: net %s has two drivers" % net)
                driver[net] = (name, pin)
    for port in netlist.inputs:
        driver[port] = ("PORT", port)
    for target, source in netlist.aliases.items():
        driver[target] = ("ASSIGN", source)

    def source_of(net):
        if net not in driver:
            sys.exit("scan chains: net %s has no driver" % net)
        return driver[net]

    # CLOCK OF EACH FLIP-FLOP
    # Traced back to the clk port through buffers, inverters and clock gates.
    # A flip-flop behind an odd number of inverters captures on the falling
    # edge of clk.
    clock_cache = {}

    def clock_of(net):
        trail = []
        while net not in clock_cache:
            trail.append(net)
            inst, pin = source_of(net)
            if inst == "PORT":
                if pin != "clk":
                    sys.exit("scan chains: clock net %s comes from the port %s" % (trail[0], pin))
                clock_cache[net] = (0, ())
                break
            if inst == "ASSIGN":
                net = pin
                continue
            cell, pins = netlist.instances[inst]
            if PASS_THROUGH.match(cell) or INVERTER.match(cell):
                net = pins["A"]
            elif CLOCK_GATE.match(cell):
                net = pins["CLK"]
            else:
                sys.exit("scan chains: clock net %s passes through %s %s" % (trail[0], cell, inst))
            if len(trail) > 1000:
                sys.exit("scan chains: clock net %s loops" % trail[0])
        base_inversions, base_gates = clock_cache[net]
        for net in reversed(trail):
            inst, pin = driver[net]
            if inst not in ("PORT", "ASSIGN"):
                cell, _ = netlist.instances[inst]
                if INVERTER.match(cell):
                    base_inversions += 1
                elif CLOCK_GATE.match(cell):
                    base_gates = base_gates + (inst,)
            clock_cache[net] = (base_inversions, base_gates)
        return clock_cache[trail[0]] if trail else clock_cache[net]

    def domain(flop):
        inversions, gates = clock_of(netlist.instances[flop][1]["CLK"])
        name = "axi_clk" if any(AXI_CLOCK_GATE.match(gate) for gate in gates) else "clk"
        return name, inversions % 2 == 1

    # CHAINS
    # Each chain is walked back from scan_out[i] through SCD pins, buffers,
    # inverters and lockup latches to scan_in[i].
    flops = {name for name, (cell, pins) in netlist.instances.items() if "SCD" in pins and "Q" in pins}
    on_chain = set()
    lengths, inverted = [], []
    faults = 0
    for index in range(CHAINS):
        net = "scan_out[%d]" % index
        if net not in netlist.outputs:
            sys.exit("scan chains: the netlist has no port %s" % net)
        members, inversions = [], 0
        lockup_before = {}
        while True:
            inst, pin = source_of(net)
            if inst == "PORT":
                if pin != "scan_in[%d]" % index:
                    sys.exit("scan chains: chain %d starts at the port %s" % (index, pin))
                break
            if inst == "ASSIGN":
                net = pin
                continue
            cell, pins = netlist.instances[inst]
            if inst in flops and pin == "Q":
                if inst in on_chain:
                    sys.exit("scan chains: chain %d meets %s a second time" % (index, inst))
                on_chain.add(inst)
                members.append(inst)
                net = pins.get("SCD")
            elif PASS_THROUGH.match(cell):
                net = pins.get("A")
            elif INVERTER.match(cell):
                inversions += 1
                net = pins.get("A")
            elif LOCKUP.match(cell) and pin == "Q":
                if not members or members[-1] in lockup_before:
                    sys.exit("scan chains: chain %d has the lockup latch %s where no flip-flop follows it alone"
                             % (index, inst))
                lockup_before[members[-1]] = inst
                net = pins.get("D")
            else:
                sys.exit("scan chains: chain %d passes through %s %s" % (index, cell, inst))
            if net is None:
                sys.exit("scan chains: chain %d is open at %s" % (index, inst))
        members.reverse()
        lengths.append(len(members))
        inverted.append(inversions % 2)

        # Clock domains along the chain
        domains = [domain(flop) for flop in members]
        counts = Counter(name for name, _ in domains)
        print("chain %d: %d flip-flops, %d inverters, %s to %s, %s" % (
            index, len(members), inversions, members[0] if members else "-", members[-1] if members else "-",
            ", ".join("%d on %s" % (count, name) for name, count in sorted(counts.items()))))
        for position, (flop, (name, falling)) in enumerate(zip(members, domains)):
            if falling:
                print("  falling edge: position %d %s" % (position, flop))
            lockup = lockup_before.get(flop)
            if position and name != domains[position - 1][0]:
                print("  %s to %s: position %d %s -> %d %s, lockup %s" % (
                    domains[position - 1][0], name, position - 1, members[position - 1], position, flop,
                    lockup or "none"))
                if lockup is None:
                    print("  FAIL no lockup latch where chain %d changes clock at position %d" % (index, position))
                    faults += 1
            if lockup is not None:
                # The latch must be open while its launching flip-flop's clock is low.
                latch_pins = netlist.instances[lockup][1]
                latch_inversions, latch_gates = clock_of(latch_pins["GATE_N"])
                latch_clock = "axi_clk" if any(AXI_CLOCK_GATE.match(gate) for gate in latch_gates) else "clk"
                if position == 0 or (latch_clock, latch_inversions % 2 == 1) != domains[position - 1]:
                    print("  FAIL lockup latch %s in chain %d is not clocked as the flip-flop ahead of it"
                          % (lockup, index))
                    faults += 1
        lockups = len(lockup_before)
        if lockups:
            print("  %d lockup latches" % lockups)
        if not members:
            faults += 1

    # SCAN ENABLE
    # Every chain flip-flop and every clock gate ahead of one must take
    # scan_en itself, so that shift mode does not rest on functional enables.
    def enable_source(net):
        inversions = 0
        for _ in range(1000):
            inst, pin = source_of(net)
            if inst == "PORT":
                return pin if not inversions % 2 else "inverted " + pin
            if inst == "ASSIGN":
                net = pin
                continue
            cell, pins = netlist.instances[inst]
            if INVERTER.match(cell):
                inversions += 1
            elif not PASS_THROUGH.match(cell):
                return "%s %s" % (cell, inst)
            net = pins["A"]
        return "a loop"

    gates = set()
    for flop in on_chain:
        gates.update(clock_of(netlist.instances[flop][1]["CLK"])[1])
    wrong = []
    for inst in sorted(on_chain) + sorted(gates):
        source = enable_source(netlist.instances[inst][1]["SCE"])
        if source != "scan_en":
            wrong.append(inst)
            print("  SCE of %s comes from %s" % (inst, source))
    print("SCE: %d flip-flops and %d clock gates, %d not on scan_en" % (len(on_chain), len(gates), len(wrong)))
    if wrong:
        sys.exit("scan chains: %d scan enables do not come from scan_en" % len(wrong))

    off_chain = flops - on_chain
    print("%d of %d scan flip-flops on the chains" % (len(on_chain), len(flops)))
    for flop in sorted(off_chain)[:10]:
        print("  on no chain: %s" % flop)
    if off_chain or faults:
        sys.exit("scan chains: %d flip-flops on no chain, %d empty chains or faults at clock changes"
                 % (len(off_chain), faults))

    with open(args.plusargs, "w") as out:
        for index, length in enumerate(lengths):
            out.write("+scan_length%d=%d\n+scan_invert%d=%d\n" % (index, length, index, inverted[index]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
