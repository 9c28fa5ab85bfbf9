# willet-xt

LEVELS := willet_xt willet_ingest willet_sl

include tools/tools.mk
include tools/sim.mk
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
	signoff run signoff/willet_xt.toml -j $(BENCH_JOBS) --only lock,design,bench,mutants,coverage --out build/signoff/willet_xt-bench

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

# Grid check seen to fail: the top's M9 straps at a width over the rule deck's
GRID_BAD := build/flow/bad/grid

.PHONY: grid-width-fails
grid-width-fails: build/willet_xt/synth/willet_xt.v $(flow_views)
	rm -rf $(GRID_BAD)
	mkdir -p $(GRID_BAD)/willet_xt/pnr
	cp -r flow $(GRID_BAD)/flow
	ln -s $(CURDIR)/build/willet_sl $(GRID_BAD)/willet_sl
	ln -s $(CURDIR)/build/willet_ingest $(GRID_BAD)/willet_ingest
	sed -i 's/^set m9_width .*/set m9_width 12.0/' $(GRID_BAD)/flow/willet_xt/pdn.tcl
	if FLOW_LEVEL=willet_xt FLOW_OUT=$(GRID_BAD)/willet_xt/pnr FLOW_THREADS=$(FLOW_THREADS) \
		FLOW_NETLIST=build/willet_xt/synth/willet_xt.v FLOW_SDC=constraints/willet_xt.func.sdc \
		$(PNR) -threads $(FLOW_THREADS) -exit $(GRID_BAD)/flow/lib/stage_floorplan.tcl > $(GRID_BAD)/floorplan.log 2>&1; then \
		echo "the grid script took a 12 um M9 strap"; false; \
	else \
		grep "wider than the rule deck" $(GRID_BAD)/floorplan.log; \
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

# Second stepping
# The ECO patches a copy of the superlayer RTL and its constraints, so the frozen sources
# and the base netlist stay as they are. Each patch must apply exactly, with no fuzz.
# The patched copy and its synthesis go to ECO_BUILD, the ECO layout to ECO_LAYOUT.
ECO_BUILD ?= build/eco
ECO_LAYOUT ?= build/willet_sl/eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SDC_SL := constraints/willet_sl.func.sdc constraints/willet_sl.shift.sdc
ECO_RTL_SL := $(addprefix $(ECO_BUILD)/,$(RTL_SL))

$(ECO_BUILD)/patched.stamp: $(RTL_SL) $(ECO_SDC_SL) $(ECO_PATCHES)
	rm -rf $(ECO_BUILD)/rtl $(ECO_BUILD)/constraints
	mkdir -p $(ECO_BUILD)/rtl/sl $(ECO_BUILD)/constraints
	cp $(RTL_SL) $(ECO_BUILD)/rtl/sl/
	cp $(ECO_SDC_SL) $(ECO_BUILD)/constraints/
	for patch in $(ECO_PATCHES); do \
		echo "eco: applying $$patch"; \
		patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -d $(ECO_BUILD) < $$patch || exit 1; \
	done
	touch $@

# Synthesis reads the base constraints. Without their stage 2 limit it also gates the clocks
# of the stage 2 registers (27 more clock gates), which the frozen clock tree does not allow.
# The patched constraints time the ECO's layout.
ECO_SYNTH_SDC := constraints/willet_sl.func.sdc

# It builds like the base's synthesis (its choices of operator forms), so that the patched
# netlist differs from the base only where the patch changes the text, and the patch that
# the spares must cover stays small.
$(ECO_BUILD)/synth/willet_sl.v: SYNTH_LIKE := build/willet_sl/synth/choices.txt
$(ECO_BUILD)/synth/willet_sl.v: $(ECO_BUILD)/patched.stamp $(ECO_SYNTH_SDC) $(SYNTH_SCRIPT) tools/tools.mk \
		build/willet_sl/synth/willet_sl.v
	$(call synthesize,willet_sl,$(@D),$(ECO_SYNTH_SDC),$(ECO_RTL_SL),,)

ECO_LOOP_NETLIST ?= $(lastword $(wildcard $(ECO_BUILD)/synth/willet_sl.v $(ECO_LAYOUT)/pnr/6_final.v))

.PHONY: eco-rtl synth-eco loop-check-eco
eco-rtl: $(ECO_BUILD)/patched.stamp
synth-eco: $(ECO_BUILD)/synth/willet_sl.v

loop-check-eco: $(ECO_BUILD)/synth/willet_sl.v
	python3 scripts/check_loop.py $(ECO_LOOP_NETLIST)

# ECO layout on the routed base database, which it only reads
# The patch copies the new logic of the changed registers from the patched netlist into the
# base netlist and sweeps the gates that it leaves dead. The ECO stage applies it to the routed
# base layout, places the new cells in the fitter's free sites and routes the touched nets again.
ECO_BASE := build/willet_sl/pnr
ECO_PNR = $(ECO_LAYOUT)/pnr
ECO_SDC = $(ECO_BUILD)/constraints/willet_sl.func.sdc
ECO_REGISTERS := *u_fitter.r3_sides*
ECO_CELL_LIMIT := 250

