#!/usr/bin/env python3
# usage: mutants.py NAME OUT_DIR
import pathlib
import sys

# name: (line, text found on that line, replacement)
MUTANTS = {
    # the sign-off draw's survivors 109 and 110
    "survivor109": (90, "if (config_load) begin", "if (1'b1) begin"),
    "survivor110": (82, "config_load <= bank_ce[1] && !bank_we[1];", "config_load <= 1'b1;"),
    # changes that are not equivalent, for which the proof must fail
    "load_zero": (82, "config_load <= bank_ce[1] && !bank_we[1];", "config_load <= 1'b0;"),
    "expiry_late": (168, "idle_count[scan_queue_stage2] >= scan_timeout", "idle_count[scan_queue_stage2] > scan_timeout"),
}

root = pathlib.Path(__file__).resolve().parent.parent
name, out = sys.argv[1], pathlib.Path(sys.argv[2])
line_number, found, replacement = MUTANTS[name]
out.mkdir(parents=True, exist_ok=True)

# the edit must land on the named line, so a changed RTL file stops the run
table = (root / "rtl/mlw_queue_table.sv").read_text().splitlines(keepends=True)
if found not in table[line_number - 1]:
    sys.exit(f"mutants.py: line {line_number} of rtl/mlw_queue_table.sv no longer holds '{found}'")
table[line_number - 1] = table[line_number - 1].replace(found, replacement)
if not table[0].startswith("module mlw_queue_table "):
    sys.exit("mutants.py: rtl/mlw_queue_table.sv does not open with its module")
table[0] = table[0].replace("module mlw_queue_table ", "module mlw_queue_table_mutant ", 1)
(out / "mlw_queue_table_mutant.sv").write_text("".join(table))

top = (root / "rtl/mlw.sv").read_text().splitlines(keepends=True)
if not top[0].startswith("module mlw "):
    sys.exit("mutants.py: rtl/mlw.sv does not open with its module")
top[0] = top[0].replace("module mlw ", "module mlw_mutant ", 1)
instances = [i for i, text in enumerate(top) if text.strip().startswith("mlw_queue_table ")]
if len(instances) != 1:
    sys.exit("mutants.py: rtl/mlw.sv must hold exactly one queue table")
top[instances[0]] = top[instances[0]].replace("mlw_queue_table ", "mlw_queue_table_mutant ", 1)
(out / "mlw_mutant.sv").write_text("".join(top))

print(f"{name}: rtl/mlw_queue_table.sv:{line_number} '{found}' -> '{replacement}'")
