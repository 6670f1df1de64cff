import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("spef")
parser.add_argument("instance", help="instance whose clock pin takes the load, e.g. u_prod0.u_macro")
parser.add_argument("--pin", default="A_CLK")
parser.add_argument("--series_ohm", type=float, default=2000.0, help="resistance added in front of the pin")
parser.add_argument("--load_pf", type=float, default=0.2, help="capacitance to ground added at the pin")
args = parser.parse_args()

with open(args.spef) as handle:
    text = handle.read()

# NET OF THE CLOCK PIN
escaped = re.sub(r"([.\[\]/])", r"\\\1", args.instance)
mapped = re.search(r"^\*(\d+) (?:%s|%s)$" % (re.escape(escaped), re.escape(args.instance)), text, re.M)
if not mapped:
    sys.exit("load_clock_pin: %s is not in the name map of %s" % (args.instance, args.spef))
pin = "*%s:%s" % (mapped.group(1), args.pin)
net = re.search(r"^\*D_NET (\S+) (\S+)\n\*CONN\n(?:\*[IP] .*\n)*?\*I %s I .*\n(?:.*\n)*?\*END\n" % re.escape(pin), text, re.M)
if not net:
    sys.exit("load_clock_pin: no net reaches %s in %s" % (pin, args.spef))
name, total = net.group(1), float(net.group(2))
block = net.group(0)
caps = re.search(r"^\*CAP\n((?:\d+ .*\n)*)", block, re.M)
resistors = re.search(r"^\*RES\n((?:\d+ .*\n)*)", block, re.M)
if not caps or not resistors:
    sys.exit("load_clock_pin: the net at %s lacks a *CAP or *RES section" % pin)

# DETOUR IN FRONT OF THE PIN
# The wire that reached the pin now ends at a new node, and a resistor and
# a capacitance to ground lead on to the pin, as a long thin detour would.
# The pin's slew then rests on the detour, whatever drives the net.
inner = [int(index) for index in re.findall(r"(?<=\s)%s:(\d+)(?=\s)" % re.escape(name), block)]
detour = "%s:%d" % (name, max(inner, default=0) + 1)
node = re.compile(r"(?<=\s)%s(?=\s)" % re.escape(pin))
cap_lines = node.sub(detour, caps.group(1))
res_lines = node.sub(detour, resistors.group(1))
cap_lines += "%d %s %g\n" % (len(cap_lines.splitlines()) + 1, pin, args.load_pf)
res_lines += "%d %s %s %g\n" % (len(res_lines.splitlines()) + 1, detour, pin, args.series_ohm)
block = (block[:caps.start()] + "*CAP\n" + cap_lines + block[caps.end():resistors.start()] + "*RES\n" + res_lines
         + block[resistors.end():])
block = block.replace("*D_NET %s %s" % (name, net.group(2)), "*D_NET %s %g" % (name, total + args.load_pf), 1)

damaged = args.spef + ".damaged"
with open(damaged, "w") as handle:
    handle.write(text[:net.start()] + block + text[net.end():])
os.replace(damaged, args.spef)
print(block)
