#!/usr/bin/env python3
"""Scale every capacitance of a SPEF file, to give the timing checks a bad input."""
import sys

source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
section = None
with open(source) as infile, open(target, "w") as outfile:
    for line in infile:
        fields = line.split()
        if fields and fields[0].startswith("*"):
            section = fields[0]
            if section == "*D_NET" and len(fields) == 3:
                line = f"{fields[0]} {fields[1]} {float(fields[2]) * factor:g}\n"
        elif section == "*CAP" and len(fields) in (3, 4):
            fields[-1] = f"{float(fields[-1]) * factor:g}"
            line = " ".join(fields) + "\n"
        outfile.write(line)
print(f"Scaled the capacitances of {source} by {factor:g} into {target}")
