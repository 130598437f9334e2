#!/usr/bin/env python3
"""Scale every capacitance in a SPEF file, to give the farthest-bank check a layout that must fail."""
import sys

source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
section = None
scaled = 0
with open(source) as spef_in, open(target, "w") as spef_out:
    for line in spef_in:
        fields = line.split()
        if fields and fields[0].startswith("*"):
            section = fields[0]
            if section == "*D_NET" and len(fields) == 3:
                line = f"*D_NET {fields[1]} {float(fields[2]) * factor:g}\n"
        elif section == "*CAP" and len(fields) in (3, 4):
            fields[-1] = f"{float(fields[-1]) * factor:g}"
            line = " ".join(fields) + "\n"
            scaled += 1
        spef_out.write(line)
if not scaled:
    sys.exit(f"spef_scale: no capacitance found in {source}")
print(f"scaled {scaled} capacitances by {factor:g}")
