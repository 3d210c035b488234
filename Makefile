# ============================================================================
# Makefile: synthesis, layout, checks and signoff of sungrebe-bev
# ============================================================================

SHELL         := /bin/bash
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
SYNTH_THREADS ?= 8

.DEFAULT_GOAL := synth
.PHONY: FORCE synth synth-bank synth-top equiv-bank equiv-top equiv-bank-placed equiv-bank-routed equiv-top-routed equiv-routed-fault \
        equiv-bank-release equiv-top-release equiv-release-fault \
        cell-mix-fault bank-stitched model-test bench bench-bank bench-top early early-bank early-top lock ci
FORCE:

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The design descriptions name the RTL of each level. The top's own RTL
# leaves out the bank, which it takes as a macro.
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

BANK_RTL  := $(call design_files,designs/bev_bank.json)
BANK_ONLY := rtl/bev_bank.sv rtl/bank_ram.sv
TOP_RTL   := $(filter-out $(BANK_ONLY),$(call design_files,designs/bev_gather.json))

BANK_RAM_LIB    = $(LIB_DIR)/fakeram_256x128.lib
BANK_RAM_LEF   := $(PLATFORM_DIR)/lef/fakeram_256x128.lef
PARK_RAM_LIB    = $(LIB_DIR)/fakeregfile_128x64.lib
PARK_RAM_LEF   := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# ----------------------------------------------------------------------------
# Stages and checks of the other parts
# ----------------------------------------------------------------------------

include tools/tools.mk
include flow/flow.mk
include flow/patch.mk
include flow/pictures.mk
include tools/checks.mk

include formal/mutants.mk
include flow/paths.mk
include flow/power.mk

ifneq ($(wildcard formal/model.mk),)
include formal/model.mk
else
.PHONY: model
model:
	@echo "formal/model.mk is missing"; false
endif

BANK_SYNTH := build/bev_bank/synth
TOP_SYNTH  := build/bev_gather/synth

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage is redone when the content of its inputs or its settings change,
# not their dates. The stamp file is rewritten only when its hash moves.
# $(1) stamp, $(2) files, $(3) settings
define content_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo "$(3)"; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# An output that a stage writes again unchanged keeps its date, so that the
# stages behind it are not redone. The stage's own target is then a marker
# that is touched at every run, since an output older than the stamp would
# otherwise send make back to the stage each time.
# $(1) files
define keep_dates_before
	@for file in $(1); do if test -f $$file; then cp -p $$file $$file.before; else rm -f $$file.before; fi; done
endef

define keep_dates_after
	@for file in $(1); do \
	  if test -f $$file.before && cmp -s $$file $$file.before; then touch -r $$file.before $$file; fi; \
	  rm -f $$file.before; \
	done
endef

# ----------------------------------------------------------------------------
# Synthesis of the bank
# ----------------------------------------------------------------------------

BANK_SYNTH_INPUTS := $(BANK_RTL) $(BANK_SDC) tools/synth.tcl tools/tools.mk