$(ECO_PNR)/eco.patch: $(ECO_BASE)/6_final.v $(ECO_BUILD)/synth/willet_sl.v scripts/eco_patch.py
	@mkdir -p $(@D)
	python3 scripts/eco_patch.py --base $(ECO_BASE)/6_final.v --patched $(ECO_BUILD)/synth/willet_sl.v \
		--liberty $(SYNTH_CELL_LIBS) --registers '$(ECO_REGISTERS)' --out $@ > $(@D)/eco_patch.log 2>&1 \
		|| (tail -5 $(@D)/eco_patch.log; false)
	grep '^eco: ' $(@D)/eco_patch.log | tail -3

# The shipping stage maps the patch onto the base's spare cells and changes only metal and
# via layers (stage eco_spares). ECO_STAGE=eco takes the all-layer stage of release 1.0, which
# places and sizes new cells; give it an ECO_LAYOUT of its own.
ECO_STAGE ?= eco_spares

$(ECO_PNR)/6_final.odb: $(ECO_PNR)/eco.patch $(ECO_BASE)/6_final.odb $(ECO_BASE)/6_final.spef $(ECO_SDC) \
		flow/lib/stage_$(ECO_STAGE).tcl flow/lib/eco_common.tcl flow/lib/spares.tcl flow/willet_sl/eco.tcl
	$(call eco_run,6_final,$(ECO_STAGE))

$(ECO_PNR)/6_final.gds: $(ECO_PNR)/6_final.odb flow/lib/merge_gds.py
	FLOW_LEVEL=willet_sl FLOW_OUT=$(ECO_PNR) FLOW_HOME=$(or $(FLOW_HOME),/opt/orfs/flow) \
		$(KLAYOUT) -zz -r flow/lib/merge_gds.py > $(ECO_PNR)/6_final_gds.log 2>&1 \
		|| (tail -20 $(ECO_PNR)/6_final_gds.log; false)
	grep '^gds:' $(ECO_PNR)/6_final_gds.log

$(ECO_PNR)/views_final.stamp: $(ECO_PNR)/6_final.odb flow/lib/stage_final_views.tcl
	$(call eco_run,views_final_lef,final_views)
	FLOW_CORNER=slow $(call eco_run,views_final_slow,final_views)
	FLOW_CORNER=typical $(call eco_run,views_final_typical,final_views)
	FLOW_CORNER=fast $(call eco_run,views_final_fast,final_views)
	touch $@

.PHONY: eco eco-compare eco-compare-fails eq-eco
eco: $(ECO_PNR)/6_final.gds $(ECO_PNR)/views_final.stamp eco-compare

# Cells that the ECO added, removed, resized or moved, against the base layout, fill and taps
# included, and the spares that it put to use by function. The metal-only stage may change
# no cell; the all-layer stage at most ECO_CELL_LIMIT.
ECO_COMPARE_LIMIT = $(if $(filter eco_spares,$(ECO_STAGE)),0 --ignore,$(ECO_CELL_LIMIT))

eco-compare: $(ECO_PNR)/6_final.odb
	python3 scripts/compare_layouts.py $(ECO_BASE)/6_final.def $(ECO_PNR)/6_final.def \
		--spares 'spare_*' --limit $(ECO_COMPARE_LIMIT) --report $(ECO_PNR)/reports/cells_changed.txt

# Cell count seen to fail: one cell of the ECO layout moved by one site (with the all-layer
# stage's limit, 251 more)
ECO_SPOIL_COUNT = $(if $(filter eco_spares,$(ECO_STAGE)),1,251)

eco-compare-fails: $(ECO_PNR)/6_final.odb
	@mkdir -p $(ECO_PNR)/bad
	python3 scripts/spoil_layout.py move $(ECO_PNR)/6_final.def $(ECO_PNR)/bad/6_final.def $(ECO_SPOIL_COUNT)
	if python3 scripts/compare_layouts.py $(ECO_BASE)/6_final.def $(ECO_PNR)/bad/6_final.def \
		--spares 'spare_*' --limit $(ECO_COMPARE_LIMIT) > $(ECO_PNR)/bad/compare.log; then \
		echo "the cell count passed $(ECO_SPOIL_COUNT) more moved cells"; false; \
	else \
		grep 'compare: FAIL' $(ECO_PNR)/bad/compare.log; \
	fi

# Masks of the second stepping: each GDS layer of the superlayer, base against ECO
# The metal-only stage may change metal and via layers only. Front-end and contact layers
# (well to V0, the threshold and SRAM marks, the cell boundary) must stay as they are.
ECO_LAYER_PROPERTIES = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/KLayout/asap7.lyp
ECO_FRONT_LAYERS := 1 2 3 7 8 10 11 12 13 16 17 18 88 97 98 99 100 110
eco_masks = GDS_BASE=$(1) GDS_CHANGED=$(2) GDS_CELL=willet_sl GDS_LAYERS=$(ECO_LAYER_PROPERTIES) \
	GDS_FRONT="$(ECO_FRONT_LAYERS)" GDS_REPORT=$(3) $(4) $(KLAYOUT) -zz -r scripts/compare_gds_layers.py

.PHONY: eco-masks eco-masks-fails scan-flush-eco layout-check-eco
eco-masks: $(ECO_PNR)/6_final.gds
	$(call eco_masks,$(ECO_BASE)/6_final.gds,$(ECO_PNR)/6_final.gds,$(ECO_PNR)/reports/masks.txt,)

