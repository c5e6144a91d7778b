#!/usr/bin/env python3
# usage: eco_mutants.py --patch PATCH [--patch PATCH ...] --list MUTANTS.toml --source PATCHED_COPY
#        --design DESIGN.json --out DIR [--run PLUSARGS ... --bench-file FILE ...]
#        [--unit-top TOP --unit-files "FILE ..." --unit-plusargs ARGS ...]
import argparse
import concurrent.futures
import csv
import glob
import json
import os
import pathlib
import re
import signal
import subprocess
import sys
import tomllib

COMPILE_ERROR = re.compile(r"^\S+:\d+: error:", re.MULTILINE)


# lines that the patch adds or changes, by file and line number of the patched copy, blank lines left out
def changed_lines(patch):
    lines = {}
    name = None
    number = 0
    for text in pathlib.Path(patch).read_text().splitlines():
        if text.startswith("+++ "):
            name = text.split()[1].split("/", 1)[1]
            continue
        if text.startswith("--- "):
            continue
        hunk = re.match(r"@@ -\d+(?:,\d+)? \+(\d+)", text)
        if hunk:
            number = int(hunk.group(1))
            continue
        if text.startswith("+"):
            if text[1:].strip():
                lines.setdefault(name, set()).add(number)
            number += 1
        elif not text.startswith("-"):
            number += 1
    return lines


def judge(log, status, timed_out, word):
    text = pathlib.Path(log).read_text(errors="replace")
    if timed_out:
        return "hang", "no end within the time-out"
    if COMPILE_ERROR.search(text):
        return "error", COMPILE_ERROR.search(text).group(0)
    # the simulator may print its own notes after the bench's verdict, so the verdict is the last
    # line of the bench that starts with BENCH (UNIT for a unit bench)
    lines = text.splitlines()
    verdicts = [line.strip() for line in lines if line.startswith(f"{word} ")][-1:] or [""]
    failures = [line for line in lines if line.startswith(("ERROR", f"{word} FAIL"))]
    if status == 0 and verdicts[0] == f"{word} PASS" and not failures:
        return "pass", ""
    last = [line for line in lines if line.strip()][-1:] or [""]
    return "fail", (failures[0] if failures else f"exit {status}, last line '{last[0].strip()}'")[:100]


