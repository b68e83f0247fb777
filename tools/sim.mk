# Simulator commands and options

# Four-state simulation from unknown registers. The kit's cell models run
# without their timing paths and checks.
SIM := poppy sim
SIM_OPTIONS := -nospecify --threads $(THREADS) --timescale 1ns/1ps
SIM_VERSION := $(shell $(firstword $(SIM)) --version 2>/dev/null | head -1)

# run_sim: check name, log, bench top, include folders, defines, sources and plusargs
define run_sim
bash scripts/sim/run_check.sh "$(1)" $(2) $(SIM) $(SIM_OPTIONS) --top $(3) $(addprefix -I,$(4)) $(addprefix +define+,$(5)) $(6)
endef
