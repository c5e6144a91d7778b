import argparse
import csv
import math
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--mode", required=True)
parser.add_argument("--tolerance", type=float, required=True, help="ps")
parser.add_argument("--flat-only", default="", help="ports that the view leaves unchecked on purpose")
parser.add_argument("--table", required=True, help="RST table; a CSV of every port goes beside it")
parser.add_argument("corners", nargs="+", help="CORNER FLAT_REPORT VIEW_REPORT, repeated")
arguments = parser.parse_args()
if len(arguments.corners) % 3:
    sys.exit("FAIL handoff_compare: corners come as CORNER FLAT VIEW")
flat_only = set(arguments.flat_only.split())
tolerance = arguments.tolerance


def number(text):
    value = float(text)
    return None if math.isinf(value) or abs(value) > 1e20 else value


def load(path):
    ports = {}
    with open(path) as report:
        for line in report:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 7:
                sys.exit(f"FAIL handoff_compare: cannot read '{line.strip()}' in {path}")
            name, direction, kind = fields[:3]
            ports[name] = (direction, kind, *[number(value) for value in fields[3:]])
    if not ports:
        sys.exit(f"FAIL handoff_compare: no ports in {path}")
    return ports


def group(name):
    return re.sub(r"\[\d+\]$", "[*]", name)


def show(value):
    return "none" if value is None else f"{value:.1f}"


corners = []
misses = []
rows = []
for at in range(0, len(arguments.corners), 3):
    corner, flat_path, view_path = arguments.corners[at:at + 3]
    flat = load(flat_path)
    view = load(view_path)
    corners.append(corner)
    for name in sorted(set(flat) ^ set(view)):
        misses.append(f"{corner} {name}: in only one of {flat_path} and {view_path}")
    for name in sorted(set(flat) & set(view)):
        direction, kind, flat_setup, flat_hold, bare_setup, bare_hold = flat[name]
        if kind == "clock":
            continue
        view_setup, view_hold = view[name][2:4]
        for check, with_credit, without, seen in (("setup", flat_setup, bare_setup, view_setup),
                                                 ("hold", flat_hold, bare_hold, view_hold)):
            # a view carries no clock reconvergence credit inside the block, so it is held to the
            # flat slack without that credit, and the credit is reported beside it
            credit = None if with_credit is None or without is None else with_credit - without
            difference = None if seen is None or without is None else seen - without
            if name in flat_only:
                state = "flat only"
                difference = None
            elif (seen is None) != (without is None):
                state = "MISS"
                misses.append(f"{corner} {name} {check}: flat {show(with_credit)}, view {show(seen)}")
            elif difference is not None and abs(difference) > tolerance:
                state = "MISS"
                misses.append(f"{corner} {name} {check}: flat {show(without)} without credit, view {show(seen)}, "
                              f"{difference:+.1f} ps")
            elif difference is not None and with_credit < 0 <= seen:
                state = "MISS"
                misses.append(f"{corner} {name} {check}: flat {show(with_credit)} misses, view {show(seen)} meets")
            else:
                state = "ok"
            rows.append((name, direction, check, corner, with_credit, credit, seen, difference, state))

# every port in the CSV, the worst port of each bus in the table
csv_path = re.sub(r"\.rst$", "", arguments.table) + ".csv"
with open(csv_path, "w", newline="") as out:
    writer = csv.writer(out)
    writer.writerow(["port", "direction", "check", "corner", "flat_ps", "crpr_credit_ps", "view_ps",
                     "difference_ps", "state"])
    for row in rows:
        writer.writerow([f"{value:.2f}" if isinstance(value, float) else ("" if value is None else value)
                         for value in row])

summary = {}
for row in rows:
    name, direction, check, corner = row[:4]
    summary.setdefault((group(name), check), {}).setdefault(corner, []).append(row)


def worst(members):
    timed = [row for row in members if row[4] is not None]
    return min(timed, key=lambda row: row[4]) if timed else members[0]


def largest(members):
    differences = [row[7] for row in members if row[7] is not None]
    return max(differences, key=abs) if differences else None


header = ["Port", "Check"]
for corner in corners:
    header += [f"{corner} flat", f"{corner} view", f"{corner} credit", f"{corner} difference"]
lines = [f"Ports of mlw, {arguments.mode} mode: flat against view",
         "=" * len(f"Ports of mlw, {arguments.mode} mode: flat against view"), "",
         f"Worst slack in ps at the worst port of each group, the clock reconvergence credit that only the "
         f"flat block gives there, and the largest difference over the group between the view and the "
         f"flat slack without that credit (tolerance {tolerance:g} ps). Ports that the view leaves unchecked on "
         f"purpose are marked flat only. Every port is in {csv_path.split('/')[-1]}.",
         "", ".. list-table::", "   :header-rows: 1", ""]
lines.append("   * - " + "\n     - ".join(header))
for (name, check), by_corner in summary.items():
    cells = [f"``{name}``", check]
    for corner in corners:
        members = by_corner.get(corner)
        if not members:
            cells += ["", "", "", ""]
            continue
        row = worst(members)
        difference = largest(members)
        text = "" if difference is None else f"{difference:+.1f}"
        states = {member[8] for member in members} - {"ok"}
        if states:
            text = f"{text} ({', '.join(sorted(states))})".strip()
        cells += [show(row[4]), show(row[6]), "" if not row[5] else f"{row[5]:.1f}", text]
    lines.append("   * - " + "\n     - ".join(cells))
with open(arguments.table, "w") as out:
    out.write("\n".join(lines) + "\n")

for miss in misses[:40]:
    print(miss)
if len(misses) > 40:
    print(f"... and {len(misses) - 40} more")
compared = sum(1 for row in rows if row[7] is not None)
verdict = "FAIL" if misses else "PASS"
print(f"{verdict} handoff_compare {arguments.mode} {' '.join(corners)}: {compared} slacks compared, "
      f"{len(misses)} beyond {tolerance:g} ps, hidden by the view or missing; table {arguments.table}")
sys.exit(1 if misses else 0)
