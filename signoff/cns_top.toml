# Rodriguesa-CNS top sign-off
include = "signoff/cns_top.limits.toml"
design = "design.json"

[files]
synth = "build/flow/cns_top/synth.v"
def = "build/flow/cns_top/final.def"
gds = "build/flow/cns_top/final.gds"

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

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "cns_part"
lef = "build/flow/cns_part/cns_part.lef"
gds = "build/flow/cns_part/final.gds"
lib = { slow = "build/flow/cns_part/cns_part_slow.lib", fast = "build/flow/cns_part/cns_part_fast.lib", typical = "build/flow/cns_part/cns_part_typ.lib" }
report = "build/signoff/cns_part/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after the first global placement"
