#!/usr/bin/env python3
# usage: power_groups.py SIGNOFF_RUN_DIR [LIMITS_TOML]
import functools
import os
import re
import sys
import tomllib

run = sys.argv[1]
limits_file = sys.argv[2] if len(sys.argv) > 2 else "signoff/llc_tag.limits.toml"
instances_file = os.path.join(run, "power", "instances.tsv")
activity_file = os.path.join(run, "activity", "activity.tcl")
library_dir = os.path.expandvars("$FLOW_HOME/platforms/asap7/lib/NLDM")


def fail(text):
    print("power_groups: FAIL, " + text)
    sys.exit(1)


for path in (instances_file, activity_file, limits_file):
    if not os.path.isfile(path):
        fail("no " + path)

# energy of one clock edge of each macro, from its Liberty view
@functools.cache
def edge_energy(macro):
    text = open(os.path.join(library_dir, macro + ".lib")).read()
    if not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text):
        fail(macro + ": capacitance unit is not 1 pf")
    pin = re.search(r"pin\(clk\)\s*\{(.*?)\n    \}", text, re.S)
    if not pin:
        fail(macro + ": no clk pin")
    values = re.findall(r'values\s*\("([^"]*)"\)', pin.group(1))
    energies = {float(v) for line in values for v in line.split(",")}
    if len(energies) != 1:
        fail(macro + ": clock energy is not one constant")
    return energies.pop() * 1e-12

# transitions per second of every macro clock pin in the workload
density = {}
for name, value in re.findall(r'set "::so::activity\((\S+?u_macro)\.clk\)" \{(\S+) ', open(activity_file).read()):
    density[name.replace("\\", "")] = float(value)

assumed = tomllib.load(open(limits_file, "rb"))["power"]["macro_mw"]

groups = {}
counts = {}
clock_names = re.compile(r"^(clkbuf|clkpin|clksplit|delaybuf|leaf_delay|macro_delay)_")
registers = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
macro_pins = 0.0
assumed_mw = 0.0
rows = open(instances_file).read().splitlines()
if rows[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
    fail("unexpected header in " + instances_file)
for row in rows[1:]:
    instance, cell, internal, switching, leakage, total = row.split("\t")
    total = float(total)
    if cell.startswith("fakeram"):
        if instance not in density:
            fail("no clock activity for " + instance)
        pin = density[instance] * edge_energy(cell)
        macro_pins += pin
        group = "macros, other pins and leakage"
        total -= pin
        assumed_mw += assumed[cell]
    elif re.search(r"u_gate_(macro|repl)\.", instance):
        group = "macro clock gates"
    elif clock_names.match(instance) or cell.startswith("ICG"):
        group = "clock tree and register clock gates"
    elif registers.match(cell):
        group = "registers"
    else:
        group = "logic, repair and hold buffers"
    groups[group] = groups.get(group, 0.0) + total
    counts[group] = counts.get(group, 0) + 1

if len(density) != 20:
    fail("%d macro clock pins in the activity, not 20" % len(density))

lines = [("macro clock pins", macro_pins * 1e3, 20)]
for group in ("macros, other pins and leakage", "macro clock gates", "clock tree and register clock gates",
              "registers", "logic, repair and hold buffers"):
    lines.append((group, groups.get(group, 0.0) * 1e3, counts.get(group, 0)))
lines.append(("assumed SRAM figures", assumed_mw, 20))
for group, milliwatts, count in lines:
    print("power_groups: %-38s %8.2f mW  %6d instances" % (group, milliwatts, count))
print("power_groups: %-38s %8.2f mW" % ("total", sum(line[1] for line in lines)))
