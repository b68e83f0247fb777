# Rodriguesa-CNS partition, func mode

set mode func
source constraints/cns_part.sdc
