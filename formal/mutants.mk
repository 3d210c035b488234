# ============================================================================
# mutants.mk: equivalence proofs of the two surviving mutants
# ============================================================================

# Included by the top Makefile, or run alone with make -f formal/mutants.mk.
# Every run starts from the repository root, where the sby files find
# their sources.
SBY            ?= sby
MUTANT_LIMIT   ?= 360
MUTANT_SOURCE  := formal/mutants
MUTANT_DIR     := build/formal/mutants
MUTANT_COPIES  := $(MUTANT_DIR)/src

.PHONY: mutant-proofs mutant-proof-tile-dir mutant-proof-bank-gate mutant-proof-fault

# ----------------------------------------------------------------------------
# Recipes
# ----------------------------------------------------------------------------

# Each sby file stops its run after 300 s, and MUTANT_LIMIT catches a run
# that hangs outside sby's own timer.
# $(call mutant_run,SBY FILE,TASK,RUN)
define mutant_run
	@command -v $(SBY) > /dev/null || { echo "$(SBY) is not on PATH, so the mutant proofs can't run"; exit 1; }
	@for solver in yices-smt2 z3; do \
	  command -v $$solver > /dev/null || { echo "$$solver is not on PATH, so the mutant proofs can't run"; exit 1; }; \
	done
	@mkdir -p $(MUTANT_DIR)
	@start=$$(date +%s); \
	timeout $(MUTANT_LIMIT) $(SBY) -f -d $(MUTANT_DIR)/$(3) $(1) $(2) > $(MUTANT_DIR)/$(3).log 2>&1; \
	echo $$? > $(MUTANT_DIR)/$(3).status; \
	echo $$(($$(date +%s) - start)) > $(MUTANT_DIR)/$(3).seconds
	@grep -E "summary: +failed|DONE|ERROR" $(MUTANT_DIR)/$(3).log | sed 's/^SBY *[0-9:]* *//' | tail -n 6
endef

# The task's depth and engines, for the summary
mutant_depth  = $$(sed -n 's/^$(2): depth //p' $(1))
mutant_engine = $$(sed -n '/^\[engines\]/,/^$$/s/^\($(2): \)\{0,1\}\(smtbmc .*\)$$/\2/p' $(1) | paste -s -d / -)

# A proof passes on exit status 0 with sby's PASS line, and on nothing else
# $(call mutant_prove,SBY FILE,TASK,RUN)
define mutant_prove
	$(call mutant_run,$(1),$(2),$(3))
	@test "$$(cat $(MUTANT_DIR)/$(3).status)" = 0 && grep -q "DONE (PASS, rc=0)" $(MUTANT_DIR)/$(3).log \
	  || { echo "mutant proof $(3) did not pass, see $(MUTANT_DIR)/$(3).log"; exit 1; }
	@echo "mutant proof $(3): PASS, k-induction depth $(mutant_depth), $(mutant_engine), $$(cat $(MUTANT_DIR)/$(3).seconds) s"
endef

# A fault run must end in FAIL, with ASSERTION failing in the base case
# $(call mutant_fault,SBY FILE,TASK,RUN,ASSERTION)
define mutant_fault
	$(call mutant_run,$(1),$(2),$(3))
	@status=$$(cat $(MUTANT_DIR)/$(3).status); \
	if test "$$status" = 0; then echo "fault run $(3) passed, which it must not"; exit 1; fi; \
	test "$$status" = 2 && grep -q "DONE (FAIL, rc=2)" $(MUTANT_DIR)/$(3).log \
	  || { echo "fault run $(3) ended with status $$status, not a counterexample"; exit 1; }
	@grep -q "summary: *failed assertion [a-z_0-9]*\.$(4) at .* step [0-9]*$$" $(MUTANT_DIR)/$(3).log \
	  || { echo "fault run $(3) failed for another cause than $(4)"; exit 1; }
	@echo "fault run $(3): FAIL as it must, $(4) at step" \
	  "$$(sed -n 's/.*summary: *failed assertion [a-z_0-9]*\.$(4) at .* step \([0-9]*\)$$/\1/p' $(MUTANT_DIR)/$(3).log | head -n 1)," \
	  "$(mutant_engine), $$(cat $(MUTANT_DIR)/$(3).seconds) s"
endef

# Each edit is counted, so that a change to the RTL that a sed script no
# longer matches stops the proof instead of proving something else.
# $(call mutant_count,FILE,PATTERN,COUNT)
define mutant_count
	@test $$(grep -c -e '$(2)' $(1)) = $(3) \
	  || { echo "$(1): expected $(3) lines matching $(2) after the edit"; exit 1; }
endef

# ----------------------------------------------------------------------------
# Tile directory
# ----------------------------------------------------------------------------

