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

# The top is laid out from its netlist. TOP_ECO = patch takes the routed top
# of the release that ECO_BASE_COMMIT names onto the present RTL by a logic
# patch instead (patch.mk), as release 1.1 did.
TOP_ECO         ?=
ECO_BASE_COMMIT ?= c79e66a29f9e4962154083916b3e531d63d53f34
ECO_BASE        := build/eco_base
ECO_BASE_TOP    := $(ECO_BASE)/build/bev_gather/flow
PATCH_DIR       := $(TOP_FLOW)/patch
FLOW_STAGES   := 1_floorplan 2_pins 3_macros 4_grid 5_taps 6_scan_swap \
                 7_global_place 7_spares 8_scan_stitch 9_detail_place 10_cts 11_global_route \
                 12_detail_route 13_finish 14_eco

# Spare cells go in after global placement. SPARES = 0 leaves them out, to
# show their share of the clock tree and the power.
SPARES        ?= 1

# From the clock tree on, setup is repaired at the slow corner and hold at
# the fast one.
ROUTE_CORNERS := slow fast

# ----------------------------------------------------------------------------
# Stage rules
# ----------------------------------------------------------------------------

# $(1) level, $(2) build folder, $(3) netlist, $(4) SDC, $(5) extra inputs
define flow_env
FLOW_LEVEL=$(1) FLOW_BUILD=$(2) FLOW_NETLIST=$(3) FLOW_SDC=$(4) FLOW_HOOKS=$(FLOW_HOOKS) FLOW_SPARES=$(SPARES) \
PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BANK_LEF=$(BANK_FLOW)/bev_bank.lef \
FLOW_BANK_LIB=$(BANK_FLOW)/bev_bank.lib FLOW_BANK_SUMMARY=$(BANK_FLOW)/reports/placed_summary.txt
endef

# $(1) level, $(2) build folder, $(3) stage, $(4) script, $(5) corners,
# $(6) further settings
define run_stage
	@mkdir -p $(2)/logs
	@echo "== $(1) $(3)"
	$(call flow_env,$(1),$(2),$($(1)_NETLIST),$($(1)_SDC)) \
	  $(if $(5),FLOW_CORNERS="$(5)" FLOW_BANK_VIEWS=$(BANK_FLOW)) $(6) \
	  $(PNR) -exit -threads $(PNR_THREADS) $(4) > $(2)/logs/$(3).log 2>&1 \
	  || (tail -40 $(2)/logs/$(3).log; false)
endef

bev_bank_NETLIST   := $(BANK_NETLIST)
bev_bank_SDC       := $(BANK_SDC)
bev_gather_NETLIST := $(TOP_NETLIST)
bev_gather_SDC     := $(TOP_SDC)

bev_bank_DIR    := bank
bev_gather_DIR  := top
bev_bank_FLOW   := $(BANK_FLOW)
bev_gather_FLOW := $(TOP_FLOW)

# Stage stamps
#
# A stage is redone when the content of its scripts and settings changes,
# not their dates, so that a build folder kept from an earlier checkout is
# reused. A stamp is rewritten only when its hash moves. The databases
# between stages go by date, since only the flow writes them.
# $(1) build folder, $(2) stage, $(3) files, $(4) further settings
define stage_stamp
$(1)/stamps/$(2).sha: FORCE
	$$(call content_stamp,$$@,$(3),$(PNR_SETTINGS) threads $(PNR_THREADS) corners $(ROUTE_CORNERS) $(4))
endef

