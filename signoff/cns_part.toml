# Rodriguesa-CNS partition sign-off
include = "signoff/cns_part.limits.toml"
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

# boundary budgets: the top's register and wire take 4.0 ns of the period
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "smp_*"
modes = ["func", "bist"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "med_*"
modes = ["func", "bist"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "cfg_*"
modes = ["func", "bist"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "out_*"
modes = ["func", "bist"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "stat_*"
modes = ["func", "bist"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "bist_fail*"
modes = ["func", "bist"]
output_ns = [0.0, 4.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after the first global placement"