$(BANK_SYNTH)/inputs.sha: FORCE
	$(call content_stamp,$@,$(BANK_SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(BANK_SYNTH)/synth.done: $(BANK_SYNTH)/inputs.sha
	$(call synthesize,bev_bank,$(BANK_SYNTH),$(BANK_SDC),$(BANK_RTL),$(BANK_RAM_LIB),$(BANK_RAM_LEF),)
	@touch $@

$(BANK_SYNTH)/bev_bank.v: $(BANK_SYNTH)/synth.done
	@test -f $@

$(BANK_SYNTH)/cell_mix.txt: $(BANK_SYNTH)/bev_bank.v scripts/cell_mix.tcl
	tclsh scripts/cell_mix.tcl $< > $@.new || (cat $@.new; false)
	@mv $@.new $@; cat $@

synth-bank: $(BANK_SYNTH)/cell_mix.txt

# ----------------------------------------------------------------------------
# Synthesis of the top
# ----------------------------------------------------------------------------

# The top takes the bank's placed timing view, so the bank is placed first.
TOP_BANK_VIEW  := $(BANK_FLOW)/bev_bank.lib
TOP_SYNTH_RTL  := $(TOP_RTL)
TOP_MACRO_LIBS := $(PARK_RAM_LIB) $(BANK_FLOW)/bev_bank.lib
TOP_MACRO_LEFS := $(PARK_RAM_LEF) $(BANK_FLOW)/bev_bank.lef
TOP_BOXES      :=

TOP_SYNTH_INPUTS := $(TOP_SYNTH_RTL) $(TOP_SDC) $(TOP_BANK_VIEW) tools/synth.tcl tools/tools.mk

$(TOP_SYNTH)/inputs.sha: FORCE $(TOP_BANK_VIEW)
	$(call content_stamp,$@,$(TOP_SYNTH_INPUTS),$(SYNTH_SETTINGS) boxes $(TOP_BOXES) kept $(TOP_KEEP))

# The reset pins may reach nothing but their synchronizers, so the
# synchronizers' test bypass stays a mux of its own.
TOP_KEEP := u_core_reset u_ring_reset

$(TOP_SYNTH)/synth.done: $(TOP_SYNTH)/inputs.sha
	$(call synthesize,bev_gather,$(TOP_SYNTH),$(TOP_SDC),$(TOP_SYNTH_RTL),$(TOP_MACRO_LIBS),$(TOP_MACRO_LEFS),$(TOP_BOXES),$(TOP_KEEP))
	@touch $@

$(TOP_SYNTH)/bev_gather.v: $(TOP_SYNTH)/synth.done
	@test -f $@

$(TOP_SYNTH)/cell_mix.txt: $(TOP_SYNTH)/bev_gather.v scripts/cell_mix.tcl
	tclsh scripts/cell_mix.tcl $< > $@.new || (cat $@.new; false)
	@mv $@.new $@; cat $@

synth-top: $(TOP_SYNTH)/cell_mix.txt
synth: synth-bank synth-top

# The SLVT limit must fail a netlist that is two thirds SLVT.
cell-mix-fault:
	@if tclsh scripts/cell_mix.tcl tests/cases/slvt_heavy.v; then \
	  echo "the SLVT limit passed a netlist over it"; false; \
	else \
	  echo "the SLVT limit failed the heavy netlist, as it must"; \
	fi

# ----------------------------------------------------------------------------
# Equivalence against the RTL
# ----------------------------------------------------------------------------

equiv-bank: $(BANK_SYNTH)/bev_bank.v
	$(call prove,build/bev_bank/equiv/synth,bev_bank,$(BANK_SYNTH)/reference.v,$<,core_clk,$(BANK_RAM_LIB),scan_en 0,$(BANK_SYNTH)/stages,)

equiv-top: $(TOP_SYNTH)/bev_gather.v
	$(call prove,build/bev_gather/equiv/synth,bev_gather,$(TOP_SYNTH)/reference.v,$<,core_clk ring_clk,$(TOP_MACRO_LIBS),scan_en 0,$(TOP_SYNTH)/stages,)

# CI places the bank through global placement and the scan stitch that
# follows it, so that every scan input has a source. The scan outputs are
# left out of that netlist's proof and scan_en is held off.
BANK_PLACED := $(BANK_FLOW)/8_scan_stitch

$(BANK_PLACED).v $(BANK_PLACED).def: $(BANK_PLACED).odb
	$(call export_views,$<,$(BANK_PLACED).v,$(BANK_PLACED).def)

build/bev_bank/equiv/reference_scan.v: $(BANK_SYNTH)/inputs.sha
	$(call write_reference,bev_bank,$@,$(BANK_RTL),$(BANK_RAM_LIB),,scan_out)

bank-stitched: $(BANK_PLACED).def

equiv-bank-placed: $(BANK_PLACED).v build/bev_bank/equiv/reference_scan.v
	$(call prove,build/bev_bank/equiv/placed,bev_bank,build/bev_bank/equiv/reference_scan.v,$<,core_clk,$(BANK_RAM_LIB),scan_en 0,,scan_out)

# The routed netlists of both levels against the RTL, from the reset on.
TOP_REFERENCE_SCAN := build/bev_gather/equiv/reference_scan.v

$(TOP_REFERENCE_SCAN): $(TOP_SYNTH)/inputs.sha
	$(call write_reference,bev_gather,$@,$(TOP_SYNTH_RTL),$(TOP_MACRO_LIBS),$(TOP_BOXES),scan_out)

equiv-bank-routed: $(BANK_FLOW)/final.v build/bev_bank/equiv/reference_scan.v
	$(call prove_routed,build/bev_bank/equiv/routed,bev_bank,build/bev_bank/equiv/reference_scan.v,$<,core_clk,$(BANK_RAM_LIB),$(BANK_SYNTH)/stages,core_rst_n 0)

equiv-top-routed: $(TOP_FLOW)/final.v $(TOP_REFERENCE_SCAN)
	$(call prove_routed,build/bev_gather/equiv/routed,bev_gather,$(TOP_REFERENCE_SCAN),$<,core_clk ring_clk,$(TOP_MACRO_LIBS),$(TOP_SYNTH)/stages,core_rst_n 0 ring_rst_n 0)

# The fault copy of the routed top drives ring_out_data[0], the read-back
# of the configuration ring, through an inverter in place of its output
# buffer.
EQUIV_FAULT := build/bev_gather/equiv/fault

equiv-routed-fault: $(TOP_FLOW)/final.v $(TOP_REFERENCE_SCAN)
	@mkdir -p $(EQUIV_FAULT)
	perl -0pe 's/BUFx\w+_ASAP7_75t_[RLS]+(\s+\S+\s+\(\.A\([^)]*\),\s*\.Y\(ring_out_data\[0\]\)\))/INVx2_ASAP7_75t_L$$1/' \
	  $< > $(EQUIV_FAULT)/final.v
	@test $$(diff $< $(EQUIV_FAULT)/final.v | grep -c '^>') -eq 1 \
	  || { echo "the fault edit no longer matches the routed top"; exit 1; }
	$(call prove_routed_fault,$(EQUIV_FAULT)/run,bev_gather,$(TOP_REFERENCE_SCAN),$(EQUIV_FAULT)/final.v,core_clk ring_clk,$(TOP_MACRO_LIBS),$(TOP_SYNTH)/stages,core_rst_n 0 ring_rst_n 0)

# ----------------------------------------------------------------------------
# Equivalence against the previous release
# ----------------------------------------------------------------------------

# A release that keeps the function proves each level's new netlist equal at
# its ports to the previous release's RTL, from the reset on, with scan and
# test mode off. The RAMs are compared by their models on both sides, so the
# proof also covers a RAM clock that one release gates and the other not.
PREVIOUS_RELEASE ?= 7b787db
PREVIOUS_RTL     := build/previous/$(PREVIOUS_RELEASE)
RELEASE_BANK     := build/bev_bank/equiv/release
RELEASE_TOP      := build/bev_gather/equiv/release
BANK_RAM_MODEL   := build/models/fakeram_256x128.v
PARK_RAM_MODEL   := build/models/fakeregfile_128x64.v

$(PREVIOUS_RTL)/rtl.done:
	rm -rf $(PREVIOUS_RTL)
	mkdir -p $(PREVIOUS_RTL)
	git archive $(PREVIOUS_RELEASE) rtl designs | tar -x -C $(PREVIOUS_RTL)
	@touch $@

$(BANK_RAM_MODEL): rtl/macros/fakeram_256x128.sv tools/ram_model.tcl
	$(call ram_model,$@,fakeram_256x128,$<,32768)

$(PARK_RAM_MODEL): rtl/macros/fakeregfile_128x64.sv tools/ram_model.tcl
	$(call ram_model,$@,fakeregfile_128x64,$<,8192)

$(RELEASE_BANK)/reference.v: $(PREVIOUS_RTL)/rtl.done
	$(call write_reference,bev_bank,$@,$(addprefix $(PREVIOUS_RTL)/,$(BANK_RTL) rtl/macros/fakeram_256x128.sv),,,)

$(RELEASE_TOP)/reference.v: $(PREVIOUS_RTL)/rtl.done $(TOP_BANK_VIEW)
	$(call write_reference,bev_gather,$@,$(addprefix $(PREVIOUS_RTL)/,$(TOP_SYNTH_RTL) rtl/macros/fakeregfile_128x64.sv),$(TOP_BANK_VIEW),$(TOP_BOXES),)

equiv-bank-release: $(BANK_SYNTH)/bev_bank.v $(RELEASE_BANK)/reference.v $(BANK_RAM_MODEL)
	$(call prove_release,$(RELEASE_BANK)/run,bev_bank,$(RELEASE_BANK)/reference.v,$<,$(BANK_RAM_MODEL),core_clk,,core_rst_n 0)

equiv-top-release: $(TOP_SYNTH)/bev_gather.v $(RELEASE_TOP)/reference.v $(PARK_RAM_MODEL)
	$(call prove_release,$(RELEASE_TOP)/run,bev_gather,$(RELEASE_TOP)/reference.v,$<,$(PARK_RAM_MODEL),core_clk ring_clk,$(TOP_BANK_VIEW),core_rst_n 0 ring_rst_n 0)

# The fault copy of the bank's RAM wrapper gates the RAM clock by the write
# enable, so no read reaches the RAMs and the returns keep stale data.
RELEASE_FAULT := build/bev_bank/equiv/release_fault

equiv-release-fault: $(RELEASE_BANK)/reference.v $(BANK_RAM_MODEL)
	@mkdir -p $(RELEASE_FAULT)
	sed 's/^\(    \.enable      (\)chip_enable),$$/\1write_enable),/' rtl/bank_ram.sv > $(RELEASE_FAULT)/bank_ram.sv
	@test $$(diff rtl/bank_ram.sv $(RELEASE_FAULT)/bank_ram.sv | grep -c '^>') -eq 1 \
	  || { echo "the fault edit no longer matches rtl/bank_ram.sv"; exit 1; }
	$(call synthesize,bev_bank,$(RELEASE_FAULT)/synth,$(BANK_SDC),$(subst rtl/bank_ram.sv,$(RELEASE_FAULT)/bank_ram.sv,$(BANK_RTL)),$(BANK_RAM_LIB),$(BANK_RAM_LEF),)
	$(call prove_release_fault,$(RELEASE_FAULT)/run,bev_bank,$(RELEASE_BANK)/reference.v,$(RELEASE_FAULT)/synth/bev_bank.v,$(BANK_RAM_MODEL),core_clk,,core_rst_n 0)

# ----------------------------------------------------------------------------
# Signoff
# ----------------------------------------------------------------------------

lock:
	signoff lock

bench-bank:
	signoff run signoff/bev_bank.toml --only lock,design,bench,mutants

bench-top:
	signoff run signoff/bev_gather.toml --only lock,design,bench,mutants

bench: bench-bank bench-top

early-bank: $(BANK_PLACED).def
	signoff run signoff/bev_bank.toml --early $<

early-top: $(TOP_FLOW)/placed.def
	signoff run signoff/bev_gather.toml --early $<

early: early-bank early-top

# Every level from its RTL to GDS, ECOs included, the signoff command on
# each, bank first, and the project's own checks of what the command
# doesn't measure. SIGNOFF_FLAGS passes options to the command, for
# example --record or --release, which go in runs of their own.
SIGNOFF_FLAGS ?=
SIGNOFF_CHECKS := flat-timing hierarchy-clock hierarchy-clock-window-fault floorplan-check-routed cell-mix-routed \
                  scan-shift-routed reset-x-check-bank reset-x-check-top latency-check \
                  mutant-proofs equiv-bank-routed equiv-top-routed equiv-routed-fault \
                  equiv-bank-release equiv-top-release equiv-release-fault spare-tables spare-tables-fault

.PHONY: signoff signoff-bank signoff-top
signoff-bank: bank-route
	signoff run signoff/bev_bank.toml $(SIGNOFF_FLAGS)

# The top's levels and power checks read the bank's finished run, so the
# bank's run must end before the top's starts, also under make -j.
signoff-top: top-route | signoff-bank
	signoff run signoff/bev_gather.toml $(SIGNOFF_FLAGS)

signoff: signoff-bank signoff-top
	@failed=0; for check in $(SIGNOFF_CHECKS); do \
	  echo "== $$check"; $(MAKE) --no-print-directory $$check || failed=$$((failed + 1)); \
	done; echo "$$failed of the project's own checks failed"; test $$failed -eq 0

# ----------------------------------------------------------------------------
# Reference model
# ----------------------------------------------------------------------------

model-test:
	python3 -m pytest -q -p no:cacheprovider model

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The bank is placed ahead of the top's synthesis, which then reads its view.
CI_CHECKS := model-test bench-bank bench-top synth-bank cell-mix-fault bank-stitched \
             equiv-bank-placed early-bank floorplan-check-bank floorplan-check-fault \
             synth-top equiv-top floorplan-check-top early-top \
             scan-shift-bank scan-shift-top scan-shift-fault reset-x-check-bank reset-x-check-top \
             reset-x-check-fault latency-check latency-check-fault epoch-check epoch-check-fault latency-check-epoch \
             camera-enable-check camera-enable-check-fault mutant-proofs mutant-proof-fault

# Each check runs even after another has failed, and the last line counts them.
ci:
	@passed=0; failed=0; \
	for check in $(CI_CHECKS); do \
	  echo "== $$check"; \
	  start=$$SECONDS; \
	  if $(MAKE) --no-print-directory $$check; then \
	    passed=$$((passed + 1)); echo "-- $$check passed in $$((SECONDS - start)) s"; \
	  else \
	    failed=$$((failed + 1)); echo "-- $$check FAILED in $$((SECONDS - start)) s"; \
	  fi; \
	done; \
	echo "ci took $$SECONDS s"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
