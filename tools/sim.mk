# Simulator recipes

SIM_THREADS ?= $(or $(TOOL_THREADS),4)
SIM_SEED ?= 1
SIM_TIME_LIMIT ?= 900

# Simulate a testbench in four states
# $(1) file list, $(2) top module, $(3) log, $(4) more options
# The exit status is written into the log, because the pipe into tee would hide it.
# A run cut off by the time limit ends with status 124 and fails.
define simulate
	@echo "simulate: $(2) from $(1), log $(3)"
	@( timeout $(SIM_TIME_LIMIT) $(SIM) sim -f $(1) --top $(2) --seed $(SIM_SEED) \
		--threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(4) 2>&1; \
		echo "simulation exit status $$?" ) | tee $(3)
	@grep -q '^simulation exit status 0$$' $(3)
endef

# Simulate a gate-level netlist with zero delays
define simulate_netlist
	$(call simulate,$(1),$(2),$(3),-nospecify $(4))
endef