# Mask comparison seen to fail: the ECO's GDS with one square micron more of Active
eco-masks-fails: $(ECO_PNR)/6_final.gds
	@mkdir -p $(ECO_PNR)/bad
	if $(call eco_masks,$(ECO_BASE)/6_final.gds,$(ECO_PNR)/6_final.gds,$(ECO_PNR)/bad/masks.txt,GDS_SPOIL=11/0) \
		> $(ECO_PNR)/bad/masks.log 2>&1; then \
		echo "the mask comparison passed an ECO with a change on Active"; false; \
	else \
		grep 'gds compare: FAIL' $(ECO_PNR)/bad/masks.log; \
	fi

# Picture of the superlayer's spares after the ECO: used in red, unused in blue, ties in black,
# each cluster framed in green, the fitter's cells tinted
SPARE_PICTURE_LEFS = $(addprefix $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lef/,\
	asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
	fakeram7_128x64.lef fakeram_256x64.lef)

.PHONY: spare-picture
spare-picture: $(ECO_PNR)/spares.png

$(ECO_PNR)/spares.png: $(ECO_PNR)/6_final.odb scripts/spare_picture.py
	python3 scripts/spare_picture.py $(ECO_PNR)/6_final.def $@ --scale 4 --lef $(SPARE_PICTURE_LEFS)

# Scan flush and layout checks of the ECO layout
scan-flush-eco: $(ECO_PNR)/6_final.odb
	$(MAKE) --no-print-directory scan-flush-willet_sl FINAL_NETLIST_willet_sl=$(ECO_PNR)/6_final.v \
		SCAN_WORK_willet_sl=build/simchecks/scan_willet_sl_eco

layout-check-eco: $(ECO_PNR)/6_final.odb
	$(MAKE) --no-print-directory layout-check-willet_sl LAYOUT_DEF_willet_sl=$(ECO_PNR)/6_final.def \
		LAYOUT_CHECK_OUT=build/layoutcheck/eco

# Equivalence of the ECO's final netlist with the patched RTL, on the patched synthesis hints
eq-eco: $(ECO_PNR)/6_final.odb $(ECO_BUILD)/synth/willet_sl.v
	$(call prove_equal,willet_sl,$(ECO_PNR)/6_final.v,$(ECO_BUILD)/synth,$(ECO_PNR)/eq,$(ECO_RTL_SL),,$(willet_sl_CLOCKS))

# Equivalence seen to fail: the base's final netlist against the patched RTL
.PHONY: eq-eco-fails
eq-eco-fails: $(ECO_BUILD)/synth/willet_sl.v
	@mkdir -p $(ECO_PNR)/bad
	if $(MAKE) --no-print-directory eq-eco-base > $(ECO_PNR)/bad/eq.log 2>&1; then \
		echo "the equivalence proof passed the base netlist against the patched RTL"; false; \
	else \
		grep 'equivalence: willet_sl exit' $(ECO_PNR)/bad/eq.log; \
	fi

.PHONY: eq-eco-base
eq-eco-base:
	$(call prove_equal,willet_sl,$(ECO_BASE)/6_final.v,$(ECO_BUILD)/synth,$(ECO_PNR)/bad/eq,$(ECO_RTL_SL),,$(willet_sl_CLOCKS))

# The top with the ECO's superlayer
# Only the GDS merge is redone: it reads the top's own final DEF and the ingest partition's GDS
# as built for the base, and the ECO superlayer's abstract and GDS. The comparison with the base
# top's GDS lists the cells whose shapes differ, which must be the superlayer's alone.
ECO_TOP ?= build/willet_xt/eco
STRMCMP ?= strmcmp

$(ECO_TOP)/6_final.gds: build/willet_xt/pnr/6_final.def build/willet_ingest/pnr/6_final.gds \
		$(ECO_PNR)/6_final.gds $(ECO_PNR)/views_final.stamp flow/lib/merge_gds.py
	@mkdir -p $(@D)
	FLOW_LEVEL=willet_xt FLOW_OUT=$(ECO_TOP) FLOW_DEF=build/willet_xt/pnr/6_final.def \
		FLOW_VIEWS_willet_sl=$(ECO_PNR) FLOW_VIEWS_willet_ingest=build/willet_ingest/pnr \
		FLOW_HOME=$(or $(FLOW_HOME),/opt/orfs/flow) $(KLAYOUT) -zz -r flow/lib/merge_gds.py \
		> $(@D)/6_final_gds.log 2>&1 || (tail -20 $(@D)/6_final_gds.log; false)
	grep '^gds:' $(@D)/6_final_gds.log

.PHONY: eco-top eco-top-compare eco-top-compare-fails
eco-top: $(ECO_TOP)/6_final.gds
signoff-run-eco-willet_sl: $(ECO_PNR)/6_final.gds
signoff-run-eco-willet_xt: $(ECO_TOP)/6_final.gds

# Compare two top GDS files: cell willet_sl must differ, and nothing else
eco_top_compare = $(STRMCMP) -u -m 0 $(1) $(2) > $(3) 2>&1; \
	awk '/^ERROR: Layouts differ$$/ { next } / in cell willet_sl$$/ { changed = 1; next } \
		{ other = 1; print "compare: FAIL: " $$0 } \
		END { if (!changed) print "compare: FAIL: cell willet_sl is unchanged"; \
			if (other || !changed) exit 1; print "compare: PASS: only cell willet_sl differs" }' $(3)

