# willet-xt

LEVELS := willet_xt willet_ingest willet_sl

include tools/tools.mk
include flow/flow.mk

# RTL of each level
RTL_TOP := $(sort $(wildcard rtl/top/*.v))
RTL_INGEST := $(sort $(wildcard rtl/ingest/*.v))
RTL_SL := $(sort $(wildcard rtl/sl/*.v))

willet_sl_RTL := $(RTL_SL)
willet_ingest_RTL := $(RTL_INGEST)
willet_xt_RTL := $(RTL_TOP) $(RTL_INGEST) $(RTL_SL)

# The top is built around its partitions as hardened blocks
willet_xt_BLACKBOXES := willet_ingest willet_sl

willet_sl_CLOCKS := clk
willet_ingest_CLOCKS := clk
willet_xt_CLOCKS := clk axi_clk

# Synthesis
define synthesis_rules
build/$(1)/synth/$(1).v: $$($(1)_RTL) constraints/$(1).func.sdc $$(SYNTH_SCRIPT) tools/tools.mk
	$$(call synthesize,$(1),build/$(1)/synth,constraints/$(1).func.sdc,$$($(1)_RTL),$$($(1)_BLACKBOXES),)

.PHONY: synth-$(1)
synth-$(1): build/$(1)/synth/$(1).v
endef
$(foreach level,$(LEVELS),$(eval $(call synthesis_rules,$(level))))

.PHONY: synth
synth: $(addprefix synth-,$(LEVELS))

# Layer queue depths
QUEUE_DEPTHS := 3 4 5 6

build/synth/willet_sl_depth%/willet_sl.v: $(RTL_SL) constraints/willet_sl.func.sdc $(SYNTH_SCRIPT) tools/tools.mk
	$(call synthesize,willet_sl,$(@D),constraints/willet_sl.func.sdc,$(RTL_SL),,QUEUE_DEPTH=$*)

.PHONY: synth-depths
synth-depths: $(foreach depth,$(QUEUE_DEPTHS),build/synth/willet_sl_depth$(depth)/willet_sl.v)
	for depth in $(QUEUE_DEPTHS); do \
		awk -v depth=$$depth '$$1 == "cells" && NF == 2 { print "QUEUE_DEPTH", depth, $$2, "cells" }' \
			build/synth/willet_sl_depth$$depth/cells.txt; \
	done | tee build/synth/depths.txt

# Equivalence of the last netlist of the flow with the RTL
EQ_NETLIST_willet_sl ?= build/willet_sl/synth/willet_sl.v
EQ_NETLIST_willet_ingest ?= build/willet_ingest/synth/willet_ingest.v
EQ_NETLIST_willet_xt ?= build/willet_xt/synth/willet_xt.v

.SECONDEXPANSION:

.PHONY: $(addprefix eq-,$(LEVELS))
$(addprefix eq-,$(LEVELS)): eq-%: $$(EQ_NETLIST_$$*) build/$$*/synth/$$*.v
	$(call prove_equal,$*,$(EQ_NETLIST_$*),build/$*/synth,build/$*/synth/eq,$($*_RTL),$($*_BLACKBOXES),$($*_CLOCKS))

# Constraints before routing, on the placed design where there is one
SIGNOFF_JOBS ?= 4
early_input = $(firstword $(wildcard build/$(1)/pnr/6_final.def build/$(1)/pnr/2_place.def build/$(1)/pnr/2_1_gpl.def) build/$(1)/synth/$(1).v)

.PHONY: $(addprefix early-,$(LEVELS))
$(addprefix early-,$(LEVELS)): early-%: build/$$*/synth/$$*.v
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --early $(call early_input,$*) --out build/signoff/$*-early

# Sign-off configurations
.PHONY: configs lock bench cases
configs:
	for config in signoff/*.toml; do signoff validate $$config || exit 1; done

lock:
	signoff lock

BENCH_JOBS ?= 12

bench:
	signoff run signoff/willet_xt.toml -j $(BENCH_JOBS) --only lock,design,bench,mutants --out build/signoff/willet_xt-bench

cases:
	python3 model/gen_cases.py

# Cases against the model
.PHONY: cases-check
cases-check:
	python3 model/check_cases.py

# Floorplan check seen to fail: one cell moved into the hole
.PHONY: flow-check-fails
flow-check-fails: build/willet_sl/pnr/2_1_gpl.odb
	mkdir -p build/flow/bad
	python3 scripts/move_into_hole.py build/willet_sl/pnr/2_1_gpl.def build/flow/bad/2_1_gpl.def
	if CHECK_LEVEL=willet_sl CHECK_DEF=build/flow/bad/2_1_gpl.def $(OPENROAD) -exit scripts/check_floorplan.tcl \
		> build/flow/bad/check.log 2>&1; then \
		echo "the floorplan check passed a cell in the hole"; false; \
	else \
		grep -i "keepout_cells" build/flow/bad/check.log; \
	fi

# Registers around the fitter's line loop, on the last netlist of the flow
LOOP_NETLIST ?= $(lastword $(wildcard build/willet_sl/synth/willet_sl.v build/willet_sl/pnr/2_1_gpl.v build/willet_sl/pnr/2_place.v build/willet_sl/pnr/6_final.v))

.PHONY: loop-check loop-check-fails
loop-check: build/willet_sl/synth/willet_sl.v
	python3 scripts/check_loop.py $(LOOP_NETLIST)

# Loop check seen to fail: one ring register replaced by an inverter
loop-check-fails: build/willet_sl/synth/willet_sl.v
	mkdir -p build/flow/bad
	python3 scripts/bypass_register.py $(LOOP_NETLIST) build/flow/bad/loop.v "r5_intercept[0]"
	if python3 scripts/check_loop.py build/flow/bad/loop.v; then \
		echo "the loop check passed a five-register loop"; false; \
	fi

# Checks of every landing
.PHONY: ci
ci:
	scripts/ci.sh
