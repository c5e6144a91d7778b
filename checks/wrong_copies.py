#!/usr/bin/env python3
# usage: wrong_copies.py --target FILE --source PATCHED_COPY --design DESIGN.json --out DIR CASE.sed ...
#        [--unit-top TOP --unit-files "FILE ..."]
import argparse
import concurrent.futures
import json
import os
import pathlib
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_mutants import run_name, simulate  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="+")
    parser.add_argument("--target", required=True, help="file of the patched copy that each case edits")
    parser.add_argument("--source", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--timeout", type=float, default=60.0)
    parser.add_argument("--unit-top", default="")
    parser.add_argument("--unit-files", default="")
    parser.add_argument("--unit-timeout", type=float, default=60.0)
    arguments = parser.parse_args()

    design = json.loads(pathlib.Path(arguments.design).read_text())
    bench = design["bench"]
    models = sorted(str(path) for path in pathlib.Path("sim/macros").glob("*.sv"))
    models += sorted(str(path) for path in pathlib.Path("sim/cells").glob("*.sv"))
    files = design["files"] + models + bench["files"]
    unit_files = arguments.unit_files.split()
    target = os.path.normpath(os.path.join(arguments.source, arguments.target))
    period = f"+period_ns={design['clocks'][0]['period_ns']}"

    # the unit run first, since it is the one that sees single cycles
    runs = []
    if arguments.unit_top:
        runs.append(("unit", [], arguments.unit_top, "unit.f", arguments.unit_timeout, "UNIT"))
    runs += [(run_name(entry), entry.split() + [period], bench["top"], "files.f", arguments.timeout, "BENCH")
             for entry in bench["plusargs"]]

    # wrong copies
    out = pathlib.Path(arguments.out)
    problems = []
    names = []
    for case in arguments.cases:
        name = pathlib.Path(case).stem
        folder = out / name
        folder.mkdir(parents=True, exist_ok=True)
        copy = folder / os.path.basename(target)
        with open(copy, "w") as output:
            subprocess.run(["sed", "-f", case, target], stdout=output, check=True)
        if copy.read_text() == pathlib.Path(target).read_text():
            problems.append(f"{case} alters nothing")
            continue
        for listing, sources in (("files.f", files), ("unit.f", unit_files)):
            swapped = [str(copy) if os.path.normpath(path) == target else path for path in sources]
            (folder / listing).write_text("\n".join(swapped) + "\n")
        names.append(name)
    if problems:
        print("\n".join(f"FAIL {problem}" for problem in problems))
        return 1

    # every run on every copy, so that the record says which checks see each
    jobs = [(name, run) for name in names for run in runs if run[3] != "unit.f" or unit_files]
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        verdicts = list(pool.map(lambda job: simulate(job[1][2], out / job[0] / job[1][3], job[1][1],
                                                      out / job[0] / f"{job[1][0]}.log", job[1][4], job[1][5]),
                                 jobs))

    failing = 0
    for name in names:
        results = [(run[0], verdict) for (job_name, run), verdict in zip(jobs, verdicts) if job_name == name]
        errors = [run for run, (verdict, _) in results if verdict == "error"]
        caught = [(run, reason) for run, (verdict, reason) in results if verdict in ("fail", "hang")]
        if errors:
            print(f"FAIL {name}: does not build in {', '.join(errors)}")
            failing += 1
        elif not caught:
            print(f"FAIL {name}: passes every run")
            failing += 1
        else:
            print(f"caught {name}: {', '.join(run for run, _ in caught)}")
            print(f"  first: {caught[0][1]}")
    print(f"{len(names) - failing} of {len(names)} wrong copies caught, on {len(runs)} runs each")
    return 1 if failing else 0


if __name__ == "__main__":
    sys.exit(main())
