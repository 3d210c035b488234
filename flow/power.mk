# ============================================================================
# power.mk: power, cells and area of both levels by group
# ============================================================================

# Reads the sign-off runs in POWER_SIGNOFF, whole workload, and runs the
# power check again over the cell stream alone. The tables of a release go
# to POWER_OUT.
POWER_SIGNOFF ?= build/signoff
POWER_DIR     ?= build/power
POWER_OUT     ?= $(POWER_DIR)/power.rst
POWER_LABEL   ?= this build
POWER_MARGIN_bev_bank   := 10
POWER_MARGIN_bev_gather := 5

.PHONY: power-stream power-paths power-breakdown power-breakdown-fault

# The top counts each bank with the bank's own run, so the bank goes first.
power-stream:
	@mkdir -p $(POWER_DIR)
	@for level in bev_bank bev_gather; do \
	  signoff run signoff/$$level.toml --only power -D window=stream --out $(POWER_DIR)/$${level}_stream \
	    > $(POWER_DIR)/$${level}_stream.log 2>&1; \
	  tail -1 $(POWER_DIR)/$${level}_stream.log; \
	  grep -q "^PASS  power" $(POWER_DIR)/$${level}_stream.log || { echo "the stream power of $$level did not pass"; exit 1; }; \
	done

# Hold slack of the hold buffers at the fast corner and setup slack of
# every cell at the slow corner, on the flow's extraction.
power-paths:
	@mkdir -p $(POWER_DIR)
	@for level in bev_bank bev_gather; do \
	  for table in hold:fast setup:slow; do \
	    kind=$${table%%:*}; corner=$${table##*:}; \
	    PLATFORM_DIR=$(PLATFORM_DIR) PATHS_TABLE=$$kind PATHS_CORNER=$$corner PATHS_LEVEL=$$level \
	    PATHS_FLOW=build/$$level/flow PATHS_BANK=$(BANK_FLOW) PATHS_OUT=$(POWER_DIR)/$${level}_$$kind.tsv \
	      $(STA) -no_splash -exit scripts/power_paths.tcl > $(POWER_DIR)/$${level}_$$kind.log 2>&1 \
	      || { tail -5 $(POWER_DIR)/$${level}_$$kind.log; exit 1; }; \
	    tail -1 $(POWER_DIR)/$${level}_$$kind.log; \
	  done; \
	done

# $(1) level, $(2) synthesis netlist of the same names
define power_breakdown
	python3 scripts/power_breakdown.py --level $(1) --netlist build/$(1)/flow/final.v --synth $(2) \
	  --run $(POWER_SIGNOFF)/$(1) --stream $(POWER_DIR)/$(1)_stream --banks $(POWER_SIGNOFF)/bev_bank \
	  --bank-lef $(BANK_FLOW)/bev_bank.lef --hold $(POWER_DIR)/$(1)_hold.tsv --hold-margin $(POWER_MARGIN_$(1)) \
	  --setup $(POWER_DIR)/$(1)_setup.tsv --platform $(PLATFORM_DIR) --json $(POWER_DIR)/$(1).json
endef

power-breakdown:
	$(call power_breakdown,bev_bank,$(BANK_SYNTH)/bev_bank.v)
	$(call power_breakdown,bev_gather,$(TOP_SYNTH)/bev_gather.v)

# A power table cut off in its middle must fail the breakdown.
POWER_FAULT := $(POWER_DIR)/fault

power-breakdown-fault:
	@rm -rf $(POWER_FAULT) && mkdir -p $(POWER_FAULT)/stream/power
	@cp $(POWER_DIR)/bev_bank_stream/report.json $(POWER_FAULT)/stream/
	@head -c 20000 $(POWER_DIR)/bev_bank_stream/power/instances.tsv > $(POWER_FAULT)/stream/power/instances.tsv
	@if message=$$(python3 scripts/power_breakdown.py --level bev_bank --netlist $(BANK_FLOW)/final.v \
	    --synth $(BANK_SYNTH)/bev_bank.v --run $(POWER_SIGNOFF)/bev_bank --stream $(POWER_FAULT)/stream \
	    --platform $(PLATFORM_DIR) --json $(POWER_FAULT)/bank.json 2>&1); then \
	  echo "the breakdown passed a power table cut off in its middle"; exit 1; \
	else \
	  echo "$$message" | tail -1; \
	  case "$$message" in *"unreadable line"*) ;; *) echo "it failed for another cause"; exit 1 ;; esac; \
	fi
	@echo "the breakdown failed the cut power table, as it must"
