#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("rtl_activity")
parser.add_argument("netlist")
parser.add_argument("from_ns", type=float)
parser.add_argument("to_ns", type=float)
parser.add_argument("output")
args = parser.parse_args()

# switching of every bit of the RTL design, by dotted path below the bench's dut
entry = re.compile(r"^\s*\((\S+) \(T0 \d+\) \(T1 (\d+)\).*\(TC (\d+)\)\)\s*$")
scope = []
blocks = []
activity = {}
with open(args.rtl_activity) as saif:
    for line in saif:
        match = entry.match(line)
        if match:
            if scope[:3] == ["power_tb", "bench", "dut"]:
                name = match.group(1).replace("\\", "")
                activity[".".join(scope[3:] + [name])] = (int(match.group(2)), int(match.group(3)))
            continue
        stripped = line.strip()
        if stripped.startswith("(INSTANCE "):
            scope.append(stripped.split()[1].replace("\\", ""))
            blocks.append("instance")
        elif stripped == "(NET":
            blocks.append("net")
        elif stripped == ")" and blocks:
            if blocks.pop() == "instance":
                scope.pop()
if not activity:
    sys.exit(f"no activity of the design in {args.rtl_activity}")

# registers keep their RTL names in the netlist, with the flow's hierarchy divider and a cell-type suffix
instance = re.compile(r"^ (\S+) (\\\S+ |\S+) \(")
registers = []
macros = []
ports = []
with open(args.netlist) as netlist:
    for line in netlist:
        match = instance.match(line)
        if match:
            master, name = match.group(1), match.group(2).strip().lstrip("\\")
            if re.match(r"(SDF|DFF)\w*_ASAP7_", master):
                registers.append(name)
            elif master.startswith("fakeram"):
                macros.append(name)
        elif re.match(r"^ input (\[\d+:\d+\] )?\w+;", line):
            ports.append(line.split()[-1].rstrip(";"))
        elif line.startswith(" input "):
            ports.append(line.split()[-1].rstrip(";"))

# an array that synthesis flattened names its bits by position, first element lowest, and may split it
# into groups of equal size
widths = {}
for key in activity:
    match = re.match(r"(.*)\[0\]\[(\d+)\]$", key)
    if match:
        widths[match.group(1)] = max(widths.get(match.group(1), 0), int(match.group(2)) + 1)
groups = {}
for name in registers:
    match = re.match(r"(.*)\[\d+\]\[(\d+)\]$", re.sub(r"\$_[A-Z0-9_]+_$", "", name).replace("/", "."))
    if match:
        groups[match.group(1)] = max(groups.get(match.group(1), 0), int(match.group(2)) + 1)


def rtl_path(name):
    path = re.sub(r"\$_[A-Z0-9_]+_$", "", name).replace("/", ".")
    match = re.match(r"(.*)\[(\d+)\]\[(\d+)\]$", path)
    if path not in activity and match and match.group(1) in widths:
        base = match.group(1)
        position = int(match.group(2)) * groups[base] + int(match.group(3))
        path = f"{base}[{position // widths[base]}][{position % widths[base]}]"
    return path


window = round((args.to_ns - args.from_ns) * 1000)
rows = []
unmatched = []
for name in registers:
    path = rtl_path(name)
    if path in activity:
        high, toggles = activity[path]
        # the flops drive QN, which is high while the register is low
        rows.append((name, "QN", high, window - high, toggles))
    else:
        unmatched.append(name)
for name in macros:
    path = name.replace("/", ".")
    for bit in range(128):
        key = f"{path}.rd_out[{bit}]"
        if key in activity:
            high, toggles = activity[key]
            rows.append((name, f"rd_out[{bit}]", window - high, high, toggles))

top = []
for key, (high, toggles) in activity.items():
    base = re.sub(r"\[\d+\]$", "", key)
    if base in ports:
        top.append((key, window - high, high, toggles))


def escaped(text):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", text)


# flat instance names hold the divider, so they go in quotes
with open(args.output, "w") as saif:
    saif.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n(TIMESCALE 1 ps)\n')
    saif.write(f"(DURATION {window})\n(INSTANCE top\n (NET\n")
    for key, low, high, toggles in top:
        saif.write(f"  ({escaped(key)} (T0 {low}) (T1 {high}) (TC {toggles}))\n")
    saif.write(" )\n")
    for name, pin, low, high, toggles in rows:
        saif.write(f' (INSTANCE "{name}" cell\n  (NET\n   ({escaped(pin)} (T0 {low}) (T1 {high}) (TC {toggles}))\n  )\n )\n')
    saif.write(")\n)\n")

matched = len(registers) - len(unmatched)
print(f"registers with RTL activity {matched} of {len(registers)}, {len(top)} port bits, "
      f"{len(rows) - matched} SRAM output bits")
for name in unmatched[:10]:
    print(f"  no RTL activity for {name}")

# a register left out takes the activity propagated from its inputs, which is only a rough estimate
if not registers or matched < 0.99 * len(registers):
    sys.exit(f"only {matched} of {len(registers)} registers have RTL activity")
