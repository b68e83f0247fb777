# Equivalence check and the tool messages that CI reads

EQUIV := eqcheck
EQUIV_VERSION := $(shell $(EQUIV) --version 2>/dev/null | head -1)
EQUIV_JOB := tools/eqcheck_job.yaml
EQUIV_BUDGET_S := 1200

# The reference is the RTL as synthesis reads it, flat and unoptimized.
EQUIV_REFERENCE := $(SYNTH) ref

# A constraint line that synthesis cannot run is only a warning with this code.
SYNTH_SDC_MISS := SDC-002

# run_equiv: top, work folder, RTL files, Liberty files, netlist, clocks,
# held inputs as name: value pairs, ports the netlist lacks, synthesis stages
# The checker refuses inputs in its working folder and paths through a
# symbolic link, so it runs in the real folder with its inputs one below.
define run_equiv
	@rm -rf $(2)
	@mkdir -p $(2)/inputs
	@echo "equivalence: $(1), reference from the RTL"
	@$(EQUIV_REFERENCE) --top $(1) $(foreach lib,$(4),--lib $(lib)) $(foreach port,$(8),--remove-port $(port)) \
	  --threads $(THREADS) --findings $(2)/inputs/findings.txt -o $(2)/inputs/reference.v $(3) \
	  > $(2)/reference.log 2>&1 || { tail -20 $(2)/reference.log; exit 1; }
	@cp $(5) $(2)/inputs/netlist.v
	@cp -r $(9) $(2)/inputs/stages
	@libs=$$(printf "'%s', " $(4)); clocks=$$(printf "'%s', " $(6)); \
	sed -e "s|@TOP@|$(1)|" -e "s|@LIBS@|$${libs%, }|" -e "s|@CLOCKS@|$${clocks%, }|" \
	  -e "s|@CONSTANTS@|$(7)|" -e "s|@THREADS@|$(THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" \
	  $(EQUIV_JOB) > $(2)/job.yaml
	@echo "equivalence: $(1), $(notdir $(5)) against the RTL, $(7) held, without $(8)"
	@start=$$(date +%s); \
	cd $$(realpath $(2)) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	grep -E 'Verdict|diagnosis' run.log | cut -c1-400; \
	echo "equivalence: $(1) exit $$status in $$(( $$(date +%s) - start )) s"; \
	exit $$status
endef
