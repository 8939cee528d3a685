include = "signoff/congo_fpe.limits.toml"
design = "build/v30/src/design.json"

# the run that gives the activity for power, the larger of the two peak candidates; each
# prints the window of its peak phase
[vars]
power_run = "test=mbist"

# a trial layout goes in a build folder of its own: -D build=build/v3trial
build = "build/v3"

[files]
synth = "$build/synth/congo_fpe.v"
def = "$build/eco/congo_fpe.def"
gds = "$build/final/congo_fpe.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_NS = "8.695" }
corners = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLK_PERIOD_NS = "8.695" }
corners = ["slow_1p08V_125C", "fast_1p32V_m40C"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
vars = { CLK_PERIOD_NS = "8.695" }
corners = ["slow_1p08V_125C", "fast_1p32V_m40C"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]
vars = { CLK_PERIOD_NS = "8.695" }
corners = ["slow_1p08V_125C", "fast_1p32V_m40C"]

# the single-port macros run on the kit's core behind a model that applies the kit's rule on
# accesses around a change of BIST_EN, and lets the bench hold one cell of prot_tab at 1
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["build/v30/src/tb/sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["build/v30/src/tb/sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["build/v30/src/tb/sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[allow]]
what = "constant_output"
names = [
    "prot_data[18]", "prot_data[19]", "prot_data[20]", "prot_data[21]", "prot_data[22]", "prot_data[23]", "prot_data[25]", "prot_data[28]",
    "prot_data[29]", "prot_data[30]", "prot_data[31]",
]
reason = "bits 31:28 of a protection command always hold the code 7, and bits 25 and 23:18 are reserved and read as 0"

[[allow]]
what = "unread_input"
names = [
    "cc_rx_data[12]", "cc_rx_data[13]", "cc_rx_data[14]", "cc_rx_data[15]", "cc_rx_data[33]", "cc_rx_data[34]", "cc_rx_data[35]", "cc_rx_data[36]",
    "cc_rx_data[37]", "cc_rx_data[38]", "cc_rx_data[39]", "cc_rx_data[40]", "cc_rx_data[41]", "cc_rx_data[42]", "cc_rx_data[43]", "cc_rx_data[44]",
    "cc_rx_data[45]", "cc_rx_data[46]", "cc_rx_data[47]", "cc_rx_data[48]", "cc_rx_data[49]", "cc_rx_data[50]", "cc_rx_data[51]", "cc_rx_data[52]",
    "cc_rx_data[53]", "cc_rx_data[54]", "cc_rx_data[55]", "cc_rx_data[56]", "cc_rx_data[57]", "cc_rx_data[58]", "cc_rx_data[59]", "cc_rx_data[60]",
    "cc_rx_data[61]", "cc_rx_data[62]", "cc_rx_data[63]",
]
reason = "bits 15:12 and 63:33 of a CC receive event are reserved and ignored"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into eight chains after placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.request*"]
to = ["u_mbist.u_request_sync.meta*"]
reason = "the MBIST request level crosses from jtag_tck into a two-flop synchronizer in the controller"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.u_request_sync.stable*", "u_mbist.done_q*"]
to = ["u_tap.u_status_sync.meta*"]
reason = "acknowledge and done levels cross from clk into a two-flop synchronizer in the TAP"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail_q*"]
to = ["u_tap.status*"]
reason = "the fail flags are settled before done rises and are copied into the status register on the rising edge of the synchronized done"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "rst_n is asserted asynchronously and released through the two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "test_mode routes rst_n around the reset synchronizer to every reset pin, so the tester controls reset and holds it steady while shifting and capturing"

[[crossing]]
scheme = "other"
from = ["jtag_trst_n"]
reason = "jtag_trst_n resets the TAP flops directly and asynchronously, as IEEE 1149.1 asks. In the clk domain it reaches only the MBIST request, through that request's two-flop synchronizer, where the falling request aborts a run"

# The supplies enter only at the five TopMetal1 taps of each net, three on the
# north edge and two on the south edge. Each point is the centre of a tap pin
# placed by the power grid stage, so the list must follow the outline.
[power]
mode = "func"
workload = "$power_run"
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"
sources.VDD = [["TopMetal1", 435.08, 1687.22], ["TopMetal1", 1335.08, 1687.22], ["TopMetal1", 2235.08, 1687.22],
               ["TopMetal1", 935.08, 10.00], ["TopMetal1", 2335.08, 10.00]]
sources.VSS = [["TopMetal1", 459.08, 1687.22], ["TopMetal1", 1359.08, 1687.22], ["TopMetal1", 2259.08, 1687.22],
               ["TopMetal1", 859.08, 10.00], ["TopMetal1", 2359.08, 10.00]]

# the fault lands in the checkout's RTL, so the copy is made again from it
[[fault]]
patch = "tests/faults/sram_stuck_bit.patch"
build = "make v30-src"
fails = "bench:run/test=mbist"

# Mutants of the release 2.1 change, planted in the copy after release 3.1's patches are taken
# out, since they were written for those lines; each must fail its bench run.
[[fault]]
name = "nonrev_compare_254"
build = "make v30-src FAULT=tests/cases/nonrev_compare_254.patch"
fails = "bench:run/test=prot"

[[fault]]
name = "nonrev_compare_high_bits"
build = "make v30-src FAULT=tests/cases/nonrev_compare_high_bits.patch"
fails = "bench:run/test=prot"

[[fault]]
name = "nonrev_enable_command"
build = "make v30-src FAULT=tests/cases/nonrev_enable_command.patch"
fails = "bench:run/test=prot"

[[fault]]
name = "nonrev_expiry_before_wtr"
build = "make v30-src FAULT=tests/cases/nonrev_expiry_before_wtr.patch"
fails = "bench:run/test=prot"

[[fault]]
name = "nonrev_id_version"
build = "make v30-src FAULT=tests/cases/nonrev_id_version.patch"
fails = "bench:run/test=config"

[[fault]]
name = "nonrev_idle_before_failure"
build = "make v30-src FAULT=tests/cases/nonrev_idle_before_failure.patch"
fails = "bench:run/test=prot"

[[fault]]
name = "nonrev_idle_term"
build = "make v30-src FAULT=tests/cases/nonrev_idle_term.patch"
fails = "bench:run/test=prot"

[[fault]]
name = "nonrev_marked_hold_off_expiry"
build = "make v30-src FAULT=tests/cases/nonrev_marked_hold_off_expiry.patch"
fails = "bench:run/test=prot"

[[fault]]
name = "nonrev_marked_wtr_expiry"
build = "make v30-src FAULT=tests/cases/nonrev_marked_wtr_expiry.patch"
fails = "bench:run/test=prot"

[[fault]]
name = "nonrev_revert_phase"
build = "make v30-src FAULT=tests/cases/nonrev_revert_phase.patch"
fails = "bench:run/test=prot"

[[fault]]
name = "nonrev_switch_phase"
build = "make v30-src FAULT=tests/cases/nonrev_switch_phase.patch"
fails = "bench:run/test=prot"

[[fault]]
name = "nonrev_wtr_before_failure"
build = "make v30-src FAULT=tests/cases/nonrev_wtr_before_failure.patch"
fails = "bench:run/test=prot"

[[fault]]
name = "nonrev_wtr_entry_before_failure"
build = "make v30-src FAULT=tests/cases/nonrev_wtr_entry_before_failure.patch"
fails = "bench:run/test=prot"

[[fault]]
name = "nonrev_wtr_term"
build = "make v30-src FAULT=tests/cases/nonrev_wtr_term.patch"
fails = "bench:run/test=prot"

# release 2.0's figure
[[goal]]
figure = "setup_slack_ns"
min = 0.234
