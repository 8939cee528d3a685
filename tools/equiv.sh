#!/bin/bash
# prove a layout netlist equal to the RTL: equiv.sh WORK NETLIST STAGES SOURCES...
set -euo pipefail

work=$(realpath -m "$1")
netlist=$2
stages=$3
shift 3

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist \
             RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist; do
    libs+=("$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib")
done

# inputs one folder below the working folder, with no link on the way
rm -rf "$work"
mkdir -p "$work/in"
cp -r "$(realpath "$stages")" "$work/in/st"

# the scan outputs exist only once the chains are stitched
gatesyn ref --top congo_fpe $(printf -- '--lib %s ' "${libs[@]}") \
    -o "$work/in/ref.v" --findings "$work/in/ref.findings" --remove-port scan_out "$@" \
    > "$work/ref.log" 2>&1
python3 scripts/drop_port.py "$netlist" "$work/in/net.v" scan_out

{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: 'congo_fpe'"
    echo "verilog_design2_top: 'congo_fpe'"
    printf "liberty_files: ["
    printf "'%s', " "${libs[@]:0:${#libs[@]}-1}"
    printf "'%s']\n" "${libs[-1]}"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['clk', 'jtag_tck']"
    echo "control_rule: off"
    echo "constants: {scan_en: 0, test_mode: 0}"
    echo "hints: ['in/st']"
    echo "report_json: 'report.json'"
    echo "log_file: 'equiv.log'"
    echo "budget_wall_s: 900"
} > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -m1 "Verdict:" run.log || echo "equivalence: no verdict in $work/run.log"
exit $status