TILE_DIR_SBY   := $(MUTANT_SOURCE)/tile_dir_lane0.sby
TILE_MITER_SBY := $(MUTANT_SOURCE)/tile_dir_miter.sby
TILE_COPIES    := $(MUTANT_COPIES)/tile_dir_mutant.sv

$(MUTANT_COPIES)/tile_dir_mutant.sv: rtl/tile_dir.sv $(MUTANT_SOURCE)/tile_dir_mutant.sed
	@mkdir -p $(dir $@)
	sed -f $(MUTANT_SOURCE)/tile_dir_mutant.sed $< > $@.new
	$(call mutant_count,$@.new,^module tile_dir_mutant\b,1)
	$(call mutant_count,$@.new,commit_now\[l\] *= (l == 0 ? 1.b1 : commit_valid\[l\]) & ~commit_done\[l\];,1)
	@mv $@.new $@

# The property is the proof. The miter then shows the outputs equal
# directly, with the property among the invariants that carry it.
mutant-proof-tile-dir: $(TILE_COPIES)
	$(call mutant_prove,$(TILE_DIR_SBY),prove,tile_dir_prove)
	$(call mutant_prove,$(TILE_MITER_SBY),prove,tile_dir_miter)

# ----------------------------------------------------------------------------
# Bank footprint gate
# ----------------------------------------------------------------------------

BANK_GATE_SBY := $(MUTANT_SOURCE)/bank_gate.sby
BANK_COPIES   := $(MUTANT_COPIES)/bev_bank.sv $(MUTANT_COPIES)/bev_bank_mutant.sv \
                 $(MUTANT_COPIES)/bev_bank_late.sv

$(MUTANT_COPIES)/bev_bank.sv: rtl/bev_bank.sv $(MUTANT_SOURCE)/bank_cut.sed $(MUTANT_SOURCE)/bank_operands.sed
	@mkdir -p $(dir $@)
	sed -f $(MUTANT_SOURCE)/bank_cut.sed $< | sed -f $(MUTANT_SOURCE)/bank_operands.sed > $@.new
	$(call mutant_count,$@.new,always_ff @(posedge core_clk) if (\(s3_clk\|s4_clk\|ret_clk\)) begin,3)
	$(call mutant_count,$@.new,bank_ram #(.INDEX([0-3])) u_ram[0-3],4)
	$(call mutant_count,$@.new,ret_pixels <= s4_pixels;,1)
	$(call mutant_count,$@.new,\(top\|slope\|sum\) *=,0)
	@mv $@.new $@

$(MUTANT_COPIES)/bev_bank_mutant.sv: $(MUTANT_COPIES)/bev_bank.sv $(MUTANT_SOURCE)/bank_gate_mutant.sed
	sed -f $(MUTANT_SOURCE)/bank_gate_mutant.sed $< > $@.new
	$(call mutant_count,$@.new,^module bev_bank_mutant\b,1)
	$(call mutant_count,$@.new,\.enable      (1.b1),1)
	@mv $@.new $@

$(MUTANT_COPIES)/bev_bank_late.sv: $(MUTANT_COPIES)/bev_bank.sv $(MUTANT_SOURCE)/bank_gate_late.sed
	sed -f $(MUTANT_SOURCE)/bank_gate_late.sed $< > $@.new
	$(call mutant_count,$@.new,^module bev_bank_mutant\b,1)
	$(call mutant_count,$@.new,\.enable      (s3_valid),2)
	@mv $@.new $@

# The scan-mode run compares returned values only, as the crossbar reads
# them, with test_mode free (Bench 02, section 4).
mutant-proof-bank-gate: $(BANK_COPIES)
	$(call mutant_prove,$(BANK_GATE_SBY),prove,bank_gate_prove)
	$(call mutant_prove,$(BANK_GATE_SBY),scan_mode,bank_gate_scan_mode)

# ----------------------------------------------------------------------------
# Both, and the fault runs
# ----------------------------------------------------------------------------

mutant-proofs: mutant-proof-tile-dir mutant-proof-bank-gate

# One-cycle core resets after the first must break the directory property
# and the directory miter, a footprint gate one cycle late must change a
# returned sample, and a free test_mode must change a held ret_tag or
# ret_data.
mutant-proof-fault: $(TILE_COPIES) $(BANK_COPIES)
	$(call mutant_fault,$(TILE_DIR_SBY),short_reset,tile_dir_short_reset,lane0_empty_holds_nothing)
	$(call mutant_fault,$(TILE_MITER_SBY),short_reset,tile_dir_miter_short_reset,outputs_equal)
	$(call mutant_fault,$(BANK_GATE_SBY),late_gate,bank_gate_late_gate,returned_equal)
	$(call mutant_fault,$(BANK_GATE_SBY),test_mode_free,bank_gate_test_mode_free,held_equal)
