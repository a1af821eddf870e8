import re
import sys

ALLOWED = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}

if len(sys.argv) != 2:
    print("CHECK FAIL route_layers usage: check_route_layers.py DESIGN.def")
    sys.exit(1)
try:
    text = open(sys.argv[1]).read()
except OSError as error:
    print("CHECK FAIL route_layers %s" % error)
    sys.exit(1)

# SIGNAL NETS
# Only the NETS section is read; the supply grid lies in SPECIALNETS and uses the top metals.
match = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
if match is None:
    print("CHECK FAIL route_layers no NETS section in %s" % sys.argv[1])
    sys.exit(1)
routed = 0
above = {}
for net in match.group(1).split(";"):
    name = net.split()[1] if net.strip().startswith("-") else None
    layers = re.findall(r"(?:ROUTED|NEW)\s+(\S+)", net)
    if name is None or not layers:
        continue
    routed += 1
    for layer in layers:
        if layer not in ALLOWED:
            above.setdefault(name, layer)

if routed == 0:
    print("CHECK FAIL route_layers no routed net in %s" % sys.argv[1])
    sys.exit(1)
if above:
    names = sorted(above)
    print("CHECK FAIL route_layers %d of %d routed nets use layers above Metal5: %s" % (
        len(names), routed, ", ".join("%s (%s)" % (n, above[n]) for n in names[:5])))
    sys.exit(1)
print("CHECK PASS route_layers %d routed nets, all wires on Metal1 to Metal5" % routed)
