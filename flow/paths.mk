# ============================================================================
# paths.mk: worst timing paths of a run, for its record
# ============================================================================

WORST_SIGNOFF ?= build/signoff
WORST_HIER    ?= build/bev_gather/hierarchy
WORST_OUT     ?= build/worst_paths.rst
WORST_FAULT   := tests/cases/worst_paths_cut.rpt

.PHONY: worst-paths worst-paths-fault

# The flat paths through the banks are those that hierarchy-clock left in
# WORST_HIER. They are read as they are, since a new flat run takes minutes.
worst-paths:
	@mkdir -p $(dir $(WORST_OUT))
	python3 scripts/worst_paths.py --signoff $(WORST_SIGNOFF) --hierarchy $(WORST_HIER) > $(WORST_OUT).new \
	  || { rm -f $(WORST_OUT).new; exit 1; }
	python3 -m docutils --halt=warning $(WORST_OUT).new > /dev/null || { rm -f $(WORST_OUT).new; exit 1; }
	@mv $(WORST_OUT).new $(WORST_OUT)
	@echo "worst paths in $(WORST_OUT)"

# The fault report is a hold report of the bank whose third path stops
# after its arrival time. The tables must fail, on that path.
worst-paths-fault:
	@test $$(grep -c "^Startpoint:" $(WORST_FAULT)) -eq 5 && test $$(grep -c "slack (" $(WORST_FAULT)) -eq 4 \
	  || { echo "$(WORST_FAULT) no longer holds five paths with one cut short"; exit 1; }
	@if message=$$(python3 scripts/worst_paths.py --report bev_bank hold $(WORST_FAULT) 2>&1 > /dev/null); then \
	  echo "the worst path tables passed a report with a path cut short"; exit 1; \
	else \
	  echo "$$message"; \
	  case "$$message" in \
	    "worst paths: path 3 of $(WORST_FAULT) "*"is cut short"*) ;; \
	    *) echo "the worst path tables failed the cut report for another cause"; exit 1 ;; \
	  esac; \
	fi
	@echo "the worst path tables failed the report with its third path cut short, as they must"
