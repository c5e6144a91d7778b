import re
import sys

netlist, wrapper = sys.argv[1:3]

# the module header is at the top of the netlist
with open(netlist) as source:
    text = source.read(1 << 20)
header = re.search(r"\bmodule\s+mlw\s*\((.*?)\);(.*?)\n\s*\n", text, re.S)
if not header:
    sys.exit(f"FAIL handoff wrapper: no module mlw in {netlist}")
ports = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", header.group(2), re.M)
names = [name for _, _, name in ports]
if sorted(names) != sorted(re.findall(r"\w+", header.group(1))):
    sys.exit(f"FAIL handoff wrapper: port list and declarations of mlw differ in {netlist}")

lines = [f"module mlw_top ({', '.join(names)});"]
for direction, width, name in ports:
    lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
lines.append(f"  mlw u_mlw ({', '.join(f'.{name}({name})' for name in names)});")
lines.append("endmodule")
with open(wrapper, "w") as out:
    out.write("\n".join(lines) + "\n")
print(f"wrote {wrapper} with {len(names)} ports")
