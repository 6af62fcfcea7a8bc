"""Writes a copy of the top's sign-off configuration whose [power] sources feed every M9 strap every
10 um, for an IR trial that takes the bumps out of the drop: what is left lies between M9 and the
cells. Usage: ir_trial_sources.py CONFIG OUT"""
import os
import re
import sys

config, out = sys.argv[1:3]
text = open(config).read()
start = text.index("[power]")
vdd = re.search(r'sources\.VDD = \[\s*\["M9", ([0-9.]+),', text[start:])
vss = re.search(r'sources\.VSS = \[\s*\["M9", ([0-9.]+),', text[start:])
if not vdd or not vss:
    sys.exit("ir_trial_sources: no M9 sources for VDD and VSS in " + config)
PITCH = 6.25  # M8 and M9 strap pitch of each rail (flow/top/pdn.tcl)
X0, X1, Y0, Y1 = 2.9, 304.5, 5.0, 362.5  # the straps' span on the die


def points(x):
    while x - PITCH > X0:
        x -= PITCH
    found = []
    while x < X1:
        y = Y0
        while y < Y1:
            found.append('["M9", %.3f, %.3f]' % (x, y))
            y += 10.0
        x += PITCH
    return found


end = re.search(r'sources\.VSS = \[.*?\n\]\n', text[start:], re.S).end() + start
power = "[power]\n"
for net, match in (("VDD", vdd), ("VSS", vss)):
    power += "sources.%s = [\n  %s,\n]\n" % (net, ",\n  ".join(points(float(match.group(1)))))
text = text[:start] + power + text[end:]
# The copy lies outside the project, so its include names the limits by their full path.
text = text.replace('include = "signoff/', 'include = "%s/' % os.path.abspath(os.path.dirname(config)))
open(out, "w").write(text)
