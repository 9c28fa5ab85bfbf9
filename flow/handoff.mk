# Hand-off views of both revisions
#
# The Makefile includes this file after its second stepping settings (ECO_BUILD, ECO_LAYOUT,
# ECO_SIGNOFF_OUT), and tools/tools.mk sets PNR.

HANDOFF_OUT ?= build/handoff
HANDOFF_CORNERS := slow typical fast

# Base revision: each level's final layout and its whole sign-off run
HANDOFF_BASE_RUNS ?= build/signoff
HANDOFF_RUN_base_willet_sl ?= $(HANDOFF_BASE_RUNS)/willet_sl
HANDOFF_RUN_base_willet_ingest ?= $(HANDOFF_BASE_RUNS)/willet_ingest
HANDOFF_RUN_base_willet_xt ?= $(HANDOFF_BASE_RUNS)/willet_xt

handoff_sources_base := \
	willet_sl.layout=build/willet_sl/pnr willet_sl.gds=build/willet_sl/pnr/6_final.gds \
	willet_sl.views=build/willet_sl/pnr willet_sl.pins=build/willet_sl/pnr/pins.txt \
	willet_sl.run=$(HANDOFF_RUN_base_willet_sl) willet_sl.sdc=constraints \
	willet_ingest.layout=build/willet_ingest/pnr willet_ingest.gds=build/willet_ingest/pnr/6_final.gds \
	willet_ingest.views=build/willet_ingest/pnr willet_ingest.pins=build/willet_ingest/pnr/pins.txt \
	willet_ingest.run=$(HANDOFF_RUN_base_willet_ingest) willet_ingest.sdc=constraints \
	willet_xt.layout=build/willet_xt/pnr willet_xt.gds=build/willet_xt/pnr/6_final.gds \
	willet_xt.run=$(HANDOFF_RUN_base_willet_xt) willet_xt.sdc=constraints

# Second stepping: the superlayer's ECO layout and its patched constraints, the ingest
# partition and the top's own layout as in the base, and the top's GDS merged again with the
# ECO superlayer. The superlayer keeps the base pin order, which is checked against its ECO DEF.
HANDOFF_ECO_SL ?= $(ECO_LAYOUT)/pnr
HANDOFF_ECO_TOP ?= build/willet_xt/eco
HANDOFF_ECO_SDC ?= $(ECO_BUILD)/constraints
HANDOFF_ECO_RUNS ?= $(ECO_SIGNOFF_OUT)
HANDOFF_RUN_eco_willet_sl ?= $(HANDOFF_ECO_RUNS)/willet_sl-eco
HANDOFF_RUN_eco_willet_ingest ?= $(HANDOFF_RUN_base_willet_ingest)
HANDOFF_RUN_eco_willet_xt ?= $(HANDOFF_ECO_RUNS)/willet_xt-eco

handoff_sources_eco := \
	willet_sl.layout=$(HANDOFF_ECO_SL) willet_sl.gds=$(HANDOFF_ECO_SL)/6_final.gds \
	willet_sl.views=$(HANDOFF_ECO_SL) willet_sl.pins=build/willet_sl/pnr/pins.txt \
	willet_sl.run=$(HANDOFF_RUN_eco_willet_sl) willet_sl.sdc=$(HANDOFF_ECO_SDC) \
	willet_ingest.layout=build/willet_ingest/pnr willet_ingest.gds=build/willet_ingest/pnr/6_final.gds \
	willet_ingest.views=build/willet_ingest/pnr willet_ingest.pins=build/willet_ingest/pnr/pins.txt \
	willet_ingest.run=$(HANDOFF_RUN_eco_willet_ingest) willet_ingest.sdc=constraints \
	willet_xt.layout=build/willet_xt/pnr willet_xt.gds=$(HANDOFF_ECO_TOP)/6_final.gds \
	willet_xt.run=$(HANDOFF_RUN_eco_willet_xt) willet_xt.sdc=constraints
handoff_hint_eco := the second stepping is read from HANDOFF_ECO_SL=$(HANDOFF_ECO_SL), \
	HANDOFF_ECO_TOP=$(HANDOFF_ECO_TOP), HANDOFF_ECO_SDC=$(HANDOFF_ECO_SDC) and the runs \
	HANDOFF_RUN_eco_willet_sl=$(HANDOFF_RUN_eco_willet_sl) and HANDOFF_RUN_eco_willet_xt=$(HANDOFF_RUN_eco_willet_xt); \
	build the ECO and run its sign-off first, or set these

# Write one of the top's views from its handed-off database
# $(1) revision, $(2) log name
handoff_view_run = $(if $(PNR),,$(error PNR is not set: include tools/tools.mk)) \
	FLOW_LEVEL=willet_xt FLOW_OUT=$(HANDOFF_OUT)/$(1)/work FLOW_THREADS=$(FLOW_THREADS) \
	FLOW_DATABASE=$(HANDOFF_OUT)/$(1)/willet_xt/willet_xt.odb FLOW_VIEW_DIR=$(HANDOFF_OUT)/$(1)/willet_xt \
	$(PNR) -threads $(FLOW_THREADS) -log $(HANDOFF_OUT)/$(1)/work/$(2).log -exit flow/lib/stage_handoff_views.tcl

