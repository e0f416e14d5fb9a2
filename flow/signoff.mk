# SIGN-OFF RUN
# Both levels from the sources to GDS, the sign-off command on each, then the project's own checks.
# A build step that fails stops the run. Every check runs, and the run fails at the end if any did.
SIGNOFF_LOGS ?= $(BUILD_DIR)/signoff_run

# A recipe line that names make directly would run under make -n, so the steps call it through this.
SIGNOFF_MAKE = $(MAKE) --no-print-directory

# $(call signoff_step,NAME,COMMAND): one step into its own log, with a summary line
signoff_step = start=$$(date +%s); \
  if { $2; } > $(SIGNOFF_LOGS)/$1.log 2>&1; then outcome=PASS; else outcome=FAIL; fi; \
  echo "$$outcome $1 ($$(( $$(date +%s) - start )) s)" | tee -a $(SIGNOFF_LOGS)/summary.txt; \
  test $$outcome = PASS || tail -20 $(SIGNOFF_LOGS)/$1.log

signoff_summary = echo; echo "SUMMARY"; cat $(SIGNOFF_LOGS)/summary.txt

# $(call signoff_build,NAME,COMMAND)
signoff_build = $(call signoff_step,$1,$2); test $$outcome = PASS || { $(signoff_summary); exit 1; }

# $(call signoff_check,NAME,COMMAND)
signoff_check = $(call signoff_step,$1,$2); true

# $(call signoff_verdict,NAME,CONFIG): the command exits 0 on an open or partial verdict too, so
# only a last line of SIGNOFF PASS passes here.
# A release run gives SIGNOFF_FLAGS=--release, and then compares its figures with the recorded ones.
SIGNOFF_FLAGS ?= --record
signoff_verdict = $(call signoff_check,$1,signoff run $2 $(SIGNOFF_FLAGS) && tail -1 $(SIGNOFF_LOGS)/$1.log | grep -q '^SIGNOFF PASS')

# $(call signoff_targets,TARGETS,DEF)
# The outline is sized for its utilization at placement, so the targets are held on the placed DEF.
signoff_targets = env CHECK_DEF=$2 TARGETS=$1 openroad -exit -no_init scripts/check_targets.tcl

.PHONY: signoff handoff

signoff:
	@rm -rf $(SIGNOFF_LOGS)
	@mkdir -p $(SIGNOFF_LOGS)
	@touch $(SIGNOFF_LOGS)/summary.txt

	@$(call signoff_build,place-slice,$(SIGNOFF_MAKE) place-slice)
	@$(call signoff_build,final-slice,$(SIGNOFF_MAKE) final-slice)
	@$(call signoff_build,slice-views,$(SIGNOFF_MAKE) slice-views)
	@$(call signoff_build,place-top,$(SIGNOFF_MAKE) place-top)
	@$(call signoff_build,cts-top,$(SIGNOFF_MAKE) cts-top)
	@$(call signoff_build,grt-top,$(SIGNOFF_MAKE) grt-top)
	@$(call signoff_build,route-top,$(SIGNOFF_MAKE) route-top)
	@$(call signoff_build,finish-top,$(SIGNOFF_MAKE) finish-top)
	@$(call signoff_build,top-views,$(SIGNOFF_MAKE) top-views)

	@$(call signoff_verdict,signoff-slice,signoff/rcp_slice.toml)
	@$(call signoff_verdict,signoff-top,signoff/$(TOP_SIGNOFF_NAME).toml)

	@$(call signoff_check,check-scan-slice,$(SIGNOFF_MAKE) check-scan-slice)
	@$(call signoff_check,check-scan-top,$(SIGNOFF_MAKE) check-scan-top)
	@$(call signoff_check,check-four-state,$(SIGNOFF_MAKE) check-four-state)
	@$(call signoff_check,check-invariants,$(SIGNOFF_MAKE) check-invariants)
	@$(call signoff_check,check-slvt,$(SIGNOFF_MAKE) check-slvt)
	@$(call signoff_check,check-collar,$(SIGNOFF_MAKE) check-collar)
	@$(call signoff_check,check-spares,$(SIGNOFF_MAKE) check-spares)
	@$(call signoff_check,targets-slice,$(call signoff_targets,scripts/targets_rcp_slice.tcl,$(SLICE_RESULTS)/3_place.def))
	@$(call signoff_check,targets-top,$(call signoff_targets,scripts/targets_rcp_top.tcl,$(TOP_RESULTS)/3_place.def))
	@$(call signoff_check,flat-timing,$(SIGNOFF_MAKE) flat-timing)
	@$(call signoff_check,check-ir-split,$(SIGNOFF_MAKE) check-ir-split)
	@$(call signoff_check,scan-chain-list,$(SIGNOFF_MAKE) scan-chain-list)
	@$(call signoff_check,handoff-sdc,$(SIGNOFF_MAKE) handoff-sdc)
	@$(call signoff_check,unchecked-endpoints,$(SIGNOFF_MAKE) unchecked-endpoints)
	@$(call signoff_check,handoff,$(SIGNOFF_MAKE) handoff)
	@$(call signoff_check,check-handoff,$(SIGNOFF_MAKE) check-handoff)
	@$(call signoff_check,cell-growth,$(SIGNOFF_MAKE) cell-growth)
	@$(call signoff_check,worst-paths,$(SIGNOFF_MAKE) worst-paths)

	@$(signoff_summary)
	@! grep -q '^FAIL' $(SIGNOFF_LOGS)/summary.txt

