# Rodriguesa-CNS partition, bist mode

set mode bist
source constraints/cns_part.sdc
