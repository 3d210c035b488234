# ============================================================================
# pictures.mk: layout pictures of a release for the README and run records
# ============================================================================

# For example
#   make release-pictures PICTURE_BUILD=build PICTURE_RUN="Release 01"
# draws the top by unit, the bank by stage and the top's routing congestion
# into PICTURE_OUT, with the run's name in each title and file name.
PICTURE_BUILD ?= build
PICTURE_OUT   ?= runs/pictures
PICTURE_RUN   ?=

PICTURE_FILES := bev_bank/flow/final.def bev_bank/flow/final.v bev_bank/flow/bev_bank.lef \
                 bev_gather/flow/final.def bev_gather/flow/final.v bev_gather/flow/11_global_route.odb

# $(1) build folder, $(2) run, $(3) output folder, $(4) guide file, $(5) pictures
picture_env = PICTURE_BUILD=$(1) PICTURE_RUN="$(2)" PICTURE_OUT=$(3) PICTURE_GUIDES=$(4) \
              PICTURE_PARTS="$(5)" PLATFORM_DIR=$(PLATFORM_DIR)

.PHONY: release-pictures release-pictures-fault

# The router's guides of the top's global route are written to a folder of
# their own, which goes when the pictures are drawn.
release-pictures:
	@test -n "$(PICTURE_RUN)" || { echo "release pictures: PICTURE_RUN names no run"; exit 1; }
	@for file in $(PICTURE_FILES); do \
	  test -s $(PICTURE_BUILD)/$$file || { echo "release pictures: missing layout file $(PICTURE_BUILD)/$$file"; exit 1; }; \
	done
	@work=$$(mktemp -d); trap 'rm -rf $$work' EXIT; \
	PICTURE_DB=$(PICTURE_BUILD)/bev_gather/flow/11_global_route.odb PICTURE_GUIDES=$$work/top.guide \
	  $(PNR) -exit -threads 4 flow/congestion_picture.tcl > $$work/guides.log 2>&1 \
	  || { tail -20 $$work/guides.log; echo "release pictures: no guides of the top"; exit 1; }; \
	$(call picture_env,$(PICTURE_BUILD),$(PICTURE_RUN),$(PICTURE_OUT),$$work/top.guide,top bank congestion) \
	  $(PYTHON_EXE) flow/release_pictures.py

# Both faults must stop the pictures, each for its own cause: a build folder
# without layouts, and a top whose residue_check cells were renamed.
release-pictures-fault:
	@work=$$(mktemp -d); trap 'rm -rf $$work' EXIT; \
	if $(MAKE) --no-print-directory release-pictures PICTURE_BUILD=$$work/empty PICTURE_RUN=Fault \
	     PICTURE_OUT=$$work/out > $$work/missing.log 2>&1; then \
	  echo "release pictures passed a build folder without layouts"; exit 1; \
	fi; \
	grep "^release pictures:" $$work/missing.log; \
	grep -q "^release pictures: missing layout file" $$work/missing.log \
	  || { echo "release pictures failed the empty build folder for another cause"; exit 1; }; \
	mkdir -p $$work/build/bev_gather/flow; \
	ln -s $(abspath $(PICTURE_BUILD))/bev_bank $$work/build/bev_bank; \
	for file in final.def final.v; do \
	  sed 's/u_residue\./u_renamed./g' $(PICTURE_BUILD)/bev_gather/flow/$$file > $$work/build/bev_gather/flow/$$file; \
	done; \
	if $(call picture_env,$$work/build,Fault,$$work/out,,top) $(PYTHON_EXE) flow/release_pictures.py \
	     > $$work/unit.log 2>&1; then \
	  echo "release pictures passed a top without residue_check cells"; exit 1; \
	fi; \
	grep "^release pictures:" $$work/unit.log; \
	grep -q "^release pictures: unit residue_check matches no cell" $$work/unit.log \
	  || { echo "release pictures failed the renamed top for another cause"; exit 1; }; \
	echo "release pictures failed both faulty builds, as they must"
