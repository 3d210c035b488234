# ============================================================================
# tools.mk: synthesis, equivalence and layout tool commands
# ============================================================================

# The layout flow's scripts take OpenROAD's commands, which laypnr runs.
PNR           := laypnr

# Tool settings that the layout stages source at named points
FLOW_HOOKS    := tools/hooks

# A new release of the layout tool redoes every layout stage.
PNR_SETTINGS  := tool $(shell $(PNR) --version 2>/dev/null)

SDC_HELPER_DIR := /opt/signoff
LIB_DIR        := $(PLATFORM_DIR)/lib/NLDM

# ----------------------------------------------------------------------------
# Synthesis settings
# ----------------------------------------------------------------------------

# LVT first, so that flops and clock buffers are LVT; SLVT only where the
# slow corner needs it.
SYNTH_VT_TAGS  := L SL
SYNTH_EFFORT   ?= high

# Platform bars, then flops without a scan twin (DFFHQx4), with asynchronous
# controls or on the falling edge, latches, and SLVT flops.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
                  DFFHQx4_* DFFLQ* DFFASRHQNx1_* DHL* DLL* DFF*_SL

# $(1) threshold tags
cell_libs = $(foreach tag,$(1), \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(tag)VT_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(tag)VT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(tag)VT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(tag)VT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(tag)VT_SS_nldm_220123.lib)

SYNTH_CELL_LIBS := $(call cell_libs,$(SYNTH_VT_TAGS))

# Layout repair and taps may take any threshold.
EQUIV_CELL_LIBS := $(call cell_libs,L SL R)

SYNTH_SETTINGS = effort $(SYNTH_EFFORT) vt $(SYNTH_VT_TAGS) bars $(SYNTH_DONT_USE) \
                 threads $(SYNTH_THREADS) tool $(shell gatesyn --version 2>/dev/null)

# A netlist equal to the one before keeps its date, so that the layout
# stages behind it are not redone.
# $(1) top, $(2) output folder, $(3) SDC, $(4) RTL, $(5) macro Liberty,
# $(6) macro LEF, $(7) black boxes, $(8) instances kept as written
define synthesize
	@mkdir -p $(2)
	@if test -f $(2)/$(1).v; then cp -p $(2)/$(1).v $(2)/$(1).v.before; else rm -f $(2)/$(1).v.before; fi
	SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_SDC=$(3) SYNTH_RTL="$(4)" \
	SYNTH_MACRO_LIBS="$(5)" SYNTH_MACRO_LEFS="$(6)" SYNTH_BLACKBOXES="$(7)" \
	SYNTH_KEEP_INSTANCES="$(8)" \
	SYNTH_VT_TAGS="$(SYNTH_VT_TAGS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_THREADS=$(SYNTH_THREADS) \
	PLATFORM_DIR=$(PLATFORM_DIR) SDC_HELPER_DIR=$(SDC_HELPER_DIR) \
	  gatesyn --run-record $(2)/run.json tools/synth.tcl > $(2)/synth.log 2>&1 \
	  || (tail -30 $(2)/synth.log; false)
	@if test -f $(2)/$(1).v.before && cmp -s $(2)/$(1).v $(2)/$(1).v.before; then \
	  touch -r $(2)/$(1).v.before $(2)/$(1).v; echo "$(1).v is unchanged"; fi
	@grep -h "FLOW-040\|FLOW-042\|PROOF-001" $(2)/synth.log
endef

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# $(1) top, $(2) output, $(3) RTL, $(4) macro Liberty, $(5) black boxes,
# $(6) ports left out
define write_reference
	@mkdir -p $(dir $(2))
	gatesyn ref --top $(1) $(foreach lib,$(SYNTH_CELL_LIBS) $(4),--lib $(lib)) \
	  $(foreach box,$(5),--blackbox $(box)) $(foreach port,$(6),--remove-port $(port)) \
	  --findings $(2).findings -o $(2) $(3) > $(2).log 2>&1 || (tail -20 $(2).log; false)
endef

# $(1) run folder, $(2) top, $(3) reference, $(4) netlist, $(5) clocks,
# $(6) macro Liberty, $(7) held inputs, $(8) hints, $(9) ports left out
define prove
	tclsh tools/eqcheck_job.tcl $(1) top $(2) reference $(3) netlist $(4) \
	  clocks "$(5)" libraries "$(EQUIV_CELL_LIBS) $(6)" hold "$(7)" hints "$(8)" \
	  drop_ports "$(9)" > /dev/null
	cd $$(realpath $(1)) && eqcheck --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -1 run.log; exit $$status
endef

# ----------------------------------------------------------------------------
# Layout databases
# ----------------------------------------------------------------------------

# $(1) database, $(2) netlist, $(3) DEF
define export_views
	EXPORT_DB=$(1) EXPORT_NETLIST=$(2) EXPORT_DEF=$(3) \
	  $(PNR) -exit tools/export_views.tcl > $(2).log 2>&1 || (tail -20 $(2).log; false)
endef