# $(1) level, $(2) build folder
define level_stamps
$(call stage_stamp,$(2),1_floorplan,$($(1)_SDC) flow/common.tcl flow/$($(1)_DIR)/settings.tcl flow/$($(1)_DIR)/floorplan.tcl)
$(call stage_stamp,$(2),2_pins,flow/$($(1)_DIR)/pins.tcl $(wildcard flow/$($(1)_DIR)/released_pins.csv))
$(call stage_stamp,$(2),3_macros,flow/$($(1)_DIR)/macros.tcl)
$(call stage_stamp,$(2),4_grid,flow/$($(1)_DIR)/grid.tcl)
$(call stage_stamp,$(2),5_taps,flow/taps.tcl)
$(call stage_stamp,$(2),6_scan_swap,flow/scan_swap.tcl)
$(call stage_stamp,$(2),7_global_place,flow/global_place.tcl)
$(call stage_stamp,$(2),7_spares,flow/spares.tcl flow/spare_mix.tcl flow/spare_places.tcl flow/netlist_trace.tcl,spares $(SPARES))
$(call stage_stamp,$(2),8_scan_stitch,flow/scan_stitch.tcl flow/netlist_trace.tcl)
$(call stage_stamp,$(2),9_detail_place,flow/detail_place.tcl $(wildcard $(FLOW_HOOKS)/repair_setup.tcl) $(wildcard flow/$($(1)_DIR)/repeaters.tcl))
$(call stage_stamp,$(2),10_report,flow/report.tcl)
$(call stage_stamp,$(2),10_cts,flow/clock_tree.tcl $(wildcard $(FLOW_HOOKS)/repair_setup.tcl) $(wildcard $(FLOW_HOOKS)/clock_estimates.tcl) $(wildcard flow/$($(1)_DIR)/repeaters.tcl))
$(call stage_stamp,$(2),11_global_route,flow/global_route.tcl $(wildcard $(FLOW_HOOKS)/repair_setup.tcl))
$(call stage_stamp,$(2),12_detail_route,flow/detail_route.tcl)
$(call stage_stamp,$(2),13_finish,flow/finish.tcl $(wildcard $(FLOW_HOOKS)/routed_repair.tcl) $(wildcard flow/$($(1)_DIR)/repeaters.tcl))
$(call stage_stamp,$(2),14_eco,flow/eco.tcl flow/$($(1)_DIR)/eco_changes.tcl)
$(call stage_stamp,$(2),16_report,flow/final_report.tcl)
$(call stage_stamp,$(2),15_gds,flow/gds_merge.py)
endef

# $(1) level, $(2) build folder, $(3) patch where the ECO stage takes a
# released database onto new RTL
define level_rules
$(2)/1_floorplan.odb: $($(1)_NETLIST) $(2)/stamps/1_floorplan.sha
	$$(call run_stage,$(1),$(2),1_floorplan,flow/$($(1)_DIR)/floorplan.tcl)

$(2)/2_pins.odb: $(2)/1_floorplan.odb $(2)/stamps/2_pins.sha
	$$(call run_stage,$(1),$(2),2_pins,flow/$($(1)_DIR)/pins.tcl)

$(2)/3_macros.odb: $(2)/2_pins.odb $(2)/stamps/3_macros.sha
	$$(call run_stage,$(1),$(2),3_macros,flow/$($(1)_DIR)/macros.tcl)

$(2)/4_grid.odb: $(2)/3_macros.odb $(2)/stamps/4_grid.sha
	$$(call run_stage,$(1),$(2),4_grid,flow/$($(1)_DIR)/grid.tcl)

$(2)/5_taps.odb: $(2)/4_grid.odb $(2)/stamps/5_taps.sha
	$$(call run_stage,$(1),$(2),5_taps,flow/taps.tcl)

$(2)/6_scan_swap.odb: $(2)/5_taps.odb $(2)/stamps/6_scan_swap.sha
	$$(call run_stage,$(1),$(2),6_scan_swap,flow/scan_swap.tcl)

$(2)/7_global_place.odb: $(2)/6_scan_swap.odb $(2)/stamps/7_global_place.sha
	$$(call run_stage,$(1),$(2),7_global_place,flow/global_place.tcl)

$(2)/7_spares.odb: $(2)/7_global_place.odb $(2)/stamps/7_spares.sha
	$$(call run_stage,$(1),$(2),7_spares,flow/spares.tcl)

$(2)/8_scan_stitch.odb: $(2)/7_spares.odb $(2)/stamps/8_scan_stitch.sha
	$$(call run_stage,$(1),$(2),8_scan_stitch,flow/scan_stitch.tcl)

$(2)/9_detail_place.odb: $(2)/8_scan_stitch.odb $(2)/stamps/9_detail_place.sha
	$$(call run_stage,$(1),$(2),9_detail_place,flow/detail_place.tcl)

$(2)/placed.def: $(2)/9_detail_place.odb $(2)/stamps/10_report.sha
	$$(call run_stage,$(1),$(2),10_report,flow/report.tcl)

