import os
import re
import sys

*logs, table = sys.argv[1:]
# half the RX data valid window, ps: 250 at 1.0625 GHz, 221 in the 1.2 GHz grade
rx_half_window = os.environ.get("RX_HALF_WINDOW", "250")
figures = {}
problems = []

# lines of checks/targets.tcl, one session a corner
pattern = re.compile(r"^((?:tx|rx)\d)_(window_late|window_early|setup_margin|hold_margin)\.(\w+)\.func\s+(\S+)\s+.*\s(PASS|FAIL)$")
corners = []
for path in logs:
    with open(path) as log:
        found = [pattern.match(line.rstrip()) for line in log]
    found = [match for match in found if match]
    if not found:
        problems.append(f"no lane figures in {path}")
        continue
    corner = found[0].group(3)
    corners.append(corner)
    for match in found:
        lane, figure, _, value, verdict = match.groups()
        figures[(lane, figure, corner)] = (value, verdict)

lanes = {"TX": [f"tx{index}" for index in range(4)], "RX": [f"rx{index}" for index in range(2)]}
columns = {"TX": ("window_late", "window_early"), "RX": ("setup_margin", "hold_margin")}
rows = []
for kind, names in lanes.items():
    for lane in names:
        cells = [lane.upper()]
        for corner in corners:
            for figure in columns[kind]:
                value, verdict = figures.get((lane, figure, corner), ("none", "FAIL"))
                if value == "none" or not re.fullmatch(r"-?\d+(\.\d+)?", value):
                    problems.append(f"{lane} {figure} at {corner}: no figure")
                elif verdict != "PASS" or float(value) < 0:
                    problems.append(f"{lane} {figure} at {corner}: {value} ps misses the window")
                cells.append(value if verdict == "PASS" else f"**{value}**")
        rows.append((kind, cells))

title = "Lane timing of mlw"
lines = [title, "=" * len(title), "",
         "Margins in ps from the extracted final layout, one corner a session, in the functional mode with "
         "the setup and hold uncertainty of the constraints. TX margins are those of the lane's data and "
         "valid, whichever is worse, against its tx_fclk falling edge at the pins, late to 60 ps after the "
         "edge and early to 60 ps before it. RX margins are setup and hold of the lane's data "
         f"and valid against its rx_fclk rising edge, with data valid {rx_half_window} ps either side of it. A margin in "
         "bold misses.", ""]
for kind in ("TX", "RX"):
    header = ["Lane"]
    for corner in corners:
        names = ("late", "early") if kind == "TX" else ("setup", "hold")
        header += [f"{name} {corner.upper()}" for name in names]
    lines += [f".. list-table:: {kind} lanes", "   :header-rows: 1", ""]
    lines.append("   * - " + "\n     - ".join(header))
    for row_kind, cells in rows:
        if row_kind == kind:
            lines.append("   * - " + "\n     - ".join(cells))
    lines.append("")
with open(table, "w") as out:
    out.write("\n".join(lines))

for problem in problems:
    print(problem)
verdict = "FAIL" if problems or len(corners) != len(logs) else "PASS"
print(f"{verdict} lanes at {' '.join(corner.upper() for corner in corners)}: {len(problems)} misses; table {table}")
sys.exit(1 if verdict == "FAIL" else 0)
