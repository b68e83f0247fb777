# Rodriguesa-CNS core clock
# Both levels source this file, so func, bist and the flow run the core clock
# at one period.

set core_period 6.666
