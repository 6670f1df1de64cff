import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("prefix", help="the first scan flip-flop by name from this prefix is held, e.g. u_chan_b.b_s5_result")
args = parser.parse_args()

with open(args.netlist) as handle:
    text = handle.read()

# HELD FLIP-FLOP
# Its reset pin is tied low, so it reads 0 in every shift cycle while the
# chain tracer still sees an unbroken chain through its scan data pin.
flop = re.compile(r"^\s*sg13g2_sdf\w+\s+\\?(\S+)\s*\([^;]*?\);", re.M)
candidates = sorted((match.group(1), match.start(), match.end()) for match in flop.finditer(text)
                    if match.group(1).startswith(args.prefix))
candidates = [c for c in candidates if ".RESET_B(" in text[c[1]:c[2]]]
if not candidates:
    sys.exit("hold_chain_flop: no scan flip-flop with a reset named %s*" % args.prefix)
name, start, end = candidates[0]
held, count = re.subn(r"\.RESET_B\([^()]+?\s*\)", ".RESET_B(1'b0)", text[start:end])
if count != 1:
    sys.exit("hold_chain_flop: %s has %d reset pins" % (name, count))

damaged = args.netlist + ".damaged"
with open(damaged, "w") as handle:
    handle.write(text[:start] + held + text[end:])
os.replace(damaged, args.netlist)
print(held.strip())
