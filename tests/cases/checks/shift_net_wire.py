#!/usr/bin/env python3
import sys

# Copies a DEF with the first routing point of one net moved along x by the
# given distance in database units.
source, target, net, distance = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])

with open(source) as stream:
    lines = stream.read().split("\n")
in_net = False
for index, line in enumerate(lines):
    words = line.split()
    if words[:2] == ["-", net]:
        in_net = True
    if in_net and "ROUTED" in words:
        at = words.index("(") + 1
        words[at] = str(int(words[at]) + distance)
        lines[index] = line[:len(line) - len(line.lstrip())] + " ".join(words)
        break
else:
    sys.exit(f"net {net} has no routing in {source}")
with open(target, "w") as out:
    out.write("\n".join(lines))
