import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("group", type=int, help="number of the spare group to remove, e.g. 3 for spare_3_*")
args = parser.parse_args()

with open(args.def_file) as handle:
    text = handle.read()

# The group's cells leave COMPONENTS, its tie nets leave NETS, and any pin of
# the group on another net is dropped from it.
prefix = "spare_%d_" % args.group


def remove_statements(text, section, keep):
    match = re.search(r"^(%s) (\d+) ;\n(.*?)^(END %s)" % (section, section), text, re.S | re.M)
    if not match:
        sys.exit("remove_spare_group: no %s section in %s" % (section, args.def_file))
    statements = re.findall(r"^\s*- .*?;\s*\n", match.group(3), re.S | re.M)
    if len(statements) != int(match.group(2)):
        sys.exit("remove_spare_group: %s holds %d statements, not %s" % (section, len(statements), match.group(2)))
    kept = [statement for statement in statements if keep(statement.split()[1])]
    body = "%s %d ;\n%s" % (section, len(kept), "".join(kept))
    return text[:match.start()] + body + text[match.start(4):], len(statements) - len(kept)


text, cells = remove_statements(text, "COMPONENTS", lambda name: not name.startswith(prefix))
text, nets = remove_statements(text, "NETS", lambda name: not name.startswith(prefix))
if not cells:
    sys.exit("remove_spare_group: no cells named %s* in %s" % (prefix, args.def_file))
text = re.sub(r" \( %s\w+ \w+ \)" % re.escape(prefix), "", text)

damaged = args.def_file + ".damaged"
with open(damaged, "w") as handle:
    handle.write(text)
os.replace(damaged, args.def_file)
print("removed %d cells and %d nets of %s*" % (cells, nets, prefix))