$(2)/10_cts.odb: $(2)/9_detail_place.odb $(2)/stamps/10_cts.sha
	$$(call run_stage,$(1),$(2),10_cts,flow/clock_tree.tcl,$(ROUTE_CORNERS))

$(2)/11_global_route.odb: $(2)/10_cts.odb $(2)/stamps/11_global_route.sha
	$$(call run_stage,$(1),$(2),11_global_route,flow/global_route.tcl,$(ROUTE_CORNERS))

$(2)/12_detail_route.odb: $(2)/11_global_route.odb $(2)/stamps/12_detail_route.sha
	$$(call run_stage,$(1),$(2),12_detail_route,flow/detail_route.tcl,$(ROUTE_CORNERS))

$(2)/13_finish.odb: $(2)/12_detail_route.odb $(2)/stamps/13_finish.sha
	$$(call run_stage,$(1),$(2),13_finish,flow/finish.tcl,$(ROUTE_CORNERS))
# The ECO stage applies the level's list of changes, none or some, to the
# finished database and writes the final views. Views that come out
# unchanged keep their dates. With a logic patch it starts from the base
# release's database instead (patch.mk).
ifeq ($(3),patch)
$(2)/14_eco.odb: $(ECO_BASE)/base.done $(PATCH_DIR)/patch.tcl $(2)/stamps/14_patch.sha
	$$(call keep_dates_before,$(2)/final.def $(2)/final.v $(2)/final.spef)
	$$(call run_stage,$(1),$(2),14_eco,flow/eco_patch.tcl,$(ROUTE_CORNERS),ECO_BASE_DB=$(ECO_BASE_TOP)/14_eco.odb ECO_BASE_SPEF=$(ECO_BASE_TOP)/final.spef ECO_PATCH=$(PATCH_DIR)/patch.tcl)
	$$(call keep_dates_after,$(2)/final.def $(2)/final.v $(2)/final.spef)
	@cat $(2)/reports/eco_summary.txt
else
$(2)/14_eco.odb: $(2)/13_finish.odb $(2)/stamps/14_eco.sha
	$$(call keep_dates_before,$(2)/final.def $(2)/final.v $(2)/final.spef)
	$$(call run_stage,$(1),$(2),14_eco,flow/eco.tcl,$(ROUTE_CORNERS),FLOW_ECO_CHANGES=flow/$($(1)_DIR)/eco_changes.tcl)
	$$(call keep_dates_after,$(2)/final.def $(2)/final.v $(2)/final.spef)
	@cat $(2)/reports/eco_summary.txt
endif
$(2)/final.def $(2)/final.v $(2)/final.spef: $(2)/14_eco.odb
	@test -f $$@ || (echo "the ECO stage wrote no $$@"; false)

$(2)/reports/final_summary.txt: $(2)/14_eco.odb $(2)/stamps/16_report.sha
	$$(call run_stage,$(1),$(2),16_report,flow/final_report.tcl,$(ROUTE_CORNERS))

$(2)/final.gds: $(2)/final.def $(2)/stamps/15_gds.sha
	MERGE_TOP=$(1) MERGE_DEF=$(2)/final.def MERGE_OUT=$$@ \
	MERGE_LYT=$(PLATFORM_DIR)/KLayout/asap7.lyt MERGE_ALLOW_EMPTY='fake.*' \
	MERGE_LEFS="$$(KIT_LEFS) $$($(1)_MACRO_LEFS)" MERGE_GDS="$$(KIT_GDS) $$($(1)_MACRO_GDS)" \
	  $$(PYTHON_EXE) flow/gds_merge.py > $(2)/logs/15_gds.log 2>&1 || (tail -20 $(2)/logs/15_gds.log; false)
	@tail -1 $(2)/logs/15_gds.log
endef

KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach tag,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
KIT_GDS  := $(foreach tag,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
PYTHON_EXE ?= python3

bev_bank_MACRO_LEFS   := $(PLATFORM_DIR)/lef/fakeram_256x128.lef
bev_bank_MACRO_GDS    :=
bev_gather_MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(BANK_FLOW)/bev_bank.lef
bev_gather_MACRO_GDS  := $(BANK_FLOW)/final.gds

$(eval $(call level_stamps,bev_bank,$(BANK_FLOW)))
$(eval $(call level_stamps,bev_gather,$(TOP_FLOW)))
$(eval $(call level_rules,bev_bank,$(BANK_FLOW)))
$(eval $(call level_rules,bev_gather,$(TOP_FLOW),$(TOP_ECO)))
$(eval $(call stage_stamp,$(BANK_FLOW),11_views,flow/views.tcl))

# The top reads the bank's placed abstract and timing view.
$(BANK_FLOW)/placed_views.done: $(BANK_FLOW)/placed.def $(BANK_FLOW)/stamps/11_views.sha
	$(call keep_dates_before,$(BANK_FLOW)/bev_bank.lib $(BANK_FLOW)/bev_bank.lef)
	$(call run_stage,bev_bank,$(BANK_FLOW),11_views,flow/views.tcl)
	$(call keep_dates_after,$(BANK_FLOW)/bev_bank.lib $(BANK_FLOW)/bev_bank.lef)
	@touch $@
$(BANK_FLOW)/bev_bank.lib $(BANK_FLOW)/bev_bank.lef: $(BANK_FLOW)/placed_views.done
	@test -f $@
$(TOP_FLOW)/1_floorplan.odb: $(BANK_FLOW)/bev_bank.lef $(BANK_FLOW)/bev_bank.lib

# Routed timing views of each level, one corner a session. The slow
# corner's session also writes the routed abstract and the pin table.
VIEW_CORNERS := slow typical fast

# $(1) level, $(2) build folder
define level_views
$(call stage_stamp,$(2),15_views,flow/routed_views.tcl)

$(2)/views_%.done: $(2)/14_eco.odb $(2)/stamps/15_views.sha
	$$(call keep_dates_before,$(2)/$(1)_$$*.lib $(2)/$(1)_routed.lef $(2)/$(1)_pins.csv)
	$$(call run_stage,$(1),$(2),15_views_$$*,flow/routed_views.tcl,$$*)
	$$(call keep_dates_after,$(2)/$(1)_$$*.lib $(2)/$(1)_routed.lef $(2)/$(1)_pins.csv)
	@touch $$@

$(2)/$(1)_%.lib: $(2)/views_%.done
	@test -f $$@

$(2)/$(1)_routed.lef $(2)/$(1)_pins.csv: $(2)/$(1)_slow.lib
	@test -f $$@

.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(2)/views_$(corner).done)
endef

$(eval $(call level_views,bev_bank,$(BANK_FLOW)))
$(eval $(call level_views,bev_gather,$(TOP_FLOW)))

# The routed bank abstract must match the placed one that the top was laid
# out with.
BANK_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(BANK_FLOW)/bev_bank_$(corner).lib)
TOP_VIEWS  := $(foreach corner,$(VIEW_CORNERS),$(TOP_FLOW)/bev_gather_$(corner).lib)

.PHONY: bank-routed-abstract
bank-routed-abstract: $(BANK_FLOW)/bev_bank_routed.lef $(BANK_FLOW)/bev_bank.lef
	@cmp -s $(BANK_FLOW)/bev_bank_routed.lef $(BANK_FLOW)/bev_bank.lef \
	  || (echo "the routed bank abstract differs from the placed one"; \
	      diff $(BANK_FLOW)/bev_bank_routed.lef $(BANK_FLOW)/bev_bank.lef | head; false)

# The top's clock tree balances against the routed bank.
$(TOP_FLOW)/10_cts.odb: $(BANK_VIEWS) | bank-routed-abstract
$(TOP_FLOW)/final.gds: $(BANK_FLOW)/final.gds

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: bank-global-place bank-place top-place place bank-route top-route route floorplan-check floorplan-check-bank \
        floorplan-check-top floorplan-check-fault layout-pictures

bank-global-place: $(BANK_FLOW)/7_global_place.odb
bank-place: $(BANK_FLOW)/placed.def $(BANK_FLOW)/bev_bank.lib
bank-route: $(BANK_FLOW)/final.gds $(BANK_FLOW)/reports/final_summary.txt $(BANK_VIEWS) bank-routed-abstract
top-route: $(TOP_FLOW)/final.gds $(TOP_FLOW)/reports/final_summary.txt
route: bank-route top-route
top-place: $(TOP_FLOW)/placed.def
place: bank-place top-place

