#!/usr/bin/env python3
"""Copy a SPEF with every capacitance scaled, as the sign-off's corners scale
the platform's nominal extraction (0.88 at the fast corner, 1.12 at the slow)."""
import sys

if len(sys.argv) != 4:
    sys.exit("usage: spef_scale.py IN OUT FACTOR")
source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
section = None
nets = 0
with open(source) as inp, open(target, "w") as out:
    for line in inp:
        words = line.split()
        if words and words[0].startswith("*"):
            section = words[0]
            if section == "*D_NET":
                if len(words) != 3:
                    sys.exit(f"spef_scale: unread line {line.rstrip()}")
                line = f"*D_NET {words[1]} {float(words[2]) * factor:.6g}\n"
                nets += 1
        elif section == "*CAP" and words:
            if len(words) not in (3, 4):
                sys.exit(f"spef_scale: unread line {line.rstrip()}")
            words[-1] = f"{float(words[-1]) * factor:.6g}"
            line = " ".join(words) + "\n"
        out.write(line)
if not nets:
    sys.exit(f"spef_scale: no net in {source}")
print(f"spef_scale: {nets} nets, capacitance times {factor}")
