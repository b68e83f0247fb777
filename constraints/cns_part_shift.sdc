# Rodriguesa-CNS partition, shift mode

set mode shift
source constraints/cns_part.sdc
