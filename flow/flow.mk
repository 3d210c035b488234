# ============================================================================
# flow.mk: floorplan and placement stages of both levels
# ============================================================================

PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
PNR           ?= openroad
PNR_THREADS   ?= 8
OPENROAD      ?= openroad

BANK_NETLIST  ?= build/bev_bank/synth/bev_bank.v
TOP_NETLIST   ?= build/bev_gather/synth/bev_gather.v
BANK_SDC      ?= constraints/bev_bank.sdc
TOP_SDC       ?= constraints/bev_gather.sdc

BANK_FLOW     := build/bev_bank/flow
TOP_FLOW      := build/bev_gather/flow
FLOW_STAGES   := 1_floorplan 2_pins 3_macros 4_grid 5_taps 6_scan_swap \
                 7_global_place 8_scan_stitch 9_detail_place 10_cts 11_global_route \
                 12_detail_route 13_finish

# From the clock tree on, setup is repaired at the slow corner and hold at
# the fast one.
ROUTE_CORNERS := slow fast

# ----------------------------------------------------------------------------
# Stage rules
# ----------------------------------------------------------------------------

# $(1) level, $(2) build folder, $(3) netlist, $(4) SDC, $(5) extra inputs
define flow_env
FLOW_LEVEL=$(1) FLOW_BUILD=$(2) FLOW_NETLIST=$(3) FLOW_SDC=$(4) FLOW_HOOKS=$(FLOW_HOOKS) \
PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BANK_LEF=$(BANK_FLOW)/bev_bank.lef \
FLOW_BANK_LIB=$(BANK_FLOW)/bev_bank.lib FLOW_BANK_SUMMARY=$(BANK_FLOW)/reports/placed_summary.txt
endef

# $(1) level, $(2) build folder, $(3) stage, $(4) script, $(5) corners
define run_stage
	@mkdir -p $(2)/logs
	@echo "== $(1) $(3)"
	$(call flow_env,$(1),$(2),$($(1)_NETLIST),$($(1)_SDC)) \
	  $(if $(5),FLOW_CORNERS="$(5)" FLOW_BANK_VIEWS=$(BANK_FLOW)) \
	  $(PNR) -exit -threads $(PNR_THREADS) $(4) > $(2)/logs/$(3).log 2>&1 \
	  || (tail -40 $(2)/logs/$(3).log; false)
endef

bev_bank_NETLIST   := $(BANK_NETLIST)
bev_bank_SDC       := $(BANK_SDC)
bev_gather_NETLIST := $(TOP_NETLIST)
bev_gather_SDC     := $(TOP_SDC)

bev_bank_DIR   := bank
bev_gather_DIR := top

# Stages whose script differs between the levels
LEVEL_STAGES := 1_floorplan:floorplan 2_pins:pins 3_macros:macros 4_grid:grid
SHARED_STAGES := 5_taps:taps 6_scan_swap:scan_swap 7_global_place:global_place \
                 8_scan_stitch:scan_stitch 9_detail_place:detail_place

# $(1) level, $(2) build folder
define level_rules
$(2)/1_floorplan.odb: $($(1)_NETLIST) $($(1)_SDC) flow/common.tcl \
    flow/$($(1)_DIR)/settings.tcl flow/$($(1)_DIR)/floorplan.tcl
	$$(call run_stage,$(1),$(2),1_floorplan,flow/$($(1)_DIR)/floorplan.tcl)

$(2)/2_pins.odb: $(2)/1_floorplan.odb flow/$($(1)_DIR)/pins.tcl
	$$(call run_stage,$(1),$(2),2_pins,flow/$($(1)_DIR)/pins.tcl)

$(2)/3_macros.odb: $(2)/2_pins.odb flow/$($(1)_DIR)/macros.tcl
	$$(call run_stage,$(1),$(2),3_macros,flow/$($(1)_DIR)/macros.tcl)

$(2)/4_grid.odb: $(2)/3_macros.odb flow/$($(1)_DIR)/grid.tcl
	$$(call run_stage,$(1),$(2),4_grid,flow/$($(1)_DIR)/grid.tcl)

$(2)/5_taps.odb: $(2)/4_grid.odb flow/taps.tcl
	$$(call run_stage,$(1),$(2),5_taps,flow/taps.tcl)

$(2)/6_scan_swap.odb: $(2)/5_taps.odb flow/scan_swap.tcl
	$$(call run_stage,$(1),$(2),6_scan_swap,flow/scan_swap.tcl)

$(2)/7_global_place.odb: $(2)/6_scan_swap.odb flow/global_place.tcl
	$$(call run_stage,$(1),$(2),7_global_place,flow/global_place.tcl)

