# Physical design from the netlist to GDS
#
# The top Makefile includes tools/tools.mk, which sets PNR, before this file.

FLOW_THREADS ?= $(or $(TOOL_THREADS),4)
OPENROAD ?= openroad
FLOW_LEVELS := willet_sl willet_ingest willet_xt

flow_netlist = $(or $(NETLIST_$(1)),build/$(1)/synth/$(1).v)
flow_sdc = $(or $(SDC_$(1)),constraints/$(1).func.sdc)
flow_scripts = $(filter-out $(eco_scripts),$(wildcard flow/lib/*.tcl flow/$(1)/*.tcl))
eco_scripts := flow/lib/stage_eco.tcl flow/lib/stage_eco_spares.tcl flow/lib/eco_common.tcl
flow_env = FLOW_LEVEL=$(1) FLOW_OUT=build/$(1)/pnr FLOW_THREADS=$(FLOW_THREADS) \
	FLOW_NETLIST=$(call flow_netlist,$(1)) FLOW_SDC=$(call flow_sdc,$(1))
flow_run = $(if $(PNR),,$(error PNR is not set: include tools/tools.mk)) \
	$(call flow_env,$(1)) $(PNR) -threads $(FLOW_THREADS) -log build/$(1)/pnr/$(2).log -exit flow/lib/stage_$(3).tcl

# Partition views that the top is laid out against, written from the routed partitions
# The superlayer's come from its layout before the spare cells (5_fill), in pnr/impl.
flow_views = build/willet_sl/pnr/impl/views.stamp build/willet_ingest/pnr/views_final.stamp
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

# Routed plan of a level: partitions as outlines with their SRAMs and holes, straps left out
build/$(1)/pnr/$(1)_plan.png: build/$(1)/pnr/6_final.odb flow/lib/picture.tcl flow/lib/palette_png.py
	FLOW_PICTURE_PLAN=1 FLOW_LEVEL=$(1) FLOW_DEF=build/$(1)/pnr/6_final.def FLOW_PNG=build/$(1)/pnr/$(1)_plan_full.png \
		QT_QPA_PLATFORM=offscreen $(OPENROAD) -threads $(FLOW_THREADS) -exit flow/lib/picture.tcl
	python3 flow/lib/palette_png.py build/$(1)/pnr/$(1)_plan_full.png $$@

.PHONY: floorplan-$(1) gpl-$(1) place-$(1) picture-$(1) plan-picture-$(1) check-$(1) check-gpl-$(1)
plan-picture-$(1): build/$(1)/pnr/$(1)_plan.png
floorplan-$(1): build/$(1)/pnr/1_floorplan.odb
gpl-$(1): build/$(1)/pnr/2_1_gpl.odb
place-$(1): build/$(1)/pnr/2_place.odb build/$(1)/pnr/$(1).png
picture-$(1): build/$(1)/pnr/$(1).png

check-$(1): build/$(1)/pnr/2_place.odb
	CHECK_LEVEL=$(1) CHECK_DEF=build/$(1)/pnr/2_place.def $(OPENROAD) -exit scripts/check_floorplan.tcl

check-gpl-$(1): build/$(1)/pnr/2_1_gpl.odb
	CHECK_LEVEL=$(1) CHECK_DEF=build/$(1)/pnr/2_1_gpl.def $(OPENROAD) -exit scripts/check_floorplan.tcl
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level_rules,$(level))))

# Clock tree, routing and the final layout of each level
# The top's GDS takes in each partition's.
flow_gds_inputs_willet_xt = build/willet_sl/pnr/6_final.gds build/willet_ingest/pnr/6_final.gds

KLAYOUT ?= klayout
CLOCK_SLEW_MODES := func shift
flow_gds_env = FLOW_LEVEL=$(1) FLOW_OUT=build/$(1)/pnr FLOW_HOME=$(or $(FLOW_HOME),/opt/orfs/flow)

define flow_route_rules
build/$(1)/pnr/3_cts.odb: build/$(1)/pnr/2_place.odb flow/lib/stage_cts.tcl flow/lib/clock_tree.tcl flow/$(1)/clock.tcl
	$(call flow_run,$(1),3_cts,cts)

build/$(1)/pnr/4_grt.odb: build/$(1)/pnr/3_cts.odb flow/lib/stage_grt.tcl
	$(call flow_run,$(1),4_grt,grt)

build/$(1)/pnr/5_route.odb: build/$(1)/pnr/4_grt.odb flow/lib/stage_route.tcl
	$(call flow_run,$(1),5_route,route)

build/$(1)/pnr/6_final.odb: build/$(1)/pnr/5_route.odb flow/lib/stage_finish.tcl
	$(call flow_run,$(1),6_final,finish)

build/$(1)/pnr/6_final.gds: build/$(1)/pnr/6_final.odb flow/lib/merge_gds.py $(flow_gds_inputs_$(1))
	$(call flow_gds_env,$(1)) $(KLAYOUT) -zz -r flow/lib/merge_gds.py > build/$(1)/pnr/6_final_gds.log 2>&1 \
		|| (tail -20 build/$(1)/pnr/6_final_gds.log; false)
	grep '^gds:' build/$(1)/pnr/6_final_gds.log

# Clock slew at each corner and mode, in a session of its own
build/$(1)/pnr/reports/%.clock_slew.rpt: build/$(1)/pnr/%.odb flow/lib/stage_clock_slew.tcl \
		$(foreach mode,$(CLOCK_SLEW_MODES),constraints/$(1).$(mode).sdc)
	$(foreach mode,$(CLOCK_SLEW_MODES),$(foreach corner,slow typical fast,\
		FLOW_STAGE=$$* FLOW_CORNER=$(corner) FLOW_MODE=$(mode) FLOW_MODE_SDC=constraints/$(1).$(mode).sdc \
		$(call flow_run,$(1),$$*_clock_$(mode)_$(corner),clock_slew)
	))cat $(foreach mode,$(CLOCK_SLEW_MODES),$(foreach corner,slow typical fast,\
		build/$(1)/pnr/reports/$$*_clock_$(mode)_$(corner).summary)) > $$@

.PHONY: cts-$(1) grt-$(1) route-$(1) final-$(1) gds-$(1) clock-slew-$(1)
cts-$(1): build/$(1)/pnr/3_cts.odb
grt-$(1): build/$(1)/pnr/4_grt.odb
route-$(1): build/$(1)/pnr/5_route.odb
final-$(1): build/$(1)/pnr/6_final.odb build/$(1)/pnr/6_final.gds
gds-$(1): build/$(1)/pnr/6_final.gds
clock-slew-$(1): build/$(1)/pnr/reports/6_final.clock_slew.rpt
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_route_rules,$(level))))

# Partition views from the routed layout
# The top and its sign-off read them. The placed views were dropped, because they took the
# same names and a rebuilt placement wrote them over the routed ones.
define flow_final_view_rules
build/$(1)/pnr/views_final.stamp: build/$(1)/pnr/6_final.odb flow/lib/stage_final_views.tcl
	$(call flow_run,$(1),views_final_lef,final_views)
	FLOW_CORNER=slow $(call flow_run,$(1),views_final_slow,final_views)
	FLOW_CORNER=typical $(call flow_run,$(1),views_final_typical,final_views)
	FLOW_CORNER=fast $(call flow_run,$(1),views_final_fast,final_views)
	touch $$@

.PHONY: final-views-$(1) views-$(1)
final-views-$(1) views-$(1): build/$(1)/pnr/views_final.stamp
endef

$(foreach level,willet_sl willet_ingest,$(eval $(call flow_final_view_rules,$(level))))

# Superlayer views from its layout before the spare cells, which the finish stage writes
# beside the final layout
build/willet_sl/pnr/5_fill.odb: build/willet_sl/pnr/6_final.odb
	test -f $@ && touch $@

build/willet_sl/pnr/impl/views.stamp: build/willet_sl/pnr/5_fill.odb flow/lib/stage_final_views.tcl
	@mkdir -p $(@D)
	FLOW_VIEW_STAGE=5_fill FLOW_VIEW_OUT=$(@D) $(call flow_run,willet_sl,views_impl_lef,final_views)
	FLOW_VIEW_STAGE=5_fill FLOW_VIEW_OUT=$(@D) FLOW_CORNER=slow $(call flow_run,willet_sl,views_impl_slow,final_views)
	FLOW_VIEW_STAGE=5_fill FLOW_VIEW_OUT=$(@D) FLOW_CORNER=typical $(call flow_run,willet_sl,views_impl_typical,final_views)
	FLOW_VIEW_STAGE=5_fill FLOW_VIEW_OUT=$(@D) FLOW_CORNER=fast $(call flow_run,willet_sl,views_impl_fast,final_views)
	touch $@

.PHONY: impl-views-willet_sl
impl-views-willet_sl: build/willet_sl/pnr/impl/views.stamp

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

# Checks of the routed layouts
# Each level's DEF can be replaced by setting LAYOUT_DEF_LEVEL; its SPEF is read beside it.
LAYOUT_CHECK_OUT := build/layoutcheck
$(foreach level,$(FLOW_LEVELS),$(eval LAYOUT_DEF_$(level) ?= build/$(level)/pnr/6_final.def))

layout_check_env = CHECK_LEVEL=$(1) CHECK_DEF=$(LAYOUT_DEF_$(1)) \
	CHECK_DEF_willet_sl=$(LAYOUT_DEF_willet_sl) CHECK_DEF_willet_ingest=$(LAYOUT_DEF_willet_ingest)
port_clock_env = FLOW_LEVEL=$(1) FLOW_OUT=$(LAYOUT_CHECK_OUT)/$(1) FLOW_THREADS=$(FLOW_THREADS) \
	FLOW_SDC=constraints/$(1).func.sdc CHECK_DEF=$(LAYOUT_DEF_$(1))

define layout_check_rules
.PHONY: port-clock-$(1) layout-check-$(1)
port-clock-$(1):
	@mkdir -p $(LAYOUT_CHECK_OUT)/$(1)
	status=0; \
	for corner in slow fast; do \
		$(call port_clock_env,$(1)) CHECK_CORNER=$$$$corner $(PNR) -threads $(FLOW_THREADS) \
			-exit scripts/check_port_clock.tcl > $(LAYOUT_CHECK_OUT)/$(1)/port_clock_$$$$corner.log 2>&1 || status=1; \
		grep -h '^check: \|^flow: ' $(LAYOUT_CHECK_OUT)/$(1)/port_clock_$$$$corner.log; \
	done; \
	exit $$$$status

layout-check-$(1): $(layout_check_partitions_$(1))
	@mkdir -p $(LAYOUT_CHECK_OUT)/$(1)
	status=0; \
	$(call layout_check_env,$(1)) $(PNR) -threads $(FLOW_THREADS) -exit scripts/check_layout.tcl \
		> $(LAYOUT_CHECK_OUT)/$(1)/layout.log 2>&1 || status=1; \
	grep -h '^check: ' $(LAYOUT_CHECK_OUT)/$(1)/layout.log; \
	$(MAKE) --no-print-directory port-clock-$(1) || status=1; \
	exit $$$$status
endef

# The top's clock check reads each partition's clock figures at the same corner.
layout_check_partitions_willet_xt := port-clock-willet_sl port-clock-willet_ingest

$(foreach level,$(FLOW_LEVELS),$(eval $(call layout_check_rules,$(level))))

# ECO stages on a routed base layout, each writing into a folder of its own
# The Makefile sets ECO_BUILD, ECO_LAYOUT, ECO_BASE and ECO_SDC before it calls these.
eco_env = FLOW_LEVEL=willet_sl FLOW_OUT=$(ECO_LAYOUT)/pnr FLOW_THREADS=$(FLOW_THREADS) FLOW_BASE=$(ECO_BASE) \
	FLOW_NETLIST=$(ECO_BUILD)/synth/willet_sl.v FLOW_SDC=$(ECO_SDC) FLOW_ECO_PATCH=$(ECO_LAYOUT)/pnr/eco.patch
eco_run = $(if $(PNR),,$(error PNR is not set: include tools/tools.mk)) \
	$(eco_env) $(PNR) -threads $(FLOW_THREADS) -log $(ECO_LAYOUT)/pnr/$(1).log -exit flow/lib/stage_$(2).tcl