# HAND-OFF VIEWS
# Netlists and parasitics come from the sign-off folders, so they are the ones that were judged.
# Pairs of source and name in the hand-off folder.
HANDOFF_DIR           ?= $(BUILD_DIR)/handoff
HANDOFF_SLICE_SIGNOFF ?= $(BUILD_DIR)/signoff/rcp_slice
HANDOFF_TOP_SIGNOFF   ?= $(TOP_FINAL_SIGNOFF)
HANDOFF_CORNERS        = SS TT FF
HANDOFF_MODES          = func bist shift

HANDOFF_SLICE = \
  $(SLICE_RESULTS)/6_final.gds rcp_slice.gds \
  $(TOP_SLICE_VIEWS)/rcp_slice.lef rcp_slice.lef \
  $(foreach corner,slow typ fast,$(TOP_SLICE_VIEWS)/rcp_slice_$(corner).lib rcp_slice_$(corner).lib) \
  $(HANDOFF_SLICE_SIGNOFF)/layout/final.v rcp_slice.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE_SIGNOFF)/parasitics/$(corner).spef rcp_slice_$(corner).spef) \
  $(foreach sdc,$(addprefix rcp_slice_,$(HANDOFF_MODES)),$(foreach corner,$(HANDOFF_CORNERS), \
    $(SDC_RESOLVED_DIR)/rcp_slice/$(sdc)_$(corner).sdc $(sdc)_$(corner).sdc)) \
  $(SLICE_RESULTS)/rcp_slice_chains.txt rcp_slice_chains.txt \
  $(CHECK_SPARES)/rcp_slice/spares.txt rcp_slice_spares.txt

HANDOFF_TOP = \
  $(TOP_FINAL_RESULTS)/6_final.gds rcp_top.gds \
  $(TOP_FINAL_VIEWS)/rcp_top.lef rcp_top.lef \
  $(TOP_FINAL_VIEWS)/rcp_top_overlap.lef rcp_top_overlap.lef \
  $(foreach corner,slow typ fast,$(TOP_FINAL_VIEWS)/rcp_top_$(corner).lib rcp_top_$(corner).lib) \
  $(HANDOFF_TOP_SIGNOFF)/layout/final.v rcp_top.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_SIGNOFF)/parasitics/$(corner).spef rcp_top_$(corner).spef) \
  $(foreach sdc,$(addprefix rcp_top_,$(HANDOFF_MODES)),$(foreach corner,$(HANDOFF_CORNERS), \
    $(SDC_RESOLVED_DIR)/rcp_top/$(sdc)_$(corner).sdc $(sdc)_$(corner).sdc)) \
  $(TOP_FINAL_RESULTS)/rcp_top_core_chains.txt rcp_top_core_chains.txt \
  $(TOP_FINAL_RESULTS)/rcp_top_apb_chain.txt rcp_top_apb_chain.txt \
  $(SCAN_CHAIN_LIST) rcp_top_scan_chains.txt \
  $(CHECK_SPARES)/rcp_top/spares.txt rcp_top_spares.txt

