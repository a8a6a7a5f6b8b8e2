# Simulator and router command lines of the project's own checks (flow/checks.mk)

CHECK_THREADS ?= 4

# $(call check_sim,TOP,PARAMETERS,DEFINES,FILES,LOG): a four-state netlist
# run from X with the kit's cell models and no specify blocks. PARAMETERS
# are NAME=VALUE words, DEFINES are macro names. The simulator exits 1 on
# $error.
define check_sim
$(SIM_TOOL) sim --top $(1) -nospecify --seed 1 $(addprefix -G,$(2)) $(addprefix +define+,$(3)) $(4) > $(5) 2>&1; \
  status=$$?; grep -h '^[a-z_]*: \(PASS\|FAIL\)' $(5); grep -h '^ERROR' $(5) | head -5; exit $$status
endef

# Flat timing and the clock report run in the router, which reads the whole
# block in seconds where the open timer takes minutes.
CHECK_TIMER := $(LAYOUT_TOOL) -threads $(CHECK_THREADS) -no_init -exit
