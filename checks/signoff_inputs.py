#!/usr/bin/env python3
"""Files that the sign-off runs of make signoff read, against what its prerequisites build.

usage: signoff_inputs.py DRY_RUN

DRY_RUN is the output of `make -n -B --debug=b signoff`. Every signoff run step in its recipe names a
sign-off file; each file that one names ([files], [frozen] start, and the sources of its design file)
must be built before the steps start, by a target of the top make or by a sub-make of a release's
build folder.
"""
import json
import pathlib
import re
import shlex
import sys
import tomllib

# the finishing stage writes the DEF, netlist and parasitics beside its database, and the GDS is
# streamed from that DEF, so each of them stands for the others
SAME_STAGE = ("mlw.odb", "mlw.gds", "mlw.def", "mlw.v", "mlw.spef")

# a sub-make goal and the files of its build folder that it leaves
GOAL_FILES = {
    "gds": ["final/" + name for name in SAME_STAGE] + ["synth/mlw.v"],
    "final": ["final/" + name for name in SAME_STAGE] + ["synth/mlw.v"],
    "synth": ["synth/mlw.v"],
}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


if len(sys.argv) != 2:
    sys.exit(__doc__)
text = pathlib.Path(sys.argv[1]).read_text()

# files the prerequisites make
made = {}
for target in re.findall(r"Must remake target '([^']+)'", text):
    made.setdefault(target, "target " + target)
for line in text.splitlines():
    words = line.split()
    if len(words) < 2 or pathlib.Path(words[0]).name != "make" or "signoff run" in line:
        continue
    build = [word.split("=", 1)[1] for word in words if word.startswith("BUILD=")]
    goals = [word for word in words[1:] if not word.startswith("-") and "=" not in word]
    if len(build) != 1 or not goals:
        continue
    for goal in goals:
        for name in GOAL_FILES.get(goal, []):
            made.setdefault(f"{build[0]}/{name}", f"sub-make {goal} in {build[0]}")
        if goal.startswith(build[0] + "/"):
            made.setdefault(goal, f"sub-make {goal}")
for path in list(made):
    folder, name = path.rsplit("/", 1) if "/" in path else ("", path)
    if name in SAME_STAGE:
        for other in SAME_STAGE:
            made.setdefault(f"{folder}/{other}", made[path] + " (same stage)")

# patched source copies: each folder's patches are applied in one rule, which leaves a mark
copies = [path[: -len("applied")] for path in made if path.endswith("/applied")]

# the recipe of signoff comes after its prerequisites
recipe = text.rsplit("Must remake target 'signoff'", 1)
if len(recipe) != 2:
    fail("the dry run holds no recipe of the signoff target")
runs = re.findall(r'"signoff run ([^"]+)"', recipe[1])
if not runs:
    fail("the signoff recipe names no signoff run step")

failed = 0
for run in runs:
    words = shlex.split(run)
    limits = pathlib.Path(words[0])
    if not limits.is_file():
        fail(f"{limits} is not a file")
    try:
        setup = tomllib.loads(limits.read_text())
    except tomllib.TOMLDecodeError as error:
        fail(f"{limits}: {error}")
    variables = dict(setup.get("vars", {}))
    for index, word in enumerate(words):
        if word == "-D" and index + 1 < len(words) and "=" in words[index + 1]:
            key, value = words[index + 1].split("=", 1)
            variables[key] = value
    wanted = [(f"files.{key}", value) for key, value in setup.get("files", {}).items()]
    if "start" in setup.get("frozen", {}):
        wanted.append(("frozen.start", setup["frozen"]["start"]))
    if not wanted:
        fail(f"{limits} names no layout file")
    design = pathlib.Path(setup.get("design", ""))
    if not design.is_file():
        fail(f"{limits} names no design file that exists")
    sources = json.loads(design.read_text())
    for key, names in (("files", sources.get("files", [])), ("bench", sources.get("bench", {}).get("files", []))):
        wanted += [(f"{design} {key}", name) for name in names]
    for key, value in wanted:
        path = re.sub(r"\$(\w+)", lambda match: variables.get(match.group(1), match.group(0)), value)
        if "$" in path:
            print(f"FAIL {limits} {key}: {value} has a variable that is not set")
            failed += 1
        elif not path.startswith("build/"):
            if not pathlib.Path(path).is_file():
                print(f"FAIL {limits} {key}: {path} is not in the tree")
                failed += 1
        elif path in made:
            print(f"PASS {limits} {key}: {path} from {made[path]}")
        elif any(path.startswith(copy) for copy in copies):
            continue
        else:
            print(f"FAIL {limits} {key}: no prerequisite of make signoff builds {path}")
            failed += 1

print(f"signoff inputs: {len(runs)} sign-off runs, {failed} files not built")
sys.exit(1 if failed else 0)
