# ============================================================================
# checks.mk: scan shift, reset, latency, epoch and camera simulations
# ============================================================================

# Included by the top Makefile, or run alone with make -f tools/checks.mk.
# Alone, it takes the kit, tool and flow settings from their own includes,
# and its default is the reset check rather than the flow's first stage.
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
ifndef LIB_DIR
include tools/tools.mk
endif
ifndef BANK_FLOW
include flow/flow.mk
.DEFAULT_GOAL := reset-x-check
endif

SIM            := poppy
CHECK_THREADS  ?= 4
CHECK_SEED     ?= 1
CHECK_DIR      := build/checks

BANK_RTL       ?= rtl/bev_pkg.sv rtl/clock_gate.sv rtl/bank_ram.sv rtl/bev_bank.sv
TOP_RTL        ?= rtl/bev_pkg.sv \
                  $(sort $(filter-out rtl/bev_pkg.sv rtl/bev_bank.sv rtl/bank_ram.sv,$(wildcard rtl/*.sv)))
BANK_RAM_LEF   ?= $(PLATFORM_DIR)/lef/fakeram_256x128.lef
PARK_RAM_LEF   ?= $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
MACRO_MODELS   := $(wildcard rtl/macros/*.sv)

.PHONY: reset-x-check reset-x-check-bank reset-x-check-top reset-x-check-fault \
        latency-check latency-check-fault \
        scan-shift scan-shift-bank scan-shift-top scan-shift-fault

# ----------------------------------------------------------------------------
# Four-state reset check
# ----------------------------------------------------------------------------

RESET_X_DIR       := $(CHECK_DIR)/reset_x
RESET_X_BANK      := $(BANK_RTL) $(MACRO_MODELS) tests/cases/reset_x_bank.sv
RESET_X_TOP       := rtl/bev_pkg.sv $(filter-out rtl/bev_pkg.sv,$(sort $(TOP_RTL) $(BANK_RTL))) \
                     $(MACRO_MODELS) tests/cases/reset_x_top.sv

# $(1) run folder, $(2) harness, $(3) sources, $(4) level
define reset_x_run
	@mkdir -p $(1)
	@printf '%s\n' $(3) > $(1)/files.f
	$(SIM) sim -f $(1)/files.f --top $(2) --seed $(CHECK_SEED) --timescale 1ps/100fs \
	  --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) > $(1)/sim.log 2>&1; \
	  status=$$?; grep "^reset-x\|^ERROR" $(1)/sim.log | head -20; \
	  test $$status -eq 0 && grep -q "^reset-x: pass, $(4)," $(1)/sim.log
endef

reset-x-check-bank:
	$(call reset_x_run,$(RESET_X_DIR)/bev_bank,reset_x_bank,$(RESET_X_BANK),bev_bank)

reset-x-check-top:
	@test -f rtl/bev_gather.sv || { echo "rtl/bev_gather.sv does not exist, so the top's reset check can't run"; exit 1; }
	$(call reset_x_run,$(RESET_X_DIR)/bev_gather,reset_x_top,$(RESET_X_TOP),bev_gather)

reset-x-check: reset-x-check-bank reset-x-check-top

# The fault copy's reset branch holds ret_valid instead of clearing it, so
# the flop leaves reset unknown. The check must fail, on ret_valid.
RESET_X_FAULT := $(RESET_X_DIR)/fault

reset-x-check-fault:
	@mkdir -p $(RESET_X_FAULT)
	sed 's/ret_valid <= 1.b0;/ret_valid <= ret_valid;/' rtl/bev_bank.sv > $(RESET_X_FAULT)/bev_bank.sv
	@if cmp -s rtl/bev_bank.sv $(RESET_X_FAULT)/bev_bank.sv; then \
	  echo "the fault edit no longer matches rtl/bev_bank.sv"; exit 1; \
	fi
	@if $(MAKE) --no-print-directory -f tools/checks.mk reset-x-fault-run; then \
	  echo "the reset check passed a bank whose ret_valid has no reset"; exit 1; \
	fi
	@grep -q "reset-x: ret_valid is x" $(RESET_X_FAULT)/sim.log \
	  || { echo "the reset check failed the faulty bank for another cause"; exit 1; }
	@echo "the reset check failed the bank whose ret_valid has no reset, as it must"

.PHONY: reset-x-fault-run
reset-x-fault-run:
	$(call reset_x_run,$(RESET_X_FAULT),reset_x_bank,$(subst rtl/bev_bank.sv,$(RESET_X_FAULT)/bev_bank.sv,$(RESET_X_BANK)),bev_bank)

# ----------------------------------------------------------------------------
# Bank latency
# ----------------------------------------------------------------------------

LATENCY_DIR   := $(CHECK_DIR)/latency
LATENCY_FILES := rtl/bev_pkg.sv $(filter-out rtl/bev_pkg.sv,$(sort $(TOP_RTL) $(BANK_RTL))) \
                 $(MACRO_MODELS) tb/bev_tb_pkg.sv tests/cases/latency_top.sv

# The fill epoch has no reset, so from an unknown start every fill would be
# unknown. The registers start at 0 instead.
# $(1) run folder, $(2) sources
define latency_run
	@mkdir -p $(1)
	@printf '%s\n' $(2) > $(1)/files.f
	$(SIM) sim -f $(1)/files.f --top latency_top --seed $(CHECK_SEED) --timescale 1ps/100fs --x-initial 0 \
	  --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) > $(1)/sim.log 2>&1; \
	  status=$$?; grep "^latency\|^sample\|^ERROR" $(1)/sim.log | head -40; \
	  test $$status -eq 0 && grep -q "^latency: pass, 4 banks, [0-9]* cycles$$" $(1)/sim.log
endef

latency-check:
	$(call latency_run,$(LATENCY_DIR),$(LATENCY_FILES))

# The fault copy of the crossbar gives bank 0's return one more register,
# on valid, tag and data alike. The check must fail bank 0 alone, at 9.
LATENCY_FAULT := $(LATENCY_DIR)/fault

latency-check-fault:
	@mkdir -p $(LATENCY_FAULT)
	sed -e 's/^  assign fill_data  = fill_data_q;$$/&\n  logic fault_valid_q; logic [4:0] fault_tag_q; logic [255:0] fault_data_q; always_ff @(posedge core_clk) begin fault_valid_q <= ret_valid[0]; fault_tag_q <= ret_tag[0]; fault_data_q <= ret_data[0]; end/' \
	    -e 's/ret_valid_q <= ret_valid;/ret_valid_q <= {ret_valid[3:1], fault_valid_q};/' \
	    -e 's/ret_tag_q  <= ret_tag;/ret_tag_q  <= {ret_tag[3:1], fault_tag_q};/' \
	    -e 's/ret_data_q <= ret_data;/ret_data_q <= {ret_data[3:1], fault_data_q};/' \
	    rtl/xbar.sv > $(LATENCY_FAULT)/xbar.sv
	@test $$(grep -c "fault_" $(LATENCY_FAULT)/xbar.sv) -eq 4 \
	  || { echo "the fault edit no longer matches rtl/xbar.sv"; exit 1; }
	@if $(MAKE) --no-print-directory -f tools/checks.mk latency-fault-run; then \
	  echo "the latency check passed a crossbar with an extra return register on bank 0"; exit 1; \
	fi
	@grep -q "^latency: FAIL, bank 0, 9 cycles, expected 8$$" $(LATENCY_FAULT)/sim.log \
	  && test $$(grep -c "^latency: bank [123], 8 cycles$$" $(LATENCY_FAULT)/sim.log) -eq 3 \
	  && grep -q "latency: FAIL, 1 of 4 banks, 0 other errors" $(LATENCY_FAULT)/sim.log \
	  || { echo "the latency check failed the faulty crossbar for another cause"; exit 1; }
	@echo "the latency check failed bank 0 alone, at 9 cycles, as it must"

.PHONY: latency-fault-run
latency-fault-run:
	$(call latency_run,$(LATENCY_FAULT),$(subst rtl/xbar.sv,$(LATENCY_FAULT)/xbar.sv,$(LATENCY_FILES)))

# The same run with the fill epoch forced to a power-up value other than 0.
# The plusarg goes into the run's file list, which the simulator reads as
# arguments.
LATENCY_EPOCH_DIR := $(LATENCY_DIR)/epoch

.PHONY: latency-check-epoch
latency-check-epoch:
	$(call latency_run,$(LATENCY_EPOCH_DIR),$(LATENCY_FILES) +epoch=A5)
	@grep -q "^latency: power-up epoch 0xA5, requests carry 0xA6$$" $(LATENCY_EPOCH_DIR)/sim.log \
	  || { echo "the latency run did not start from epoch 0xA5"; exit 1; }

# ----------------------------------------------------------------------------
# Fill epoch
# ----------------------------------------------------------------------------

# One run a power-up value of the epoch, in four states, since the harness
# forces the only flops that no reset clears. 0xFE steps to 0xFF at the
# power-up reset and wraps to 0x00 at the first core reset.
EPOCH_DIR    := $(CHECK_DIR)/epoch
EPOCH_FILES  := $(subst tests/cases/latency_top.sv,tests/cases/epoch_top.sv,$(LATENCY_FILES))
EPOCH_VALUES := 00 7F FE FF
EPOCH_RUNS   := $(addprefix epoch-run-,$(EPOCH_VALUES))
EPOCH_LOGS   := $(foreach value,$(EPOCH_VALUES),$(EPOCH_DIR)/$(value)/sim.log)

.PHONY: epoch-check epoch-check-fault epoch-fault-run $(EPOCH_RUNS)

# $(1) run folder, $(2) power-up epoch, $(3) more plusargs
define epoch_run
	@mkdir -p $(1)
	@printf '%s\n' $(EPOCH_FILES) > $(1)/files.f
	$(SIM) sim -f $(1)/files.f --top epoch_top --seed $(CHECK_SEED) --timescale 1ps/100fs \
	  --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) +epoch=$(2) $(3) > $(1)/sim.log 2>&1; \
	  status=$$?; grep "^epoch\|^ERROR" $(1)/sim.log | head -20; \
	  test $$status -eq 0 && grep -q "^epoch: pass, 3 cases$$" $(1)/sim.log
endef

$(EPOCH_RUNS): epoch-run-%:
	@rm -f $(EPOCH_DIR)/$*/sim.log
	$(call epoch_run,$(EPOCH_DIR)/$*,$*,)

# Every value must give the same miss latency, and 0xFE the wrap.
epoch-check: $(EPOCH_RUNS)
	@test $$(cat $(EPOCH_LOGS) | grep -c "^epoch: 0x[0-9A-F][0-9A-F] pass, ") -eq 12 \
	  || { echo "the epoch runs passed fewer than 12 cases"; exit 1; }
	@test $$(grep -ho "misses out [0-9]* cycles" $(EPOCH_LOGS) | sort -u | wc -l) -eq 1 \
	  || { echo "the power-up values give different miss latencies"; exit 1; }
	@grep -q "^epoch: 0x00 pass, 1 core reset from 0xFF, " $(EPOCH_DIR)/FE/sim.log \
	  || { echo "the run from 0xFE did not cross the wrap at its core reset"; exit 1; }
	@echo "epoch: pass, 12 cases from power-up values $(EPOCH_VALUES)"

# The fault run sends the fill that follows the core reset with the tag of
# the epoch before it and expects it to land. The run must fail on that
# fill alone.
EPOCH_FAULT := $(EPOCH_DIR)/fault

epoch-check-fault:
	@rm -f $(EPOCH_FAULT)/sim.log
	@if $(MAKE) --no-print-directory -f tools/checks.mk epoch-fault-run; then \
	  echo "the epoch check passed a fill sent with the previous epoch's tag"; exit 1; \
	fi
	@grep -q "^epoch: 0x80 pass, power-up 0x7F, " $(EPOCH_FAULT)/sim.log \
	  && grep -q "^epoch: FAIL, 0x81, the fill of slot [0-9]* with tag 0x80[0-9a-f] wrote 0 of 128 beats and landed 0 times$$" $(EPOCH_FAULT)/sim.log \
	  && test $$(grep -c "^epoch: FAIL" $(EPOCH_FAULT)/sim.log) -eq 1 \
	  && grep -q "epoch: FAIL, 1 of 2 cases passed, 1 errors$$" $(EPOCH_FAULT)/sim.log \
	  || { echo "the epoch check failed the old tag for another cause"; exit 1; }
	@echo "the epoch check dropped the fill with the previous epoch's tag and failed on it, as it must"

epoch-fault-run:
	$(call epoch_run,$(EPOCH_FAULT),7F,+old_tag_fault)

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------

SCAN_CELLS := $(PLATFORM_DIR)/verilog/stdcell

# The layout whose chains are shifted: placed (the default, in CI) or final
# (the routed DEF, with the clock trees, hold buffers and repeaters).
SCAN_LAYOUT ?= placed

# $(1) run folder, $(2) placed DEF, $(3) macro LEFs
define scan_trace
	@test -f $(2) || { echo "$(2) does not exist, so the level must be placed first"; exit 1; }
	@mkdir -p $(1)
	PLATFORM_DIR=$(PLATFORM_DIR) SCAN_OUT=$(1) SCAN_DEF=$(2) SCAN_MACRO_LEFS="$(3)" \
	  $(PNR) -exit -threads $(CHECK_THREADS) scripts/scan_shift.tcl > $(1)/trace.log 2>&1 \
	  || (tail -20 $(1)/trace.log; false)
endef

# $(1) run folder
define scan_run
	$(SIM) sim -f $(1)/bench/files.f --top scan_shift_tb -nospecify --timescale 1ns/1ps \
	  --seed $(CHECK_SEED) --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
	  > $(1)/sim.log 2>&1; \
	  status=$$?; sed -n '/^scan shift:/,$$p' $(1)/sim.log | grep -v "^ *Time:"; \
	  test $$status -eq 0 && grep -q "^scan shift: all [0-9]* chains pass" $(1)/sim.log
endef

SCAN_BANK_DIR  := $(CHECK_DIR)/bev_bank/scan_$(SCAN_LAYOUT)
SCAN_TOP_DIR   := $(CHECK_DIR)/bev_gather/scan_$(SCAN_LAYOUT)
SCAN_FAULT_DIR := $(CHECK_DIR)/bev_bank/scan_fault

SCAN_BANK_BENCH = python3 scripts/scan_bench.py --level bev_bank \
  --netlist $(SCAN_BANK_DIR)/netlist.v --chains $(SCAN_BANK_DIR)/chains.txt \
  --report $(BANK_FLOW)/reports/scan_chains.txt --shells $(SCAN_BANK_DIR)/macro_shells.v \
  --models $(MACRO_MODELS) --cells $(SCAN_CELLS) --seed $(CHECK_SEED)

scan-shift-bank:
	$(call scan_trace,$(SCAN_BANK_DIR),$(BANK_FLOW)/$(SCAN_LAYOUT).def,$(BANK_RAM_LEF))
	$(SCAN_BANK_BENCH) --out $(SCAN_BANK_DIR)/bench
	$(call scan_run,$(SCAN_BANK_DIR))

# The top's bank chains run through the bank's own placed netlist.
scan-shift-top: scan-shift-bank
	@test -f $(TOP_NETLIST) || { echo "$(TOP_NETLIST) does not exist, so the top's chains can't be checked"; exit 1; }
	$(call scan_trace,$(SCAN_TOP_DIR),$(TOP_FLOW)/$(SCAN_LAYOUT).def,$(PARK_RAM_LEF) $(BANK_FLOW)/bev_bank.lef)
	python3 scripts/scan_bench.py --level bev_gather \
	  --netlist $(SCAN_TOP_DIR)/netlist.v --chains $(SCAN_TOP_DIR)/chains.txt \
	  --report $(TOP_FLOW)/reports/scan_chains.txt --shells $(SCAN_TOP_DIR)/macro_shells.v \
	  --partition-netlist $(SCAN_BANK_DIR)/netlist.v --partition-chains $(SCAN_BANK_DIR)/chains.txt \
	  --partition-report $(BANK_FLOW)/reports/scan_chains.txt \
	  --partition-shells $(SCAN_BANK_DIR)/macro_shells.v \
	  --models $(MACRO_MODELS) --cells $(SCAN_CELLS) --seed $(CHECK_SEED) --out $(SCAN_TOP_DIR)/bench
	$(call scan_run,$(SCAN_TOP_DIR))

scan-shift: scan-shift-bank scan-shift-top

.PHONY: scan-shift-routed
scan-shift-routed:
	$(MAKE) --no-print-directory -f tools/checks.mk scan-shift SCAN_LAYOUT=final

# A copy of the bank's netlist has the SI of flops 100 and 300 of chain 1
# exchanged, which cuts the chain to 196 flops and closes the rest on
# itself. The simulation must fail that chain alone.
scan-shift-fault:
	$(call scan_trace,$(SCAN_FAULT_DIR),$(BANK_FLOW)/placed.def,$(BANK_RAM_LEF))
	$(subst $(SCAN_BANK_DIR),$(SCAN_FAULT_DIR),$(SCAN_BANK_BENCH)) --swap-scan-inputs 1:100:300 \
	  --out $(SCAN_FAULT_DIR)/bench
	@if $(MAKE) --no-print-directory -f tools/checks.mk scan-fault-run; then \
	  echo "the scan shift passed a cut chain"; exit 1; \
	fi
	@grep -q "^ *1 .* FAIL shift" $(SCAN_FAULT_DIR)/sim.log \
	  && test $$(grep -c "FAIL" $(SCAN_FAULT_DIR)/sim.log) -eq 1 \
	  || { echo "the scan shift failed the cut netlist for another cause"; exit 1; }
	@echo "the scan shift failed the cut chain 1 alone, as it must"

.PHONY: scan-fault-run
scan-fault-run:
	$(call scan_run,$(SCAN_FAULT_DIR))

# ----------------------------------------------------------------------------
# Camera enable
# ----------------------------------------------------------------------------

# The testbench's camera enable tests, in four states. The fill epoch has no
# reset, so the registers start at 0 as in the latency run.
CAMERA_DIR   := $(CHECK_DIR)/camera_enable
CAMERA_FILES := rtl/bev_pkg.sv $(filter-out rtl/bev_pkg.sv,$(sort $(TOP_RTL) $(BANK_RTL))) \
                $(MACRO_MODELS) tb/bev_tb_pkg.sv tb/stream_check.sv tb/bev_gather_tb.sv

# $(1) run folder, $(2) sources, $(3) test
define camera_run
	@mkdir -p $(1)
	@printf '%s\n' $(2) > $(1)/files.f
	$(SIM) sim -f $(1)/files.f --top bev_gather_tb --seed $(CHECK_SEED) --x-initial 0 \
	  --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) +test=$(3) +period_ns=0.943 > $(1)/sim.log 2>&1; \
	  status=$$?; grep "BENCH\|cells in\|^ERROR" $(1)/sim.log | head -20; \
	  test $$status -eq 0 && test "$$(tail -1 $(1)/sim.log)" = "BENCH PASS" && ! grep -q "BENCH FAIL" $(1)/sim.log
endef

.PHONY: camera-enable-check camera-enable-check-fault camera-enable-fault-run
camera-enable-check:
	$(call camera_run,$(CAMERA_DIR),$(CAMERA_FILES),cameras)

# The fault copy of the ring keeps camera_enable through the ring reset, so
# it powers up at 0. The power-up test must read 0x0000 and fail.
CAMERA_FAULT := $(CAMERA_DIR)/fault

camera-enable-check-fault:
	@mkdir -p $(CAMERA_FAULT)
	sed -e "s/shadow_camera_enable_q <= '1;/shadow_camera_enable_q <= shadow_camera_enable_q;/" \
	    rtl/cfg_ring.sv > $(CAMERA_FAULT)/cfg_ring.sv
	@test $$(grep -c "shadow_camera_enable_q <= shadow_camera_enable_q;" $(CAMERA_FAULT)/cfg_ring.sv) -eq 1 \
	  || { echo "the fault edit no longer matches rtl/cfg_ring.sv"; exit 1; }
	@if $(MAKE) --no-print-directory -f tools/checks.mk camera-enable-fault-run; then \
	  echo "the camera enable tests passed a ring whose camera_enable has no reset"; exit 1; \
	fi
	@grep -q "camera power-up: camera_enable reads 0000, expected 003f$$" $(CAMERA_FAULT)/sim.log \
	  || { echo "the camera enable tests failed the faulty ring for another cause"; exit 1; }
	@echo "the power-up test read camera_enable at 0x0000 from the faulty ring and failed, as it must"

camera-enable-fault-run:
	$(call camera_run,$(CAMERA_FAULT),$(subst rtl/cfg_ring.sv,$(CAMERA_FAULT)/cfg_ring.sv,$(CAMERA_FILES)),camera_power_up)

# ----------------------------------------------------------------------------
# Routed netlists against the RTL
# ----------------------------------------------------------------------------

# A routed netlist holds scan flops, tree buffers, repair and patch cells
# that no synthesis wrote, so it is compared from the reset on, with scan
# and test mode off and the scan outputs left out of both sides. Fill and
# tap cells drop out as cells without logic.
EQUIV_THREADS ?= 4
EQUIV_BUDGET  ?= 3600

# $(1) run folder, $(2) top, $(3) reference, $(4) netlist, $(5) clocks,
# $(6) macro Liberty, $(7) hints, $(8) reset
define prove_routed
	tclsh tools/eqcheck_job.tcl $(1) top $(2) reference $(3) netlist $(4) \
	  clocks "$(5)" libraries "$(EQUIV_CELL_LIBS) $(6)" hold "scan_en 0 test_mode 0" hints "$(7)" \
	  drop_ports scan_out reset "$(8)" budget $(EQUIV_BUDGET) threads $(EQUIV_THREADS) > /dev/null
	cd $$(realpath $(1)) && eqcheck --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -o "Verdict: [A-Z -]*([a-z 0-9]*)" run.log || tail -3 run.log; exit $$status
endef

# A netlist that must fail: exit 1 (a difference) passes the fault run, and
# any other exit, a proof or no answer among them, fails it.
# $(1) run folder, and the rest as for prove_routed
define prove_routed_fault
	tclsh tools/eqcheck_job.tcl $(1) top $(2) reference $(3) netlist $(4) \
	  clocks "$(5)" libraries "$(EQUIV_CELL_LIBS) $(6)" hold "scan_en 0 test_mode 0" hints "$(7)" \
	  drop_ports scan_out reset "$(8)" budget $(EQUIV_BUDGET) threads $(EQUIV_THREADS) > /dev/null
	cd $$(realpath $(1)) && eqcheck --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -o "Verdict: [A-Z -]*([a-z 0-9]*)" run.log || tail -3 run.log; \
	  if test $$status -eq 1; then echo "the changed netlist was found unequal, as it must"; \
	  else echo "the changed netlist was not found unequal (exit $$status)"; exit 1; fi
endef

# ----------------------------------------------------------------------------
# Changed RTL against a released RTL
# ----------------------------------------------------------------------------

# The proof of a release that keeps the function compares the new netlist
# with a reference of the released RTL. Where a RAM's clock is gated in one
# and not in the other, the boxes differ at their clock pins, although the
# RAM ignores an edge with its enable low. Both sides then take the RAM's
# simulation model in place of the box, the reference as RTL and the
# netlist as a netlist of the model built here, whose array is all flops.
# $(1) model netlist, $(2) model top, $(3) model RTL, $(4) bits in the array
define ram_model
	@mkdir -p $(dir $(1))
	MODEL_TOP=$(2) MODEL_RTL=$(3) MODEL_NETLIST=$(1) MODEL_BITS=$(4) MODEL_THREADS=$(EQUIV_THREADS) \
	SYNTH_VT_TAGS="$(SYNTH_VT_TAGS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  gatesyn tools/ram_model.tcl > $(1).log 2>&1 || (tail -20 $(1).log; false)
	@grep -h "PROOF-001\|FLOW-040" $(1).log
endef

# The stages of the level's synthesis hold the RAMs as boxes, which the
# proof can't read beside the models, so it runs without hints.
# $(1) run folder, $(2) top, $(3) reference, $(4) netlist, $(5) model
# netlists, $(6) clocks, $(7) macro Liberty, $(8) reset
define prove_release
	tclsh tools/eqcheck_job.tcl $(1) top $(2) reference $(3) netlist $(4) models "$(5)" \
	  clocks "$(6)" libraries "$(EQUIV_CELL_LIBS) $(7)" hold "scan_en 0 test_mode 0" \
	  reset "$(8)" budget $(EQUIV_BUDGET) threads $(EQUIV_THREADS) > /dev/null
	cd $$(realpath $(1)) && eqcheck --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -o "Verdict: [A-Z -]*([a-z 0-9]*)" run.log || tail -3 run.log; exit $$status
endef

# A netlist that must differ from the released RTL: exit 1 passes the fault
# run, and any other exit, a proof or no answer among them, fails it.
# $(1) run folder, and the rest as for prove_release
define prove_release_fault
	tclsh tools/eqcheck_job.tcl $(1) top $(2) reference $(3) netlist $(4) models "$(5)" \
	  clocks "$(6)" libraries "$(EQUIV_CELL_LIBS) $(7)" hold "scan_en 0 test_mode 0" \
	  reset "$(8)" budget $(EQUIV_BUDGET) threads $(EQUIV_THREADS) > /dev/null
	cd $$(realpath $(1)) && eqcheck --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -o "Verdict: [A-Z -]*([a-z 0-9]*)" run.log || tail -3 run.log; \
	  grep "points that differ" run.log | cut -c1-300; \
	  if test $$status -eq 1; then echo "the changed netlist was found unequal to the released RTL, as it must"; \
	  else echo "the changed netlist was not found unequal to the released RTL (exit $$status)"; exit 1; fi
endef

# ----------------------------------------------------------------------------
# Cell-stream window of the power workload
# ----------------------------------------------------------------------------

# The workload's stream of resident two-camera cells, in ns at the sign-off
# period, written as the power window of signoff/power_stream.toml. The
# bench has no random choice, so every design that is equal at its ports
# streams in the same cycles.
STREAM_DIR   := $(CHECK_DIR)/stream_window
STREAM_FILES := rtl/bev_pkg.sv $(filter-out rtl/bev_pkg.sv,$(sort $(TOP_RTL) $(BANK_RTL))) \
                $(MACRO_MODELS) tb/bev_tb_pkg.sv tb/stream_check.sv tb/bev_gather_tb.sv \
                tests/cases/stream_window.sv
STREAM_TOML  := signoff/power_stream.toml

.PHONY: power-window
power-window:
	@mkdir -p $(STREAM_DIR)
	@printf '%s\n' $(STREAM_FILES) > $(STREAM_DIR)/files.f
	$(SIM) sim -f $(STREAM_DIR)/files.f --top stream_window --seed $(CHECK_SEED) --timescale 1ns/1ps --x-initial 0 \
	  --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) +test=workload +period_ns=0.943 \
	  > $(STREAM_DIR)/sim.log 2>&1 || { tail -20 $(STREAM_DIR)/sim.log; exit 1; }
	@grep -q "^BENCH PASS" $(STREAM_DIR)/sim.log || { echo "the workload did not pass"; exit 1; }
	@line=$$(grep -m1 "^stream: from [0-9.]* ns to [0-9.]* ns$$" $(STREAM_DIR)/sim.log) \
	  || { echo "the workload printed no stream window"; exit 1; }; \
	set -- $$line; \
	{ echo "# $$(printf '=%.0s' $$(seq 76))"; \
	  echo "# power_stream.toml: power window of the workload's cell stream"; \
	  echo "# $$(printf '=%.0s' $$(seq 76))"; \
	  echo ""; \
	  echo "# Generated by make power-window."; \
	  echo "[power]"; \
	  echo "from_ns = $$3"; \
	  echo "to_ns   = $$6"; } > $(STREAM_TOML); \
	cat $(STREAM_TOML)
