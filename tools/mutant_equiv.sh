#!/bin/bash
# prove a module with a mutant patched in equal to its RTL from reset: mutant_equiv.sh WORK TOP PATCH SOURCES...
set -euo pipefail

work=$(realpath -m "$1")
top=$2
patch_file=$(realpath "$3")
shift 3

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist \
             RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist; do
    libs+=("$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib")
done
lib_options=$(printf -- '--lib %s ' "${libs[@]}")

# mutant sources beside the originals, inputs one folder below the working folder
rm -rf "$work"
mkdir -p "$work/in" "$work/mutant"
cp "$@" "$work/mutant/"
(cd "$work/mutant" && patch -s -p2 < "$patch_file")

# reference of the original, netlist of the mutant
gatesyn ref --top "$top" $lib_options --ignore-assertions -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1
gatesyn --top "$top" $lib_options --same-polarity --threads "${THREADS:-4}" -o "$work/in/mutant.v" \
    $(printf -- "$work/mutant/%s " $(basename -a "$@")) > "$work/synth.log" 2>&1

{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/mutant.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    printf "liberty_files: ["
    printf "'%s', " "${libs[@]:0:${#libs[@]}-1}"
    printf "'%s']\n" "${libs[-1]}"
    echo "mode: reset"
    echo "reset: {rst_n: 0, core_rst_n: 0}"
    echo "reset_cycles: 2"
    echo "coarse_cells: true"
    echo "clock: ['clk']"
    echo "report_json: 'report.json'"
    echo "log_file: 'equiv.log'"
    echo "threads: ${THREADS:-4}"
    echo "budget_wall_s: 900"
} > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -m1 "Verdict:" run.log || echo "equivalence: no verdict in $work/run.log"
exit $status
