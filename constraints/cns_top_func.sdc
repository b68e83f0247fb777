# Rodriguesa-CNS top, func mode

set mode func
source constraints/cns_top.sdc
