import sys

source, target, port, timing_type = sys.argv[1:5]

# the port's first arc of this type taken out of the view
text = open(source).read()
pin = text.find(f'pin("{port}")')
arc = text.find(f"timing_type : {timing_type};", pin)
start = text.rfind("timing()", pin, arc)
if pin < 0 or arc < 0 or start < 0:
    sys.exit(f"{source}: no {timing_type} arc on {port}")
depth = 0
for end in range(text.index("{", start), len(text)):
    depth += {"{": 1, "}": -1}.get(text[end], 0)
    if depth == 0:
        break
line_start = text.rfind("\n", 0, start) + 1
open(target, "w").write(text[:line_start] + text[end + 2:])
print(f"{target}: the {timing_type} arc of {port} taken out")
