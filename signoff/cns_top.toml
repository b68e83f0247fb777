# Rodriguesa-CNS top sign-off
include = ["signoff/cns_top.limits.toml", "signoff/cns_top.shared.toml"]
design = "design.json"

# The kit's extra DRC rules run flat, one deck a core, and their time follows
# the devices in the checked layout. A partition counts as checked only when
# its own whole run covers the very GDS file named below; otherwise its four
# copies are checked inside the top, and the largest deck grew to 12 GB and
# had not ended after 22 minutes. With the partitions taken as checked, it
# took 21 minutes on the top's own rows with their decap. On release 1.0's
# route one deck had passed the three-hour time-out, so the time-outs keep
# a factor of three in hand.
patience = 3

[files]
synth = "build/flow/cns_top/synth.v"
def = "build/flow/cns_top/final.def"
gds = "build/flow/cns_top/final.gds"

# release 2.0 runs the core clock at 150 MHz, inside the locked limit of 7.518 ns
[[goal]]
figure = "period_ns"
max = 6.666