def simulate(top, file_list, plusargs, log, timeout, word="BENCH"):
    command = [os.environ.get("SIMULATE", "tools/simulate"), top, "-f", str(file_list)] + plusargs
    with open(log, "w") as output:
        process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
            timed_out = False
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = None
            timed_out = True
    return judge(log, status, timed_out, word)


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", action="append", required=True, help="repeatable, each changing files of its own")
    parser.add_argument("--list", required=True)
    parser.add_argument("--source", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--timeout", type=float, default=30.0)
    parser.add_argument("--only", default="", help="comma-separated mutant numbers, to repeat a few")
    parser.add_argument("--run", action="append", default=[], help="a bench run beside the design file's, repeatable")
    parser.add_argument("--bench-file", action="append", default=[], help="a bench file beside the design file's")
    parser.add_argument("--unit-top", default="")
    parser.add_argument("--unit-files", default="", help="space-separated files of the unit bench")
    parser.add_argument("--unit-plusargs", action="append", default=[], help="one unit run, repeatable")
    parser.add_argument("--unit-timeout", type=float, default=300.0)
    arguments = parser.parse_args()

    design = json.loads(pathlib.Path(arguments.design).read_text())
    bench = design["bench"]
    models = sorted(glob.glob("sim/macros/*.sv")) + sorted(glob.glob("sim/cells/*.sv"))
    files = design["files"] + models + bench["files"] + arguments.bench_file
    period = f"+period_ns={design['clocks'][0]['period_ns']}"
    runs = [(run_name(entry), entry.split() + [period]) for entry in bench["plusargs"] + arguments.run]

    # unit runs, after the bench's, for mutants of the files that the unit bench holds
    unit_files = arguments.unit_files.split()
    unit_runs = [(",".join(["unit"] + [word.lstrip("+") for word in entry.split()]), entry.split())
                 for entry in arguments.unit_plusargs] if arguments.unit_top else []
    entries = tomllib.loads(pathlib.Path(arguments.list).read_text())
    mutants = entries.get("mutant", [])
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    # the list against the patch: every changed line has a mutant or a reason, and nothing else is listed
    problems = []
    changed = {}
    for patch in arguments.patch:
        for name, numbers in changed_lines(patch).items():
            # line numbers of the patched copy hold only while no two patches change one file
            if name in changed:
                problems.append(f"{name} is changed by more than one patch, so its line numbers do not hold")
            changed.setdefault(name, set()).update(numbers)
    listed = {}
    for entry in mutants + entries.get("no_site", []):
        listed.setdefault(entry["file"], set()).add(entry["line"])
    for name in sorted(set(changed) | set(listed)):
        for line in sorted(changed.get(name, set()) - listed.get(name, set())):
            problems.append(f"{name}:{line} is changed by the patch but has no mutant and no reason")
        for line in sorted(listed.get(name, set()) - changed.get(name, set())):
            problems.append(f"{name}:{line} is listed but not changed by the patch")

    # mutated copies
    for number, mutant in enumerate(mutants, 1):
        source = os.path.normpath(os.path.join(arguments.source, mutant["file"]))
        if source not in [os.path.normpath(path) for path in files]:
            problems.append(f"mutant {number}: {source} is not a file of the design")
            continue
        text = pathlib.Path(source).read_text().splitlines(keepends=True)
        line = text[mutant["line"] - 1]
        if line.count(mutant["found"]) != 1 or mutant["found"] == mutant["change"]:
            problems.append(f"mutant {number}: '{mutant['found']}' is not found exactly once on {mutant['file']}:{mutant['line']}")
            continue
        text[mutant["line"] - 1] = line.replace(mutant["found"], mutant["change"])
        folder = out / f"{number:03d}"
        folder.mkdir(exist_ok=True)
        copy = folder / os.path.basename(source)
        copy.write_text("".join(text))
        listing = [str(copy) if os.path.normpath(path) == source else path for path in files]
        (folder / "files.f").write_text("\n".join(listing) + "\n")
        if source in [os.path.normpath(path) for path in unit_files]:
            listing = [str(copy) if os.path.normpath(path) == source else path for path in unit_files]
            (folder / "unit.f").write_text("\n".join(listing) + "\n")
    if problems:
        print("\n".join(f"FAIL {problem}" for problem in problems))
        return 1

    # every run must pass with no mutant on
    (out / "base").mkdir(exist_ok=True)
    (out / "base" / "files.f").write_text("\n".join(files) + "\n")
    (out / "base" / "unit.f").write_text("\n".join(unit_files) + "\n")
    everything = [(name, plusargs, bench["top"], "files.f", arguments.timeout, "BENCH") for name, plusargs in runs]
    everything += [(name, plusargs, arguments.unit_top, "unit.f", arguments.unit_timeout, "UNIT")
                   for name, plusargs in unit_runs]
    baseline = {}
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        results = pool.map(lambda run: simulate(run[2], out / "base" / run[3], run[1], out / "base" / f"{run[0]}.log",
                                                run[4], run[5]), everything)
        for run, (verdict, reason) in zip(everything, results):
            baseline[run[0]] = verdict
            print(f"baseline {run[0]}: {verdict} {reason}".rstrip())
    usable = [run for run in everything if baseline[run[0]] == "pass"]

    # a mutant is caught by the first run that fails or hangs
    def attempt(number):
        folder = out / f"{number:03d}"
        if not usable:
            return "not run", "", "no run passes with no mutant on"
        for name, plusargs, top, listing, timeout, word in usable:
            if not (folder / listing).exists():
                continue
            verdict, reason = simulate(top, folder / listing, plusargs, folder / f"{name}.log", timeout, word)
            if verdict == "error":
                return "error", name, reason
            if verdict != "pass":
                return "caught", name, f"{verdict}: {reason}"
        return "survived", "", ""

    chosen = [int(number) for number in arguments.only.split(",") if number] or range(1, len(mutants) + 1)
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        outcomes = list(pool.map(attempt, chosen))

    # table
    rows = []
    for number, (verdict, run, reason) in zip(chosen, outcomes):
        mutant = mutants[number - 1]
        rows.append({"mutant": number, "line": f"{mutant['file']}:{mutant['line']}", "kind": mutant["kind"],
                     "change": f"{mutant['found']} -> {mutant['change']}", "verdict": verdict, "run": run, "reason": reason})
    with open(out / "mutants.csv", "w", newline="") as table:
        writer = csv.DictWriter(table, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    columns = ["mutant", "line", "kind", "change", "verdict", "run"]
    widths = {column: max(len(column), *(len(str(row[column])) for row in rows)) for column in columns}
    rule = "  ".join("=" * widths[column] for column in columns)
    lines = [rule, "  ".join(column.ljust(widths[column]) for column in columns), rule]
    lines += ["  ".join(str(row[column]).ljust(widths[column]) for column in columns).rstrip() for row in rows]
    lines.append(rule)
    (out / "mutants.rst").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    caught = sum(row["verdict"] == "caught" for row in rows)
    survived = [row for row in rows if row["verdict"] == "survived"]
    errors = [row for row in rows if row["verdict"] in ("error", "not run")]
    for row in survived:
        reason = mutants[row["mutant"] - 1].get("reason")
        print(f"survivor {row['mutant']}: {row['line']} {row['kind']}: {row['change']}"
              + (f" (no input can tell: {reason})" if reason else ""))
    for row in errors:
        print(f"FAIL mutant {row['mutant']} could not be run: {row['reason']}")
    failing = [name for name, verdict in baseline.items() if verdict != "pass"]
    if failing:
        print(f"FAIL with no mutant on, {len(failing)} of {len(everything)} runs do not pass ({', '.join(failing)}), "
              "so the result does not hold")
    if len(rows) < len(mutants):
        print(f"FAIL only {len(rows)} of {len(mutants)} mutants were run")
    usable_units = sum(run[5] == "UNIT" for run in usable)
    # a reason claims that no input tells the mutant apart, which a catch disproves
    wrong = [row for row in rows if row["verdict"] == "caught" and mutants[row["mutant"] - 1].get("reason")]
    for row in wrong:
        print(f"FAIL mutant {row['mutant']} carries a reason but was caught by {row['run']}")
    explained = sum(bool(mutants[row["mutant"] - 1].get("reason")) for row in survived)
    print(f"{caught} caught, {len(survived)} survived, {len(errors)} not run, of {len(rows)} mutants "
          f"on {len(usable) - usable_units} bench runs and {usable_units} unit runs"
          + (f"; {explained} of the survivors carry a reason" if any("reason" in mutant for mutant in mutants) else ""))
    return 1 if failing or errors or wrong or len(rows) < len(mutants) else 0


if __name__ == "__main__":
    sys.exit(main())