# $(call handoff_missing,PAIRS)
handoff_missing = set -- $1; while [ $$\# -gt 0 ]; do test -f "$$1" || { echo "hand-off: missing $$1"; missing=1; }; shift 2; done

# $(call handoff_copy,PAIRS,DIR)
handoff_copy = set -- $1; while [ $$\# -gt 0 ]; do cp "$$1" $2/$$2; shift 2; done

handoff:
	@missing=0; $(call handoff_missing,$(HANDOFF_SLICE)); $(call handoff_missing,$(HANDOFF_TOP)); test $$missing -eq 0
	rm -rf $(HANDOFF_DIR)/rcp_slice $(HANDOFF_DIR)/rcp_top
	mkdir -p $(HANDOFF_DIR)/rcp_slice $(HANDOFF_DIR)/rcp_top
	@$(call handoff_copy,$(HANDOFF_SLICE),$(HANDOFF_DIR)/rcp_slice)
	@$(call handoff_copy,$(HANDOFF_TOP),$(HANDOFF_DIR)/rcp_top)
	ls -l $(HANDOFF_DIR)/rcp_slice $(HANDOFF_DIR)/rcp_top

# DRC COVERAGE
# Each sign-off run checks a sample of windows, and another seed draws others. The seeds' runs each
# get their own folder, and the count of windows checked adds the sign-off run's own.
DRC_SEEDS     ?= 1 2
DRC_SLICE_SEEDS ?= $(DRC_SEEDS)
DRC_TOP_SEEDS   ?= $(DRC_SEEDS)
DRC_SEED_DIR  ?= $(BUILD_DIR)/signoff_drc
DRC_SEED_JOBS ?= 8

# $(call drc_windows,NAME,WIDTH,HEIGHT,OPTIONS,SEEDS)
drc_windows = $(PYTHON_EXE) scripts/drc_windows.py --width $2 --height $3 $4 signoff=$(BUILD_DIR)/signoff/$1/drc \
  $(foreach seed,$5,seed-$(seed)=$(DRC_SEED_DIR)/$1_seed$(seed)/drc) > $(DRC_SEED_DIR)/$1_windows.txt; \
  status=$$?; cat $(DRC_SEED_DIR)/$1_windows.txt; test $$status -eq 0

.PHONY: drc-seeds drc-coverage

drc-seeds:
	mkdir -p $(DRC_SEED_DIR)
	for level in rcp_slice $(TOP_SIGNOFF_NAME); do \
	  for seed in $$(if [ $$level = rcp_slice ]; then echo $(DRC_SLICE_SEEDS); else echo $(DRC_TOP_SEEDS); fi); do \
	    signoff run signoff/$$level.toml --only drc --seed $$seed -j $(DRC_SEED_JOBS) --out $(DRC_SEED_DIR)/$${level}_seed$$seed \
	      > $(DRC_SEED_DIR)/$${level}_seed$$seed.log 2>&1; \
	    tail -1 $(DRC_SEED_DIR)/$${level}_seed$$seed.log; \
	    grep -q 'PASS  drc' $(DRC_SEED_DIR)/$${level}_seed$$seed.log || exit 1; \
	  done; \
	done

# $(call drc_top_windows,SEEDS)
drc_top_windows = $(call drc_windows,$(TOP_SIGNOFF_NAME),264,351,--notch 132$(comma)175.5,$1)

drc-coverage:
	mkdir -p $(DRC_SEED_DIR)
	$(call drc_windows,rcp_slice,80,135.5,,$(DRC_SLICE_SEEDS))
	$(call drc_top_windows,$(DRC_TOP_SEEDS))
