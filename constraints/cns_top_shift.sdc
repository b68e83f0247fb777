# Rodriguesa-CNS top, shift mode

set mode shift
source constraints/cns_top.sdc