# Collect and check the views, write the top's abstract and timing views, then list them all
# The top's Liberty is written one corner per session, from the top's own SPEF and the
# partitions' Liberty of the same corner, and from its functional constraints.
define handoff_rules
.PHONY: handoff-$(1) handoff-views-$(1)
handoff-$(1):
	@mkdir -p $(HANDOFF_OUT)/$(1)
	python3 scripts/handoff.py collect --revision $(1) --out $(HANDOFF_OUT)/$(1) --top willet_xt \
		$(if $(handoff_hint_$(1)),--hint "$(strip $(handoff_hint_$(1)))") $(handoff_sources_$(1))
	$(MAKE) --no-print-directory handoff-views-$(1)
	python3 scripts/handoff.py manifest --out $(HANDOFF_OUT)/$(1)

handoff-views-$(1): $(HANDOFF_OUT)/$(1)/willet_xt/willet_xt.lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/$(1)/willet_xt/willet_xt_$(corner).lib)

$(HANDOFF_OUT)/$(1)/willet_xt/willet_xt.lef: $(HANDOFF_OUT)/$(1)/work/collected.csv flow/lib/stage_handoff_views.tcl
	$(call handoff_view_run,$(1),willet_xt_lef)

$(HANDOFF_OUT)/$(1)/willet_xt/willet_xt_%.lib: $(HANDOFF_OUT)/$(1)/work/collected.csv flow/lib/stage_handoff_views.tcl
	FLOW_CORNER=$$* FLOW_SPEF=$(HANDOFF_OUT)/$(1)/willet_xt/willet_xt_$$*.spef \
		FLOW_SDC=$(HANDOFF_OUT)/$(1)/willet_xt/willet_xt.func.sdc \
		FLOW_EXTRA_LIBS="$(HANDOFF_OUT)/$(1)/willet_sl/willet_sl_$$*.lib $(HANDOFF_OUT)/$(1)/willet_ingest/willet_ingest_$$*.lib" \
		$(call handoff_view_run,$(1),willet_xt_$$*)
endef
$(foreach revision,base eco,$(eval $(call handoff_rules,$(revision))))

.PHONY: handoff
handoff: handoff-base handoff-eco

# Hand-off checks seen to fail: a pin moved by 1 um in the superlayer's pin order, the
# ingest's sign-off run given as the superlayer's, one superlayer cell of another size in the
# netlist, and a second stepping with no ECO layout
HANDOFF_BAD := $(HANDOFF_OUT)/bad
handoff_bad_collect = python3 scripts/handoff.py collect --revision base --out $(HANDOFF_BAD)/out --top willet_xt \
	$(handoff_sources_base) $(1) > $(HANDOFF_BAD)/$(2).log 2>&1

.PHONY: handoff-fails
handoff-fails:
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)/layout
	awk '!moved && /^place_pin/ { $$7 = "{" (substr($$7, 2) + 1); moved = 1 } { print }' \
		build/willet_sl/pnr/pins.txt > $(HANDOFF_BAD)/pins.txt
	if $(call handoff_bad_collect,willet_sl.pins=$(HANDOFF_BAD)/pins.txt,pins); then \
		echo "the hand-off passed a pin moved by 1 um"; false; \
	else \
		grep "FAILED: willet_sl: 1 pins differ from the pin-order file" $(HANDOFF_BAD)/pins.log; \
	fi
	if $(call handoff_bad_collect,willet_sl.run=$(HANDOFF_RUN_base_willet_ingest),run); then \
		echo "the hand-off passed the ingest's sign-off run as the superlayer's"; false; \
	else \
		grep "FAILED: willet_sl: .*6_final.def is not the file that sign-off run" $(HANDOFF_BAD)/run.log; \
	fi
	for view in odb def gds; do ln -s $(abspath build/willet_sl/pnr/6_final.$$view) $(HANDOFF_BAD)/layout/; done
	sed '0,/^ INVx1_ASAP7_75t_R /s// INVx2_ASAP7_75t_R /' build/willet_sl/pnr/6_final.v > $(HANDOFF_BAD)/layout/6_final.v
	if $(call handoff_bad_collect,willet_sl.layout=$(HANDOFF_BAD)/layout,netlist); then \
		echo "the hand-off passed a netlist with one cell resized"; false; \
	else \
		grep "FAILED: willet_sl: the netlist is not the routed DEF's: 0 cells missing, 0 extra, 1 of another master" \
			$(HANDOFF_BAD)/netlist.log; \
	fi
	if $(MAKE) --no-print-directory handoff-eco HANDOFF_OUT=$(HANDOFF_BAD) HANDOFF_ECO_SL=$(HANDOFF_BAD)/no_eco \
		> $(HANDOFF_BAD)/eco.log 2>&1; then \
		echo "the hand-off passed a second stepping with no ECO layout"; false; \
	else \
		grep "missing willet_sl routed DEF: $(HANDOFF_BAD)/no_eco/6_final.def" $(HANDOFF_BAD)/eco.log; \
	fi