$(2)/8_scan_stitch.odb: $(2)/7_global_place.odb flow/scan_stitch.tcl
	$$(call run_stage,$(1),$(2),8_scan_stitch,flow/scan_stitch.tcl)

$(2)/9_detail_place.odb: $(2)/8_scan_stitch.odb flow/detail_place.tcl $(wildcard $(FLOW_HOOKS)/repair_setup.tcl) \
    $(wildcard flow/$($(1)_DIR)/repeaters.tcl)
	$$(call run_stage,$(1),$(2),9_detail_place,flow/detail_place.tcl)

$(2)/placed.def: $(2)/9_detail_place.odb flow/report.tcl
	$$(call run_stage,$(1),$(2),10_report,flow/report.tcl)

$(2)/10_cts.odb: $(2)/9_detail_place.odb flow/clock_tree.tcl $(wildcard flow/$($(1)_DIR)/repeaters.tcl)
	$$(call run_stage,$(1),$(2),10_cts,flow/clock_tree.tcl,$(ROUTE_CORNERS))

$(2)/11_global_route.odb: $(2)/10_cts.odb flow/global_route.tcl
	$$(call run_stage,$(1),$(2),11_global_route,flow/global_route.tcl,$(ROUTE_CORNERS))

$(2)/12_detail_route.odb: $(2)/11_global_route.odb flow/detail_route.tcl
	$$(call run_stage,$(1),$(2),12_detail_route,flow/detail_route.tcl,$(ROUTE_CORNERS))

$(2)/13_finish.odb: $(2)/12_detail_route.odb flow/finish.tcl $(wildcard $(FLOW_HOOKS)/routed_repair.tcl)
	$$(call run_stage,$(1),$(2),13_finish,flow/finish.tcl,$(ROUTE_CORNERS))
# Written by the finish stage. The recipe makes make read their dates again
# once that stage has run, so that the GDS follows a new DEF.
$(2)/final.def $(2)/final.v $(2)/final.spef: $(2)/13_finish.odb
	@test -f $$@ || (echo "the finish stage wrote no $$@"; false)

$(2)/reports/final_summary.txt: $(2)/13_finish.odb flow/final_report.tcl
	$$(call run_stage,$(1),$(2),15_report,flow/final_report.tcl,$(ROUTE_CORNERS))

$(2)/final.gds: $(2)/final.def flow/gds_merge.py
	MERGE_TOP=$(1) MERGE_DEF=$(2)/final.def MERGE_OUT=$$@ \
	MERGE_LYT=$(PLATFORM_DIR)/KLayout/asap7.lyt MERGE_ALLOW_EMPTY='fake.*' \
	MERGE_LEFS="$$(KIT_LEFS) $$($(1)_MACRO_LEFS)" MERGE_GDS="$$(KIT_GDS) $$($(1)_MACRO_GDS)" \
	  $$(PYTHON_EXE) flow/gds_merge.py > $(2)/logs/14_gds.log 2>&1 || (tail -20 $(2)/logs/14_gds.log; false)
	@tail -1 $(2)/logs/14_gds.log
endef

KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach tag,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
KIT_GDS  := $(foreach tag,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
PYTHON_EXE ?= python3

bev_bank_MACRO_LEFS   := $(PLATFORM_DIR)/lef/fakeram_256x128.lef
bev_bank_MACRO_GDS    :=
bev_gather_MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(BANK_FLOW)/bev_bank.lef
bev_gather_MACRO_GDS  := $(BANK_FLOW)/final.gds

$(eval $(call level_rules,bev_bank,$(BANK_FLOW)))
$(eval $(call level_rules,bev_gather,$(TOP_FLOW)))

# The top reads the bank's placed abstract and timing view.
$(BANK_FLOW)/bev_bank.lib: $(BANK_FLOW)/placed.def flow/views.tcl
	$(call run_stage,bev_bank,$(BANK_FLOW),11_views,flow/views.tcl)
$(BANK_FLOW)/bev_bank.lef: $(BANK_FLOW)/bev_bank.lib
$(TOP_FLOW)/1_floorplan.odb: $(BANK_FLOW)/bev_bank.lef $(BANK_FLOW)/bev_bank.lib

# The routed bank's timing views, one corner a session, and its routed
# abstract, which must match the placed one that the top was laid out with.
BANK_VIEWS := $(foreach corner,slow typical fast,$(BANK_FLOW)/bev_bank_$(corner).lib)
$(BANK_FLOW)/bev_bank_%.lib: $(BANK_FLOW)/13_finish.odb flow/routed_views.tcl
	$(call run_stage,bev_bank,$(BANK_FLOW),14_views_$*,flow/routed_views.tcl,$*)
$(BANK_FLOW)/bev_bank_routed.lef: $(BANK_FLOW)/bev_bank_slow.lib
	@cmp -s $@ $(BANK_FLOW)/bev_bank.lef \
	  || (echo "the routed bank abstract differs from the placed one"; diff $@ $(BANK_FLOW)/bev_bank.lef | head; false)

# The top's clock tree balances against the routed bank.
$(TOP_FLOW)/10_cts.odb: $(BANK_VIEWS) $(BANK_FLOW)/bev_bank_routed.lef
$(TOP_FLOW)/final.gds: $(BANK_FLOW)/final.gds

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: bank-global-place bank-place top-place place bank-route top-route route floorplan-check floorplan-check-bank \
        floorplan-check-top floorplan-check-fault layout-pictures

bank-global-place: $(BANK_FLOW)/7_global_place.odb
bank-place: $(BANK_FLOW)/placed.def $(BANK_FLOW)/bev_bank.lib
bank-route: $(BANK_FLOW)/final.gds $(BANK_FLOW)/reports/final_summary.txt $(BANK_VIEWS) $(BANK_FLOW)/bev_bank_routed.lef
top-route: $(TOP_FLOW)/final.gds $(TOP_FLOW)/reports/final_summary.txt
route: bank-route top-route
top-place: $(TOP_FLOW)/placed.def
place: bank-place top-place

CHECK_FLOORPLAN = $(OPENROAD) -exit scripts/check_floorplan.tcl

floorplan-check-bank: $(BANK_FLOW)/placed.def
	FLOW_LEVEL=bev_bank CHECK_DEF=$(BANK_FLOW)/placed.def PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(CHECK_FLOORPLAN)

floorplan-check-top: $(TOP_FLOW)/placed.def
	FLOW_LEVEL=bev_gather CHECK_DEF=$(TOP_FLOW)/placed.def \
	  CHECK_BANK_DEF=$(BANK_FLOW)/placed.def CHECK_BANK_LEF=$(BANK_FLOW)/bev_bank.lef \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(CHECK_FLOORPLAN)

floorplan-check: floorplan-check-bank floorplan-check-top

# A bank with a turned RAM and a pin on the north edge must fail the check,
# and for those two causes.
floorplan-check-fault:
	@mkdir -p $(BANK_FLOW)
	@if FLOW_LEVEL=bev_bank CHECK_DEF=tests/cases/bank_turned_ram.def \
	     PLATFORM_DIR=$(PLATFORM_DIR) $(CHECK_FLOORPLAN) > $(BANK_FLOW)/check_fault.log 2>&1; then \
	  echo "floorplan check passed a faulty bank"; exit 1; \
	fi
	@grep "^MISS" $(BANK_FLOW)/check_fault.log
	@grep -q "^MISS *RAM orientation" $(BANK_FLOW)/check_fault.log \
	  && grep -q "^MISS *pin sides" $(BANK_FLOW)/check_fault.log \
	  || (echo "floorplan check failed the faulty bank for another cause"; exit 1)
	@echo "floorplan check failed the faulty bank, as it must"

layout-pictures: $(BANK_FLOW)/placed.def $(TOP_FLOW)/placed.def
	FLOW_LEVEL=bev_bank PICTURE_DEF=$(BANK_FLOW)/placed.def PICTURE_PNG=$(BANK_FLOW)/placed.png \
	  PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl
	FLOW_LEVEL=bev_gather PICTURE_DEF=$(TOP_FLOW)/placed.def PICTURE_PNG=$(TOP_FLOW)/placed.png \
	  FLOW_BANK_LEF=$(BANK_FLOW)/bev_bank.lef PLATFORM_DIR=$(PLATFORM_DIR) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

# The top and its four banks, each bank by its routed netlist and its own
# parasitics, at the slow and fast corners in sessions of their own.
STA        ?= sta
FLAT_OUT   := build/bev_gather/flat
FLAT_CORNERS := slow fast

.PHONY: flat-timing
flat-timing: $(TOP_FLOW)/final.spef $(BANK_FLOW)/final.spef
	@mkdir -p $(FLAT_OUT)
	@status=0; for corner in $(FLAT_CORNERS); do \
	  PLATFORM_DIR=$(PLATFORM_DIR) FLAT_CORNER=$$corner FLAT_OUT=$(FLAT_OUT) \
	  FLAT_TOP=$(TOP_FLOW) FLAT_BANK=$(BANK_FLOW) \
	    $(STA) -no_splash -exit scripts/flat_timing.tcl > $(FLAT_OUT)/$$corner.log 2>&1 || status=1; \
	  grep -h "^flat" $(FLAT_OUT)/$$corner.log || { tail -5 $(FLAT_OUT)/$$corner.log; status=1; }; \
	done; exit $$status