# An ECO planned from one level's sign-off run, for example
#   make eco-plan-top ECO_FROM=build/signoff/bev_gather
# adds its changes to the level's list, and the next route applies them.
.PHONY: eco-plan-bank eco-plan-top
eco-plan-bank: $(BANK_FLOW)/13_finish.odb
	@test -d "$(ECO_FROM)/timing" || (echo "ECO_FROM names no sign-off run folder"; false)
	$(call run_stage,bev_bank,$(BANK_FLOW),14_eco_plan,flow/eco.tcl,$(ROUTE_CORNERS),FLOW_ECO_CHANGES=flow/bank/eco_changes.tcl ECO_REPORTS=$(ECO_FROM))
	@grep "^eco:" $(BANK_FLOW)/logs/14_eco_plan.log

eco-plan-top: $(TOP_FLOW)/13_finish.odb
	@test -d "$(ECO_FROM)/timing" || (echo "ECO_FROM names no sign-off run folder"; false)
	$(call run_stage,bev_gather,$(TOP_FLOW),14_eco_plan,flow/eco.tcl,$(ROUTE_CORNERS),FLOW_ECO_CHANGES=flow/top/eco_changes.tcl ECO_REPORTS=$(ECO_FROM))
	@grep "^eco:" $(TOP_FLOW)/logs/14_eco_plan.log

CHECK_FLOORPLAN = $(OPENROAD) -exit scripts/check_floorplan.tcl

floorplan-check-bank: $(BANK_FLOW)/placed.def
	FLOW_LEVEL=bev_bank CHECK_DEF=$(BANK_FLOW)/placed.def PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(CHECK_FLOORPLAN)

floorplan-check-top: $(TOP_FLOW)/placed.def
	FLOW_LEVEL=bev_gather CHECK_DEF=$(TOP_FLOW)/placed.def \
	  CHECK_BANK_DEF=$(BANK_FLOW)/placed.def CHECK_BANK_LEF=$(BANK_FLOW)/bev_bank.lef \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(CHECK_FLOORPLAN)

floorplan-check: floorplan-check-bank floorplan-check-top

# The same checks on the final layouts, and the Vt mix of their netlists.
.PHONY: floorplan-check-routed cell-mix-routed
floorplan-check-routed: $(BANK_FLOW)/final.def $(TOP_FLOW)/final.def
	FLOW_LEVEL=bev_bank CHECK_DEF=$(BANK_FLOW)/final.def PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(CHECK_FLOORPLAN)
	FLOW_LEVEL=bev_gather CHECK_DEF=$(TOP_FLOW)/final.def \
	  CHECK_BANK_DEF=$(BANK_FLOW)/final.def CHECK_BANK_LEF=$(BANK_FLOW)/bev_bank.lef \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(CHECK_FLOORPLAN)

cell-mix-routed: $(BANK_FLOW)/final.v $(TOP_FLOW)/final.v
	tclsh scripts/cell_mix.tcl $(BANK_FLOW)/final.v
	tclsh scripts/cell_mix.tcl $(TOP_FLOW)/final.v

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

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Each level's table of spares and their reach, from its final database.
# It fails on a spare resized, removed or loose, or on a logic cell more
# than 25 um from a spare of any kind or from a spare flop of its clock.
SPARE_OUT := build/spares

# $(1) level, $(2) database, $(3) output folder, $(4) further settings
spare_table = SPARE_LEVEL=$(1) SPARE_DB=$(2) SPARE_OUT=$(3) $(4) \
  $(PNR) -exit -threads 2 scripts/spare_table.tcl > $(3)/$(1).log 2>&1

.PHONY: spare-tables spare-tables-fault
spare-tables: $(BANK_FLOW)/14_eco.odb $(TOP_FLOW)/14_eco.odb
	@mkdir -p $(SPARE_OUT)
	@status=0; for level in bev_bank bev_gather; do \
	  $(call spare_table,$$level,build/$$level/flow/14_eco.odb,$(SPARE_OUT)) || status=1; \
	  grep -h "^MISS\|^spares" $(SPARE_OUT)/$$level.log || { tail -5 $(SPARE_OUT)/$$level.log; status=1; }; \
	done; exit $$status

# The fault run takes the bank's spare NAND3 gates out in memory. The table
# must fail for the count and for their reach.
SPARE_FAULT := $(SPARE_OUT)/fault

