import re
import sys

fault, source, target = sys.argv[1:4]
text = open(source).read()

if fault == "size":
    # the outline one micron taller
    match = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+) ;", text)
    text = text[:match.start()] + f"SIZE {match.group(1)} BY {float(match.group(2)) + 1:.3f} ;" + text[match.end():]
elif fault == "layer":
    # req_valid moved to the layer above its own, which is not a south pin layer
    pin = text.index("PIN req_valid\n")
    match = re.compile(r"LAYER M(\d) ;").search(text, pin)
    text = text[:match.start()] + f"LAYER M{int(match.group(1)) + 1} ;" + text[match.end():]
elif fault == "keepout":
    # an M3 obstruction in the middle of the northeast keep-out
    width, height = map(float, re.search(r"SIZE ([0-9.]+) BY ([0-9.]+) ;", text).groups())
    x, y = width - 12.5, height - 12.5
    text = text.replace("  OBS\n", f"  OBS\n    LAYER M3 ;\n     RECT  {x:.3f} {y:.3f} {x + 1:.3f} {y + 1:.3f} ;\n", 1)
else:
    sys.exit(f"unknown fault {fault}")

open(target, "w").write(text)
print(f"{target}: {fault} fault")
