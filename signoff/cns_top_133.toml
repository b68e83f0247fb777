# Rodriguesa-CNS top in a 133 MHz system: the bench's runs whose checks follow the core period
include = ["signoff/cns_top.limits.toml", "signoff/cns_top.shared.toml"]
design = "designs/cns_top_133.json"