spare-tables-fault: $(BANK_FLOW)/14_eco.odb
	@mkdir -p $(SPARE_FAULT)
	@if $(call spare_table,bev_bank,$<,$(SPARE_FAULT),SPARE_FAULT_KIND=nand3); then \
	  echo "the spare table passed a bank without its spare NAND3 gates"; exit 1; \
	fi
	@grep -h "^spares: fail" $(SPARE_FAULT)/bev_bank.log
	@grep -q "^MISS  [0-9]* spares were made and [0-9]* are left" $(SPARE_FAULT)/bev_bank.log \
	  && grep -q "^MISS  .* from the nearest spare nand3$$" $(SPARE_FAULT)/bev_bank.log \
	  || { echo "the spare table failed the bank for another cause"; exit 1; }
	@echo "the spare table failed the bank without its spare NAND3 gates, as it must"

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

# The clock arrival at each bank and at the top's own registers, the skew of
# the bank's port registers to their partners, and every bank port group's
# budget against its flat slack in the four placements. Both corners run at
# once, each in a session of its own.
HIER_OUT := build/bev_gather/hierarchy

# $(1) corner, $(2) bank constraints, $(3) output folder
hierarchy_run = PLATFORM_DIR=$(PLATFORM_DIR) HIER_CORNER=$(1) HIER_OUT=$(3) HIER_TOP=$(TOP_FLOW) \
  HIER_BANK=$(BANK_FLOW) HIER_BANK_SDC=$(2) $(STA) -no_splash -exit scripts/hierarchy_clock.tcl \
  > $(3)/$(1).log 2>&1

.PHONY: hierarchy-clock hierarchy-clock-fault
hierarchy-clock: $(TOP_FLOW)/final.spef $(BANK_FLOW)/final.spef
	@mkdir -p $(HIER_OUT)
	@rm -f $(HIER_OUT)/hierarchy_*.data $(HIER_OUT)/hierarchy.txt
	@pids=""; for corner in $(FLAT_CORNERS); do \
	  $(call hierarchy_run,$$corner,$(BANK_SDC),$(HIER_OUT)) & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for corner in $(FLAT_CORNERS); do \
	  grep -h "^hierarchy" $(HIER_OUT)/$$corner.log || { tail -5 $(HIER_OUT)/$$corner.log; status=1; }; \
	done; \
	HIER_CORNER=combined HIER_OUT=$(HIER_OUT) tclsh scripts/hierarchy_clock.tcl || status=1; \
	cat $(HIER_OUT)/hierarchy.txt || status=1; exit $$status

# The fault copy of the bank's constraints has no hold budget on ret_*. The
# report must fail, for that missing budget.
HIER_FAULT := $(HIER_OUT)/fault

hierarchy-clock-fault: $(BANK_FLOW)/final.spef
	@mkdir -p $(HIER_FAULT)
	sed '/set_output_delay.*-min -20/d' $(BANK_SDC) > $(HIER_FAULT)/bev_bank.sdc
	@if cmp -s $(BANK_SDC) $(HIER_FAULT)/bev_bank.sdc; then \
	  echo "the fault edit no longer matches $(BANK_SDC)"; exit 1; \
	fi
	@if $(call hierarchy_run,slow,$(HIER_FAULT)/bev_bank.sdc,$(HIER_FAULT)); then \
	  echo "the hierarchy clock report passed a bank with no hold budget on ret_*"; exit 1; \
	fi
	@grep -h "^hierarchy clock:" $(HIER_FAULT)/slow.log || tail -5 $(HIER_FAULT)/slow.log
	@grep -q "^hierarchy clock: ret_\* has no -min output delay" $(HIER_FAULT)/slow.log \
	  || { echo "the hierarchy clock report failed the faulty bank for another cause"; exit 1; }
	@echo "the hierarchy clock report failed the bank with no hold budget on ret_*, as it must"

# The window fault moves u_bank0's req_* registers 70 ps early at FF in a
# copy of the last run's data, as release 1.0's tree clocked them. The
# combined table must fail for that group alone.
HIER_WINDOW_FAULT := $(HIER_OUT)/window_fault

