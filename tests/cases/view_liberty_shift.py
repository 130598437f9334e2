import re
import sys

source, target, port, timing_type, shift = sys.argv[1:6]

# the first value of the port's arc of this type moved by shift ps
text = open(source).read()
pin = text.find(f'pin("{port}")')
arc = text.find(f"timing_type : {timing_type};", pin)
if pin < 0 or arc < 0:
    sys.exit(f"{source}: no {timing_type} arc on {port}")
value = re.compile(r'values\("([-0-9.]+)').search(text, arc)
old = float(value.group(1))
text = text[:value.start(1)] + f"{old + float(shift):.5f}" + text[value.end(1):]
open(target, "w").write(text)
print(f"{target}: {port} {timing_type} moved from {old:.3f} to {old + float(shift):.3f} ps")