eco-top-compare: $(ECO_TOP)/6_final.gds
	$(call eco_top_compare,build/willet_xt/pnr/6_final.gds,$(ECO_TOP)/6_final.gds,$(ECO_TOP)/compare.txt)

# Clock slew of the ECO layout at each corner and mode, each in a session of its own, with the
# patched constraints; the ECO keeps the tree, so this shows that its new cells leave the
# tree's pins within the limit
.PHONY: clock-slew-eco
clock-slew-eco: $(ECO_PNR)/6_final.odb
	$(foreach mode,$(CLOCK_SLEW_MODES),$(foreach corner,slow typical fast,\
		FLOW_STAGE=6_final FLOW_CORNER=$(corner) FLOW_MODE=$(mode) \
		FLOW_MODE_SDC=$(ECO_BUILD)/constraints/willet_sl.$(mode).sdc $(eco_env) \
		$(PNR) -threads $(FLOW_THREADS) -log $(ECO_PNR)/6_final_clock_$(mode)_$(corner).log \
		-exit flow/lib/stage_clock_slew.tcl > /dev/null &&)) \
	cat $(foreach mode,$(CLOCK_SLEW_MODES),$(foreach corner,slow typical fast,\
		$(ECO_PNR)/reports/6_final_clock_$(mode)_$(corner).summary))

# Top comparison seen to fail: the ECO top against itself
eco-top-compare-fails: $(ECO_TOP)/6_final.gds
	if $(call eco_top_compare,$(ECO_TOP)/6_final.gds,$(ECO_TOP)/6_final.gds,$(ECO_TOP)/compare_self.txt) \
		> $(ECO_TOP)/compare_self.log; then \
		echo "the top comparison passed a GDS against itself"; false; \
	else \
		grep 'compare: FAIL' $(ECO_TOP)/compare_self.log; \
	fi

