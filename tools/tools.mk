# Tools and their options

# Tools
SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck
TOOL_THREADS ?= 4

# Slow-corner libraries
# The standard cells come first, because the first library sets the time unit (ps) and the SRAM views are in ns.
ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_VTS := LVT SLVT RVT
SYNTH_CELL_LIBS := $(foreach vt,$(SYNTH_VTS), \
    $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz)
SYNTH_MACRO_LIBS := $(ASAP7_LIB)/fakeram7_128x64.lib $(ASAP7_LIB)/fakeram_256x64.lib
SYNTH_LIBS := $(strip $(SYNTH_CELL_LIBS)) $(SYNTH_MACRO_LIBS)

# Cells left out of synthesis
# DFFHQx4 has no scan twin, and scan flops come only from the swap after the floorplan.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*
SYNTH_CLOCK_GATE := ICGx1_ASAP7_75t_R
SYNTH_SCRIPT := tools/synth.tcl

# Registers behind one clock gate, by level; none set leaves it to cost and drive.
# Left to itself, synthesis put six superlayer registers behind each gate: 1,793 gates,
# 490 um2 of the routed layout. Twelve a gate give 921 gates and 369 um2 less at synthesis,
# which pays for the center queue's fifth entry inside the superlayer's outline.
SYNTH_GATE_BITS_willet_sl := 12

# Synthesize a level
# SYNTH_LIKE, where a rule sets it, names the choices file of an earlier build to build like.
# $(1) top, $(2) output folder, $(3) SDC, $(4) RTL files, $(5) black boxes, $(6) parameters
define synthesize
	rm -rf $(2)/$(1).v $(2)/stages $(2)/hints
	mkdir -p $(2)
	@SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_SDC='$(3)' SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_FILES='$(4)' SYNTH_BLACKBOXES='$(5)' SYNTH_PARAMETERS='$(6)' \
	SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	SYNTH_CLOCK_GATE='$(SYNTH_CLOCK_GATE)' SYNTH_CLOCK_GATE_MAX_BITS='$(SYNTH_GATE_BITS_$(1))' \
	SYNTH_THREADS='$(TOOL_THREADS)' SYNTH_LIKE='$(SYNTH_LIKE)' \
	$(SYNTH) $(SYNTH_SCRIPT) > $(2)/synth.log 2>&1 || (tail -20 $(2)/synth.log; false)
	grep -h 'FLOW-040\|^synth:' $(2)/synth.log
endef

# Prove a netlist equal to its RTL
# $(1) top, $(2) netlist, $(3) synthesis folder with the hints, $(4) work folder, $(5) RTL files,
# $(6) black boxes, $(7) clocks
define prove_equal
	@EQ_TOP='$(1)' EQ_NETLIST='$(2)' EQ_HINTS='$(3)/hints' EQ_DIR='$(4)' \
	EQ_FILES='$(5)' EQ_BLACKBOXES='$(6)' EQ_CLOCKS='$(7)' \
	EQ_LIBS='$(SYNTH_LIBS)' EQ_THREADS='$(TOOL_THREADS)' EQ_WALL_S=3600 \
	SYNTH='$(SYNTH)' EQUIV='$(EQUIV)' tclsh tools/equivalence.tcl
endef

# Refuse to run without the tools
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do \
		command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@echo "tools: $(SYNTH) $(PNR) $(SIM) $(EQUIV) found"