.PHONY: hierarchy-clock-window-fault
hierarchy-clock-window-fault:
	@test -f $(HIER_OUT)/hierarchy_slow.data -a -f $(HIER_OUT)/hierarchy_fast.data \
	  || { echo "no hierarchy clock data: run make hierarchy-clock first"; exit 1; }
	@mkdir -p $(HIER_WINDOW_FAULT)
	cp $(HIER_OUT)/hierarchy_slow.data $(HIER_WINDOW_FAULT)/
	echo 'set f [open $(HIER_WINDOW_FAULT)/hierarchy_fast.data w]; set d [read [open $(HIER_OUT)/hierarchy_fast.data]]; \
	  dict set d skew u_bank0 req_* min -70.0; puts $$f $$d; close $$f' | tclsh
	@if HIER_CORNER=combined HIER_OUT=$(HIER_WINDOW_FAULT) tclsh scripts/hierarchy_clock.tcl > $(HIER_WINDOW_FAULT)/combined.log 2>&1; then \
	  echo "the hierarchy clock report passed u_bank0 clocked 70 ps early"; exit 1; \
	fi
	@grep -h "^hierarchy clock:" $(HIER_WINDOW_FAULT)/combined.log
	@grep -q "^hierarchy clock: clock window missed: u_bank0 req_\* at FF -70.0\.\.[-0-9.]*$$" $(HIER_WINDOW_FAULT)/combined.log \
	  || { echo "the hierarchy clock report failed the early bank for another cause"; exit 1; }
	@echo "the hierarchy clock report failed u_bank0 clocked 70 ps early, as it must"

# ----------------------------------------------------------------------------
# Coupling screen
# ----------------------------------------------------------------------------

# Each level's nets ranked by the coupled share of their extracted
# capacitance, with routed length and layers from the DEF. It is a screen
# and no crosstalk analysis, since it sees no timing window and no switching.
# Another build's layouts are screened by naming their files, for example
#   make coupling-screen COUPLING_BANK_SPEF=... COUPLING_RUN="Crosstalk 01"
COUPLING_OUT       := build/coupling
COUPLING_RUN       ?= this build
COUPLING_BANK_SPEF ?= $(BANK_FLOW)/final.spef
COUPLING_BANK_DEF  ?= $(BANK_FLOW)/final.def
COUPLING_TOP_SPEF  ?= $(TOP_FLOW)/final.spef
COUPLING_TOP_DEF   ?= $(TOP_FLOW)/final.def

# $(1) level, $(2) SPEF, $(3) DEF, $(4) output folder
coupling_screen = python3 scripts/coupling_screen.py --level $(1) --spef $(2) --def $(3) --out $(4) \
  --run "$(COUPLING_RUN)"

.PHONY: coupling-screen coupling-screen-fault
coupling-screen: $(COUPLING_BANK_SPEF) $(COUPLING_BANK_DEF) $(COUPLING_TOP_SPEF) $(COUPLING_TOP_DEF)
	$(call coupling_screen,bev_bank,$(COUPLING_BANK_SPEF),$(COUPLING_BANK_DEF),$(COUPLING_OUT))
	$(call coupling_screen,bev_gather,$(COUPLING_TOP_SPEF),$(COUPLING_TOP_DEF),$(COUPLING_OUT))

# The bank's SPEF cut off in its middle, before the resistances of a net,
# must fail the screen for that net's missing *END.
COUPLING_FAULT := $(COUPLING_OUT)/fault

coupling-screen-fault: $(COUPLING_BANK_SPEF) $(COUPLING_BANK_DEF)
	@mkdir -p $(COUPLING_FAULT)
	@awk -v stop=$$(( $$(wc -l < $(COUPLING_BANK_SPEF)) / 2 )) 'NR > stop && /^\*RES/ {exit} {print}' \
	  $(COUPLING_BANK_SPEF) > $(COUPLING_FAULT)/bev_bank.spef
	@if message=$$($(call coupling_screen,bev_bank,$(COUPLING_FAULT)/bev_bank.spef,$(COUPLING_BANK_DEF),$(COUPLING_FAULT)) 2>&1); then \
	  echo "the coupling screen passed a SPEF cut off in its middle"; exit 1; \
	else \
	  echo "$$message" | tail -1; \
	  case "$$message" in *"before its *END"*) ;; *) echo "it failed for another cause"; exit 1 ;; esac; \
	fi
	@echo "the coupling screen failed the cut SPEF, as it must"

# ----------------------------------------------------------------------------
# Release checksums
# ----------------------------------------------------------------------------

