# Rodriguesa-CNS partition sign-off
include = ["signoff/cns_part.limits.toml", "signoff/cns_part.feeds.toml"]
design = "designs/cns_part.json"

[files]
synth = "build/flow/cns_part/synth.v"
def = "build/flow/cns_part/final.def"
gds = "build/flow/cns_part/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cns_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cns_part_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/cns_part_bist.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
# the kit's functional core with a read fault that the bench can plant
model = ["tb/sram_2p_fault_model.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
# the kit's functional core with a read fault that the bench can plant
model = ["tb/sram_1p_fault_model.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

# boundary budgets: the top's share of the period at the pins, as the partition's constraints give them
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 3.35]

[[timing.port]]
name = "smp_*"
input_ns = [0.0, 4.3]

[[timing.port]]
name = "med_*"
input_ns = [0.0, 4.95]

[[timing.port]]
name = "cfg_data*"
input_ns = [0.0, 4.35]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 4.45]

[[timing.port]]
name = "bist_fail*"
output_ns = [0.0, 3.1]

[[timing.port]]
name = "bist_*"
input_ns = [0.0, 4.97]

[[timing.port]]
name = "out_*"
output_ns = [0.0, 3.0]

[[timing.port]]
name = "stat_*"
output_ns = [0.0, 3.5]

# scan ports: 10 ns of the 50 ns shift period outside
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_in*"
modes = ["func", "bist"]
input_ns = [0.0, 4.8]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 10.0]

# release 2.0 runs the core clock at 150 MHz, inside the locked limit of 7.518 ns
[[goal]]
figure = "period_ns"
max = 6.666

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after the first global placement"

# power while frames stream through every unit of the workload run (its first
# frame leaves at about 9.6 us and its last at 69.1 us), so that the idle start
# and the set-up packets do not dilute the peak
[power]
from_ns = 10000
to_ns = 69000
