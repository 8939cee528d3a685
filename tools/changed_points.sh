#!/bin/bash
# compare points whose function differs between two netlists, registers paired by name:
# changed_points.sh WORK OLD NEW LIST
set -euo pipefail

work=$(realpath -m "$1")
old=$2
new=$3
list=$(realpath -m "$4")

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist \
             RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist; do
    libs+=("$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib")
done

# inputs one folder below the working folder, with no link on the way
rm -rf "$work"
mkdir -p "$work/in"
cp "$(realpath "$old")" "$work/in/old.v"
cp "$(realpath "$new")" "$work/in/new.v"

# Registers are paired one to one, so every register input, output port and macro pin is
# compared as a function of the registers and inputs, and each difference is reported.
{
    echo "input_paths: ['in/old.v', 'in/new.v']"
    echo "verilog_design1_top: 'congo_fpe'"
    echo "verilog_design2_top: 'congo_fpe'"
    printf "liberty_files: ["
    printf "'%s', " "${libs[@]:0:${#libs[@]}-1}"
    printf "'%s']\n" "${libs[-1]}"
    echo "registers: paired"
    echo "clock: ['clk', 'jtag_tck']"
    echo "control_rule: off"
    echo "max_reported_differences: 100000"
    echo "report_json: 'report.json'"
    echo "log_file: 'equiv.log'"
    echo "threads: ${THREADS:-4}"
    echo "budget_wall_s: 900"
} > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -m1 "Verdict:" run.log || echo "changed points: no verdict in $work/run.log"
if [ $status -gt 1 ]; then
    exit $status
fi

# every point decided and every difference listed, or no list at all
python3 - "$list" <<'PY'
import json
import sys

report = json.load(open("report.json"))
comparison = report["comparison"]
problems = []
if comparison["compare_points_compared"] != comparison["compare_points_comparable"]:
    problems.append(f"{comparison['compare_points_compared']} of {comparison['compare_points_comparable']} points compared")
if comparison.get("differences_truncated"):
    problems.append("the list of differences is cut short")
for design in report["designs"]:
    points = design["compare_points"]
    for key in ("one_sided", "open", "broken", "cell_mismatch"):
        if points[key]:
            problems.append(f"{design['role']}: {points[key]} points {key}")
    for key, count in points["skipped"].items():
        if count:
            problems.append(f"{design['role']}: {count} points skipped ({key})")
if problems:
    sys.exit("changed points: " + "; ".join(problems))

pins = {"data": "D", "enable": "GATE"}
lines = []
for difference in comparison.get("differences", []):
    name = difference["candidate"]
    if ":" in name:
        instance, kind = name.rsplit(":", 1)
        lines.append(f"pin {instance} {pins.get(kind, kind)}")
    else:
        lines.append(f"port {name}")
with open(sys.argv[1], "w") as output:
    output.write("".join(line + "\n" for line in sorted(lines)))
print(f"changed points: {len(lines)} of {comparison['compare_points_compared']}")
PY
