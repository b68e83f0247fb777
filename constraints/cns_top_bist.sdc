# Rodriguesa-CNS top, bist mode

set mode bist
source constraints/cns_top.sdc
