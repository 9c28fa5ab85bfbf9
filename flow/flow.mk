# Physical design through placement
#
# The top Makefile includes tools/tools.mk, which sets PNR, before this file.

FLOW_THREADS ?= $(or $(TOOL_THREADS),4)
OPENROAD ?= openroad
FLOW_LEVELS := willet_sl willet_ingest willet_xt

flow_netlist = $(or $(NETLIST_$(1)),build/$(1)/synth/$(1).v)
flow_sdc = $(or $(SDC_$(1)),constraints/$(1).func.sdc)
flow_scripts = $(wildcard flow/lib/*.tcl flow/$(1)/*.tcl)
flow_env = FLOW_LEVEL=$(1) FLOW_OUT=build/$(1)/pnr FLOW_THREADS=$(FLOW_THREADS) \
	FLOW_NETLIST=$(call flow_netlist,$(1)) FLOW_SDC=$(call flow_sdc,$(1))
flow_run = $(if $(PNR),,$(error PNR is not set: include tools/tools.mk)) \
	$(call flow_env,$(1)) $(PNR) -threads $(FLOW_THREADS) -log build/$(1)/pnr/$(2).log -exit flow/lib/stage_$(3).tcl

# Partition views that the top reads
flow_views = build/willet_sl/pnr/willet_sl.lef build/willet_ingest/pnr/willet_ingest.lef
flow_inputs_willet_xt = $(flow_views)

define flow_level_rules
build/$(1)/pnr/1_floorplan.odb: $(call flow_netlist,$(1)) $(call flow_sdc,$(1)) $(call flow_scripts,$(1)) $(flow_inputs_$(1))
	@mkdir -p build/$(1)/pnr
	$(call flow_run,$(1),1_floorplan,floorplan)

build/$(1)/pnr/2_1_gpl.odb: build/$(1)/pnr/1_floorplan.odb
	$(call flow_run,$(1),2_1_gpl,gpl)

build/$(1)/pnr/2_place.odb: build/$(1)/pnr/2_1_gpl.odb
	$(call flow_run,$(1),2_place,place)

build/$(1)/pnr/$(1).png: build/$(1)/pnr/2_place.odb flow/lib/picture.tcl flow/lib/palette_png.py
	FLOW_LEVEL=$(1) FLOW_DEF=build/$(1)/pnr/2_place.def FLOW_PNG=build/$(1)/pnr/$(1)_full.png \
		QT_QPA_PLATFORM=offscreen $(OPENROAD) -threads $(FLOW_THREADS) -exit flow/lib/picture.tcl
	python3 flow/lib/palette_png.py build/$(1)/pnr/$(1)_full.png $$@

build/$(1)/pnr/$(1).lef: build/$(1)/pnr/2_place.odb
	$(call flow_run,$(1),views_lef,views)
	FLOW_CORNER=slow $(call flow_run,$(1),views_slow,views)
	FLOW_CORNER=typical $(call flow_run,$(1),views_typical,views)
	FLOW_CORNER=fast $(call flow_run,$(1),views_fast,views)

.PHONY: floorplan-$(1) gpl-$(1) place-$(1) picture-$(1) views-$(1) check-$(1) check-gpl-$(1)
floorplan-$(1): build/$(1)/pnr/1_floorplan.odb
gpl-$(1): build/$(1)/pnr/2_1_gpl.odb
place-$(1): build/$(1)/pnr/2_place.odb build/$(1)/pnr/$(1).png
picture-$(1): build/$(1)/pnr/$(1).png
views-$(1): build/$(1)/pnr/$(1).lef

check-$(1): build/$(1)/pnr/2_place.odb
	CHECK_LEVEL=$(1) CHECK_DEF=build/$(1)/pnr/2_place.def $(OPENROAD) -exit scripts/check_floorplan.tcl

check-gpl-$(1): build/$(1)/pnr/2_1_gpl.odb
	CHECK_LEVEL=$(1) CHECK_DEF=build/$(1)/pnr/2_1_gpl.def $(OPENROAD) -exit scripts/check_floorplan.tcl
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level_rules,$(level))))

# Outline that a partition's netlist needs at its target utilization
define flow_size_rules
.PHONY: size-$(1)
size-$(1): $(call flow_netlist,$(1))
	@mkdir -p build/$(1)/pnr
	$(call flow_run,$(1),size,size)
endef

$(foreach level,willet_sl willet_ingest,$(eval $(call flow_size_rules,$(level))))

# The main partition through global placement, with its checks, for CI
.PHONY: flow-ci
flow-ci: check-gpl-willet_sl