# A metal-only change starts from the release's routed views, so a rebuild
# of the release commit must give them again, byte for byte. The GDS is
# written without dates. make release-sums writes the list from this
# build, and make release-sums-check compares this build with it.
RELEASE_SUMS       := eco/release.sha256
RELEASE_SUMS_FILES := $(foreach level,bev_bank bev_gather,$(foreach view,def v spef gds,$(level)/flow/final.$(view)))

.PHONY: release-sums release-sums-check
release-sums: $(foreach file,$(RELEASE_SUMS_FILES),build/$(file))
	@{ echo "# $$(printf '=%.0s' $$(seq 76))"; \
	   echo "# release.sha256: routed views of the release, the base of a metal-only change"; \
	   echo "# $$(printf '=%.0s' $$(seq 76))"; \
	   echo "# Generated by make release-sums from the release build of commit $$(git rev-parse --short HEAD)."; \
	   cd build && sha256sum $(RELEASE_SUMS_FILES); } > $(RELEASE_SUMS).new
	@mv $(RELEASE_SUMS).new $(RELEASE_SUMS); cat $(RELEASE_SUMS)

release-sums-check:
	@test -f $(RELEASE_SUMS) || { echo "no $(RELEASE_SUMS)"; exit 1; }
	cd build && sha256sum -c $(abspath $(RELEASE_SUMS))

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Each level's GDS, abstract, timing views by corner, netlist, parasitics,
# constraints by mode written out plain, and pin table, under the level's
# name, with the flat timing and the hierarchy clock report that confirmed
# the bank's budgets.
HANDOFF     := build/handoff
SDC_MODES   := func shift

# $(1) level, $(2) build folder, $(3) mode
define mode_constraints
$(2)/$(1)_$(3).sdc: $(2)/14_eco.odb $(2)/stamps/17_sdc.sha
	$$(call run_stage,$(1),$(2),17_sdc_$(3),flow/handoff_sdc.tcl,slow,HANDOFF_MODE=$(3))
endef

$(foreach level,bev_bank bev_gather,$(foreach mode,$(SDC_MODES), \
  $(eval $(call mode_constraints,$(level),$($(level)_FLOW),$(mode)))))
$(eval $(call stage_stamp,$(BANK_FLOW),17_sdc,flow/handoff_sdc.tcl))
$(eval $(call stage_stamp,$(TOP_FLOW),17_sdc,flow/handoff_sdc.tcl))

# $(1) level, $(2) build folder
handoff_views = $(2)/final.gds $(2)/$(1)_routed.lef $(foreach corner,$(VIEW_CORNERS),$(2)/$(1)_$(corner).lib) \
                $(2)/final.v $(2)/final.spef $(foreach mode,$(SDC_MODES),$(2)/$(1)_$(mode).sdc) $(2)/$(1)_pins.csv

# $(1) level, $(2) build folder
define copy_views
	@mkdir -p $(HANDOFF)/$(1)
	cp $(2)/final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(2)/$(1)_routed.lef $(HANDOFF)/$(1)/$(1).lef
	cp $(foreach corner,$(VIEW_CORNERS),$(2)/$(1)_$(corner).lib) $(HANDOFF)/$(1)/
	cp $(2)/final.v $(HANDOFF)/$(1)/$(1).v
	cp $(2)/final.spef $(HANDOFF)/$(1)/$(1).spef
	cp $(foreach mode,$(SDC_MODES),$(2)/$(1)_$(mode).sdc) $(2)/$(1)_pins.csv $(HANDOFF)/$(1)/
endef

.PHONY: handoff
handoff: $(call handoff_views,bev_bank,$(BANK_FLOW)) $(call handoff_views,bev_gather,$(TOP_FLOW)) \
    bank-routed-abstract flat-timing hierarchy-clock
	rm -rf $(HANDOFF)
	$(call copy_views,bev_bank,$(BANK_FLOW))
	$(call copy_views,bev_gather,$(TOP_FLOW))
	cat $(FLAT_OUT)/summary_slow.txt $(FLAT_OUT)/summary_fast.txt > $(HANDOFF)/flat_timing.txt
	cp $(HIER_OUT)/hierarchy.txt $(HANDOFF)/hierarchy_clock.txt
	cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@cat $(HANDOFF)/flat_timing.txt; echo "hand-off views in $(HANDOFF):"; cd $(HANDOFF) && ls -R
