# Rodriguesa-CNS top sign-off, the part that both top configurations share

[[mode]]
name = "func"
sdc = ["constraints/cns_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cns_top_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/cns_top_bist.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
# the kit's functional core with a read fault that the bench can plant
model = ["tb/sram_1p_fault_model.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
# the kit's functional core with a read fault that the bench can plant
model = ["tb/sram_2p_fault_model.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

[[macro]]
name = "cns_part"
lef = "build/flow/cns_part/cns_part.lef"
gds = "build/flow/cns_part/final.gds"
lib = { slow = "build/flow/cns_part/cns_part_slow.lib", fast = "build/flow/cns_part/cns_part_fast.lib", typical = "build/flow/cns_part/cns_part_typ.lib" }
report = "build/signoff/cns_part/report.json"

# TAP: 40 ns of the 100 ns period outside
[[timing.port]]
name = "tms"
input_ns = [0.0, 40.0]

[[timing.port]]
name = "tdi"
input_ns = [0.0, 40.0]

[[timing.port]]
name = "tdo"
output_ns = [0.0, 40.0]

# scan ports: 10 ns of the 50 ns shift period outside, the downlink's budget otherwise
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_in*"
modes = ["func", "bist"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 10.0]

# functional ports keep their budgets in shift mode
[[timing.port]]
name = "adc*_data*"
modes = ["shift"]
input_ns = [0.0, 7.0]

[[timing.port]]
name = "adc*_valid"
modes = ["shift"]
input_ns = [0.0, 7.0]

[[timing.port]]
name = "adc*_sync"
modes = ["shift"]
input_ns = [0.0, 7.0]

[[timing.port]]
name = "dl_*"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "ul_ready"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "ul_data*"
modes = ["shift"]
output_ns = [0.0, 2.6]

[[timing.port]]
name = "ul_valid"
modes = ["shift"]
output_ns = [0.0, 2.6]

# supply taps from the chip grid on TopMetal2, three south and two west a rail, none on the notch;
# the power grid script places them at these points (middle of each tap, um)
[power]
# power while frames stream through every unit of the workload run (its first
# frame leaves at about 9.6 us and its last at 69.1 us), so that the idle start
# and the set-up packets do not dilute the peak
from_ns = 10000
to_ns = 69000
sources.VDD = [["TopMetal2", 560.76, 10.14], ["TopMetal2", 1471.80, 10.14], ["TopMetal2", 2382.84, 10.14], ["TopMetal2", 19.16, 1179.40], ["TopMetal2", 19.16, 1755.40]]
sources.VSS = [["TopMetal2", 560.76, 35.14], ["TopMetal2", 1471.80, 35.14], ["TopMetal2", 2382.84, 35.14], ["TopMetal2", 36.16, 1147.40], ["TopMetal2", 36.16, 1723.40]]

# clock and reset crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_frame_path.g_port[*].u_fifo.write_gray", "u_frame_path.g_port[*].u_fifo.read_gray"]
reason = "Gray-coded FIFO pointers between each ADC clock and the core clock, through sync_2ff"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap_controller.start"]
reason = "BIST_CTRL START, held by the TAP for many core cycles, into the core clock through sync_2ff"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist_sequencer.done", "u_bist_sequencer.running"]
reason = "BIST done and running levels into the TAP clock through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_frame_path.g_port[*].u_fifo.g_word[*].word"]
reason = "FIFO words, read only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["part_fail", "u_buffer_bist.fail"]
to = ["u_tap_controller.fail_held"]
reason = "BIST fail bits, settled before done rises and captured in the TAP clock on the edge that accepts the synchronized done"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2", "u_frame_path.g_port[*].u_fifo.u_write_reset.stage1", "u_frame_path.g_port[*].u_fifo.u_write_reset.stage2"]
reason = "the core reset, asserted asynchronously and released through reset_sync in the core clock and in each FIFO's write clock"

[[crossing]]
scheme = "reset"
from = ["adc*_rst_n"]
to = ["u_frame_path.g_port[*].u_fifo.u_write_reset.stage1", "u_frame_path.g_port[*].u_fifo.u_write_reset.stage2", "u_frame_path.g_port[*].u_fifo.u_port_reset_sync.stage1"]
reason = "an ADC reset, released through reset_sync in its ADC clock and seen by the core clock only through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_tap_reset.stage1", "u_tap_reset.stage2"]
reason = "the TAP reset, released through reset_sync in the TAP clock"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after the first global placement"