# Every case on the patched RTL against the second stepping's records, in the simulator,
# at the core clock's period in the design description, as the sign-off's bench phase runs them
ECO_CASES ?= $(patsubst tests/cases/%/,%,$(sort $(wildcard tests/cases/*/)))
ECO_CASE_PERIOD = $(shell python3 -c 'import json, sys; \
	print(next(c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "clk"))' \
	designs/willet_xt.json)
ECO_SIM_RTL ?= $(ECO_RTL_SL)
ECO_SIM_OUT ?= $(ECO_BUILD)/bench
ECO_SIM_FILES = tb/willet_xt_tb.sv $(RTL_TOP) $(RTL_INGEST) $(ECO_SIM_RTL) $(SRAM_MODELS)

.PHONY: eco-cases $(addprefix eco-case-,$(ECO_CASES))
eco-cases: $(addprefix eco-case-,$(ECO_CASES))

$(addprefix eco-case-,$(ECO_CASES)): eco-case-%: $(ECO_BUILD)/patched.stamp
	@mkdir -p $(ECO_SIM_OUT)
	printf '%s\n' $(ECO_SIM_FILES) > $(ECO_SIM_OUT)/$*.f
	$(call simulate,$(ECO_SIM_OUT)/$*.f,willet_xt_tb,$(ECO_SIM_OUT)/$*.log,+test=$* +revision=eco +period_ns=$(ECO_CASE_PERIOD))
	grep '^BENCH PASS' $(ECO_SIM_OUT)/$*.log

# The latency case seen to fail with each edge of the window moved by one unit, in and out,
# on both sides of the wire
ECO_EDGE_WORK := $(ECO_BUILD)/edges

.PHONY: eco-window-fails
eco-window-fails: $(ECO_BUILD)/patched.stamp
	for edge in plus:17 plus:15 minus:17 minus:15; do \
		side=$${edge%%:*}; bound=$${edge#*:}; work=$(ECO_EDGE_WORK)/$$side$$bound; \
		if [ $$side = plus ]; then change="s/< 21.sd16)/< 21\x27sd$$bound)/"; \
		else change="s/> -21.sd16)/> -21\x27sd$$bound)/"; fi; \
		rm -rf $$work; mkdir -p $$work/rtl/sl; cp $(ECO_RTL_SL) $$work/rtl/sl/; \
		sed -i "$$change" $$work/rtl/sl/sl_fitter.v; \
		if cmp -s $$work/rtl/sl/sl_fitter.v $(ECO_BUILD)/rtl/sl/sl_fitter.v; then \
			echo "eco: the $$side$$bound edge left the fitter unchanged"; exit 1; \
		fi; \
		if $(MAKE) --no-print-directory eco-case-latency ECO_SIM_OUT=$$work \
			ECO_SIM_RTL="$(addprefix $$work/,$(RTL_SL))" > $$work/run.log 2>&1; then \
			echo "eco: the latency case passed the window edge moved to $$side$$bound"; exit 1; \
		fi; \
		grep -E '^FIGURE mismatches [1-9]' $$work/latency.log \
			|| { echo "eco: the $$side$$bound edge failed without mismatches"; exit 1; }; \
	done

# Design descriptions of the second stepping, on the patched copy, with every bench run
# compared with the second stepping's expected transfers
$(ECO_BUILD)/willet_sl.json $(ECO_BUILD)/willet_xt.json: $(ECO_BUILD)/%.json: designs/%.json \
		$(ECO_BUILD)/patched.stamp eco/design.py
	python3 eco/design.py $< $(ECO_BUILD) $@

# Sign-off of the second stepping: the eco variants read the design descriptions above,
# the patched constraints and synthesis, and the ECO layout
ECO_SIGNOFF_willet_sl = -D variant=eco -D design=$(ECO_BUILD)/willet_sl.json \
	-D constraints=$(ECO_BUILD)/constraints -D synth=$(ECO_BUILD)/synth -D build=$(ECO_LAYOUT)
ECO_SIGNOFF_willet_xt = -D variant=eco -D design=$(ECO_BUILD)/willet_xt.json -D sl_build=$(ECO_LAYOUT) \
	-D top_gds=$(ECO_TOP)/6_final.gds
ECO_SIGNOFF_OUT ?= build/signoff
ECO_BENCH_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: bench-eco signoff-run-eco-willet_sl signoff-run-eco-willet_xt
bench-eco: $(ECO_BUILD)/willet_sl.json $(ECO_BUILD)/willet_xt.json
	signoff run signoff/willet_sl.toml -j $(BENCH_JOBS) $(ECO_SIGNOFF_willet_sl) \
		--only $(ECO_BENCH_CHECKS) --out $(ECO_SIGNOFF_OUT)/willet_sl-eco-bench
	signoff run signoff/willet_xt.toml -j $(BENCH_JOBS) $(ECO_SIGNOFF_willet_xt) \
		--only $(ECO_BENCH_CHECKS) --out $(ECO_SIGNOFF_OUT)/willet_xt-eco-bench

signoff-run-eco-willet_sl signoff-run-eco-willet_xt: signoff-run-eco-%: $(ECO_BUILD)/%.json
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) $(ECO_SIGNOFF_$*) --out $(ECO_SIGNOFF_OUT)/$*-eco

# Final netlists for the gate-level simulations
FINAL_NETLIST_willet_sl ?= build/willet_sl/pnr/6_final.v
FINAL_NETLIST_willet_ingest ?= build/willet_ingest/pnr/6_final.v
FINAL_NETLIST_willet_xt ?= build/willet_xt/pnr/6_final.v

# Scan shift simulation of the final netlists
SCAN_LOG_willet_sl ?= build/willet_sl/pnr/2_1_gpl.log
SCAN_LOG_willet_ingest ?= build/willet_ingest/pnr/2_1_gpl.log
SCAN_LOG_willet_xt ?= build/willet_xt/pnr/2_1_gpl.log
SCAN_WORK_willet_sl ?= build/simchecks/scan_willet_sl
SCAN_WORK_willet_ingest ?= build/simchecks/scan_willet_ingest
SCAN_WORK_willet_xt ?= build/simchecks/scan_willet_xt
SCAN_PARTITIONS_willet_xt := willet_ingest willet_sl
SCAN_HOLD := rst_n=1 axi_rst_n=1

# Cell models: the platform's RVT models, with wrappers for the LVT and SLVT names
CELL_MODEL_DIR := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(sort $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_TT_*.v))
CELL_FLAVORS := build/simchecks/cell_flavors.v
SRAM_MODELS := tb/macros/fakeram7_128x64.v tb/macros/fakeram_256x64.v
GATE_MODELS := $(CELL_MODELS) $(CELL_FLAVORS) $(SRAM_MODELS)

$(CELL_FLAVORS): scripts/cell_flavors.py
	@mkdir -p $(@D)
	python3 scripts/cell_flavors.py $@ $(CELL_MODELS)

define scan_flush_rules
.PHONY: scan-flush-$(1)
scan-flush-$(1): $(CELL_FLAVORS)
	python3 scripts/scan_flush.py prepare --top $(1) --netlist $$(FINAL_NETLIST_$(1)) \
		$$(foreach partition,$$(SCAN_PARTITIONS_$(1)),--partition $$(partition)=$$(FINAL_NETLIST_$$(partition))) \
		$$(foreach level,$(1) $$(SCAN_PARTITIONS_$(1)),--log $$(level)=$$(SCAN_LOG_$$(level))) \
		--sdc constraints/$(1).shift.sdc $$(addprefix --hold ,$$(SCAN_HOLD)) \
		--models $$(GATE_MODELS) --out $$(SCAN_WORK_$(1))
	$$(call simulate_netlist,$$(SCAN_WORK_$(1))/files.f,scan_flush_tb,$$(SCAN_WORK_$(1))/sim.log)
	python3 scripts/scan_flush.py verdict --out $$(SCAN_WORK_$(1)) --sim-log $$(SCAN_WORK_$(1))/sim.log
endef
$(foreach level,$(LEVELS),$(eval $(call scan_flush_rules,$(level))))

# Scan flush seen to fail: two scan inputs swapped, then one scan enable tied low
# The first is found by the trace, the second only by the simulation.
.PHONY: scan-flush-fails
scan-flush-fails: $(CELL_FLAVORS)
	@mkdir -p build/simchecks/bad
	python3 scripts/break_scan_chain.py swap $(FINAL_NETLIST_willet_sl) build/simchecks/bad/swap.v
	if $(MAKE) --no-print-directory scan-flush-willet_sl FINAL_NETLIST_willet_sl=build/simchecks/bad/swap.v \
		SCAN_WORK_willet_sl=build/simchecks/bad/swap > build/simchecks/bad/swap.log 2>&1; then \
		echo "the scan flush passed a netlist with two scan inputs swapped"; false; \
	else \
		grep -E "scan flush: FAIL: (willet_sl chain [0-9]+:|[0-9]+ scan flops are off)" build/simchecks/bad/swap.log; \
	fi
	python3 scripts/break_scan_chain.py enable $(FINAL_NETLIST_willet_sl) build/simchecks/bad/enable.v
	if $(MAKE) --no-print-directory scan-flush-willet_sl FINAL_NETLIST_willet_sl=build/simchecks/bad/enable.v \
		SCAN_WORK_willet_sl=build/simchecks/bad/enable > build/simchecks/bad/enable.log 2>&1; then \
		echo "the scan flush passed a netlist with one scan enable tied low"; false; \
	else \
		grep -E "scan flush: FAIL: [0-9]+ of [0-9]+ chains wrong" build/simchecks/bad/enable.log; \
	fi

# Four-state check after reset, on the RTL and on the final netlists
XCHECK_TEST ?= latency
XCHECK_RTL_FILES ?= tb/willet_xt_xcheck.sv $(willet_xt_RTL) $(SRAM_MODELS)
XCHECK_NETLIST_FILES ?= tb/willet_xt_xcheck.sv $(foreach level,$(LEVELS),$(FINAL_NETLIST_$(level))) $(GATE_MODELS)
XCHECK_WORK ?= build/simchecks/xcheck
XCHECK_NETLIST_WORK ?= build/simchecks/xcheck_netlist

.PHONY: xcheck xcheck-netlist xcheck-fails
xcheck:
	@mkdir -p $(XCHECK_WORK)
	printf '%s\n' $(XCHECK_RTL_FILES) > $(XCHECK_WORK)/files.f
	$(call simulate,$(XCHECK_WORK)/files.f,willet_xt_xcheck,$(XCHECK_WORK)/sim.log,+test=$(XCHECK_TEST))
	grep '^xcheck: PASS' $(XCHECK_WORK)/sim.log

xcheck-netlist: $(CELL_FLAVORS)
	@mkdir -p $(XCHECK_NETLIST_WORK)
	printf '%s\n' $(XCHECK_NETLIST_FILES) > $(XCHECK_NETLIST_WORK)/files.f
	$(call simulate_netlist,$(XCHECK_NETLIST_WORK)/files.f,willet_xt_xcheck,$(XCHECK_NETLIST_WORK)/sim.log,+test=$(XCHECK_TEST))
	grep '^xcheck: PASS' $(XCHECK_NETLIST_WORK)/sim.log

# Four-state check seen to fail: the reset of the merger's output valid removed from a copy of the RTL
XCHECK_BAD_RTL := $(addprefix build/simchecks/bad_rtl/,$(notdir $(willet_xt_RTL)))

xcheck-fails:
	rm -rf build/simchecks/bad_rtl
	mkdir -p build/simchecks/bad_rtl build/simchecks/bad
	cp $(willet_xt_RTL) build/simchecks/bad_rtl/
	sed -i "/out_valid\[o\] <= 1'b0;/d" build/simchecks/bad_rtl/top_merger.v
	test "$$(diff rtl/top/top_merger.v build/simchecks/bad_rtl/top_merger.v | grep -c '^<')" = 1
	if $(MAKE) --no-print-directory xcheck XCHECK_WORK=build/simchecks/bad/xcheck \
		XCHECK_RTL_FILES="tb/willet_xt_xcheck.sv $(XCHECK_BAD_RTL) $(SRAM_MODELS)" \
		> build/simchecks/bad/xcheck.log 2>&1; then \
		echo "the four-state check passed an output valid without reset"; false; \
	else \
		grep -E "^UNKNOWN cycle [0-9]+:|xcheck: FAIL: [0-9]+ unknown" build/simchecks/bad/xcheck.log; \
	fi

# Checks of every landing
.PHONY: ci
ci:
	scripts/ci.sh

# Whole sign-off run of one level, on its final layout, with its figures written to runs/signoff.csv
SIGNOFF_RECORD ?= --record

.PHONY: $(addprefix signoff-run-,$(LEVELS))
$(addprefix signoff-run-,$(LEVELS)): signoff-run-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff/$*

# Every level from the sources to GDS, the sign-off command and the project's own checks
.PHONY: signoff
signoff:
	scripts/signoff.sh

# The same from the sources, with every sign-off run a release run against the record
.PHONY: release
release:
	SIGNOFF_RECORD=--release scripts/signoff.sh

# Flat timing across the hierarchy
# Each level's final netlist and parasitics from its whole sign-off run, the partitions' netlists
# as modules of the top. CORNER in a parasitics path stands for the corner of the session.
FLAT_TOP_RUN ?= build/signoff/willet_xt
FLAT_INGEST_RUN ?= build/signoff/willet_ingest
FLAT_SL_RUN ?= build/signoff/willet_sl
FLAT_TOP_NETLIST ?= $(FLAT_TOP_RUN)/layout/final.v
FLAT_TOP_SPEF ?= $(FLAT_TOP_RUN)/parasitics/CORNER.spef
FLAT_INGEST_NETLIST ?= $(FLAT_INGEST_RUN)/layout/final.v
FLAT_INGEST_SPEF ?= $(FLAT_INGEST_RUN)/parasitics/CORNER.spef
FLAT_SL_NETLIST ?= $(FLAT_SL_RUN)/layout/final.v
FLAT_SL_SPEF ?= $(FLAT_SL_RUN)/parasitics/CORNER.spef
FLAT_OUT ?= build/flattiming
FLAT_MODES := func shift
FLAT_CORNERS := SS FF

# Time one mode at one corner in a session of its own
# The sign-off's timer reads the port budgets' reference pin, so flat timing runs in it too.
# $(1) mode, $(2) corner, $(3) output folder, $(4) superlayer parasitics
STA ?= sta
flat_timing = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(3) FLAT_PERIOD=$(FLAT_PERIOD) \
	FLAT_SDC=constraints/willet_xt.$(1).sdc FLAT_EXTRA_SDC=constraints/willet_xt.flat.sdc \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(subst CORNER,$(2),$(FLAT_TOP_SPEF)) \
	FLAT_INGEST_NETLIST=$(FLAT_INGEST_NETLIST) \
	FLAT_INGEST_SPEF=$(subst CORNER,$(2),$(FLAT_INGEST_SPEF)) \
	FLAT_SL_NETLIST=$(FLAT_SL_NETLIST) FLAT_SL_SPEF=$(subst CORNER,$(2),$(4)) \
	$(STA) -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl

# The four sessions run side by side, FLAT_THREADS threads each (about 5 GB each).
# Each session's summary, not its exit status, decides; its log is printed once all have ended.
FLAT_THREADS ?= 3
.PHONY: flat-timing flat-timing-fails
flat-timing:
	@mkdir -p $(FLAT_OUT)
	@for mode in $(FLAT_MODES); do \
		for corner in $(FLAT_CORNERS); do \
			rm -f $(FLAT_OUT)/$${mode}_$${corner}.summary; \
			$(call flat_timing,$${mode},$${corner},$(FLAT_OUT),$(FLAT_SL_SPEF)) \
				> $(FLAT_OUT)/$${mode}_$${corner}.log 2>&1 & \
		done; \
	done; \
	wait
	@for mode in $(FLAT_MODES); do \
		for corner in $(FLAT_CORNERS); do \
			echo "== flat timing $$mode $$corner: $(FLAT_OUT)/$${mode}_$${corner}.log"; \
			cat $(FLAT_OUT)/$${mode}_$${corner}.log; \
		done; \
	done
	@echo; status=0; \
	for mode in $(FLAT_MODES); do \
		for corner in $(FLAT_CORNERS); do \
			summary=$(FLAT_OUT)/$${mode}_$${corner}.summary; \
			cat $$summary 2>/dev/null || echo "flat timing $$mode $$corner: no result"; \
			grep -q '; PASS$$' $$summary 2>/dev/null || status=1; \
		done; \
	done; \
	exit $$status

# Flat timing of the 1.125 GHz part: the same layouts and constraints, with the core period
# that the constraints take from clk_period set to 888.9 ps
FLAT_PERIOD ?=
FLAT_PERIOD_1125 := 888.9

.PHONY: flat-timing-1125 flat-timing-eco-1125
flat-timing-1125:
	$(MAKE) --no-print-directory flat-timing FLAT_PERIOD=$(FLAT_PERIOD_1125) FLAT_OUT=$(FLAT_OUT)/1125

flat-timing-eco-1125:
	$(MAKE) --no-print-directory flat-timing-eco FLAT_PERIOD=$(FLAT_PERIOD_1125) FLAT_OUT=$(FLAT_OUT)/1125

# Flat timing of the second stepping: the ECO superlayer's netlist and parasitics under the
# top's eco run, the ingest partition as signed off for the base
.PHONY: flat-timing-eco
flat-timing-eco:
	$(MAKE) --no-print-directory flat-timing FLAT_TOP_RUN=$(ECO_SIGNOFF_OUT)/willet_xt-eco \
		FLAT_SL_RUN=$(ECO_SIGNOFF_OUT)/willet_sl-eco FLAT_OUT=$(FLAT_OUT)/eco

# Flat timing seen to fail: the superlayer's parasitics tripled, then 100 of its nets left out,
# then the ingest's given in their place
FLAT_BAD_SL_SPEF := $(subst CORNER,SS,$(FLAT_SL_SPEF))

flat-timing-fails:
	@mkdir -p $(FLAT_OUT)/bad/scaled $(FLAT_OUT)/bad/cut $(FLAT_OUT)/bad/swapped
	python3 scripts/scale_spef.py --scale 3 $(FLAT_BAD_SL_SPEF) $(FLAT_OUT)/bad/scaled/willet_sl.spef
	if $(call flat_timing,func,SS,$(FLAT_OUT)/bad/scaled,$(FLAT_OUT)/bad/scaled/willet_sl.spef) \
		> $(FLAT_OUT)/bad/scaled/run.out 2>&1; then \
		echo "flat timing passed a superlayer with three times its parasitics"; false; \
	else \
		grep 'FAILED: setup' $(FLAT_OUT)/bad/scaled/func_SS.rpt; \
	fi
	python3 scripts/scale_spef.py --drop 100 $(FLAT_BAD_SL_SPEF) $(FLAT_OUT)/bad/cut/willet_sl.spef
	if $(call flat_timing,func,SS,$(FLAT_OUT)/bad/cut,$(FLAT_OUT)/bad/cut/willet_sl.spef) \
		> $(FLAT_OUT)/bad/cut/run.out 2>&1; then \
		echo "flat timing passed a superlayer with 100 nets missing"; false; \
	else \
		grep 'have no parasitics' $(FLAT_OUT)/bad/cut/func_SS.rpt; \
	fi
	if $(call flat_timing,func,SS,$(FLAT_OUT)/bad/swapped,$(FLAT_INGEST_SPEF)) \
		> $(FLAT_OUT)/bad/swapped/run.out 2>&1; then \
		echo "flat timing passed the ingest's parasitics as the superlayer's"; false; \
	else \
		grep 'not of willet_sl' $(FLAT_OUT)/bad/swapped/func_SS.rpt; \
	fi

# Routed layout checks seen to fail
# The superlayer partition gets a cell and an M3 wire in its hole, a pin on the wrong edge
# and SLVT in place of every LVT cell, and its layout before the spares (5_fill) stands in for
# the final one; the top gets a superlayer partition clocked 200 ps
# late, and the clock slew check a clock-path limit of 10 ps.
LAYOUT_BAD := build/layoutcheck/bad

.PHONY: layout-check-fails
layout-check-fails: port-clock-willet_sl port-clock-willet_ingest
	mkdir -p $(LAYOUT_BAD)/clock/willet_xt $(LAYOUT_BAD)/clock/willet_sl $(LAYOUT_BAD)/clock/willet_ingest $(LAYOUT_BAD)/slew
	python3 scripts/move_into_hole.py $(LAYOUT_DEF_willet_sl) $(LAYOUT_BAD)/cell.def
	for kind in wire pin slvt; do \
		python3 scripts/spoil_layout.py $$kind $(LAYOUT_DEF_willet_sl) $(LAYOUT_BAD)/$$kind.def || exit 1; \
	done
	cp $(dir $(LAYOUT_DEF_willet_sl))5_fill.def $(LAYOUT_BAD)/nospare.def
	for case in cell:keepout_cells wire:keepout_wiring pin:pin_sides slvt:slvt_share nospare:spare_area; do \
		kind=$${case%%:*}; item=$${case#*:}; \
		if CHECK_LEVEL=willet_sl CHECK_DEF=$(LAYOUT_BAD)/$$kind.def $(PNR) -threads $(FLOW_THREADS) \
			-exit scripts/check_layout.tcl > $(LAYOUT_BAD)/$$kind.log 2>&1; then \
			echo "the layout check passed the $$kind case"; exit 1; \
		fi; \
		grep "FAIL $$item" $(LAYOUT_BAD)/$$kind.log || { echo "the $$kind case failed, but not on $$item"; exit 1; }; \
	done
	cp $(LAYOUT_CHECK_OUT)/willet_ingest/port_clock_slow.txt $(LAYOUT_BAD)/clock/willet_ingest/
	awk '$$1 == "clock" { for (field = 4; field <= NF; field += 2) $$field += 200 } { print }' \
		$(LAYOUT_CHECK_OUT)/willet_sl/port_clock_slow.txt \
		> $(LAYOUT_BAD)/clock/willet_sl/port_clock_slow.txt
	if $(call port_clock_env,willet_xt) FLOW_OUT=$(LAYOUT_BAD)/clock/willet_xt CHECK_CORNER=slow \
		$(PNR) -threads $(FLOW_THREADS) -exit scripts/check_port_clock.tcl > $(LAYOUT_BAD)/clock.log 2>&1; then \
		echo "the clock check passed a partition clocked 200 ps late"; false; \
	fi
	grep "FAIL level_skew_slow" $(LAYOUT_BAD)/clock.log
	ln -sf $(abspath $(basename $(LAYOUT_DEF_willet_sl)).odb) $(LAYOUT_BAD)/slew/6_final.odb
	ln -sf $(abspath $(basename $(LAYOUT_DEF_willet_sl)).spef) $(LAYOUT_BAD)/slew/6_final.spef
	(cat constraints/willet_sl.func.sdc; printf '\n# Clock-path slew\nset_max_transition 10 -clock_path [get_clocks clk]\n') \
		> $(LAYOUT_BAD)/slew/willet_sl.func.sdc
	if FLOW_STAGE=6_final FLOW_CORNER=slow FLOW_MODE=func FLOW_MODE_SDC=$(LAYOUT_BAD)/slew/willet_sl.func.sdc \
		FLOW_LEVEL=willet_sl FLOW_OUT=$(LAYOUT_BAD)/slew FLOW_THREADS=$(FLOW_THREADS) FLOW_SDC=constraints/willet_sl.func.sdc \
		$(PNR) -threads $(FLOW_THREADS) -exit flow/lib/stage_clock_slew.tcl > $(LAYOUT_BAD)/slew.log 2>&1; then \
		echo "the clock slew check passed a 10 ps clock-path limit"; false; \
	fi
	grep "FAILED: clock slew" $(LAYOUT_BAD)/slew.log

# Hand-off views of both revisions
include flow/handoff.mk
