include tools/checks.mk

CHECKS_DIR ?= $(BUILD_DIR)/checks

CHECK_KIT           = $(FLOW_HOME)/platforms/asap7
CHECK_LEFS          = $(addprefix $(CHECK_KIT)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
                        asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef)
CHECK_SLICE_RESULTS = $(BUILD_DIR)/rcp_slice/results
CHECK_TOP_RESULTS   = $(TOP_FINAL_RESULTS)
CHECK_TOP_FLOW      = $(BUILD_DIR)/rcp_top/results/asap7/rcp_top/base
CHECK_SLICE_LEF     = $(BUILD_DIR)/rcp_slice/views/rcp_slice.lef

# A level's routed DEF, or its placed one before routing. A placement run after routing leaves the
# routed DEF in place, and sign-off reads that one.
check_layout = $(firstword $(wildcard $1/6_final.def $1/3_place.def))
CHECK_SLICE_DEF ?= $(call check_layout,$(CHECK_SLICE_RESULTS))
CHECK_TOP_DEF   ?= $(call check_layout,$(CHECK_TOP_RESULTS))

# Every input is copied before use, because the flows may rewrite them during a check.
# $(call check_copy,FILE,DIR)
check_copy = test -f "$1" || { echo "missing input: $1"; exit 1; }; cp "$1" $2/

# A level's scan chain lists in the order of its routed DEF, or of its placed one before routing. The
# chains are ordered again after the clock tree, and the stitch after placement keeps its own list.
# $(call check_chains,RESULTS,LIST,DIR) copies RESULTS/LIST.txt, or RESULTS/LIST_placed.txt, to DIR/LIST.txt.
check_chains = list=$1/$2$(if $(wildcard $1/6_final.def),,_placed).txt; \
  test -f "$$list" || { echo "missing input: $$list"; exit 1; }; cp "$$list" $3/$2.txt

.PHONY: check-scan-slice check-scan-top check-four-state check-four-state-rtl check-four-state-netlist check-four-state-routed \
  check-slvt check-slvt-slice check-slvt-top check-ir-split check-collar

# CELL MODELS
# The kit models its cells in RVT only, so the LVT and SLVT names are made from them. The
# project's models of the clock gate and the tie cells take the place of the kit's.
CHECK_CELLS = $(CHECKS_DIR)/cells/asap7_cells.v
CHECK_CELL_SOURCES = $(addprefix $(CHECK_KIT)/verilog/stdcell/asap7sc7p5t_,AO_RVT_TT_201020.v \
  INVBUF_RVT_TT_201020.v OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v)
CHECK_MODELS = models/fakeregfile_128x64.sv models/ICGx1_ASAP7_75t_L.sv models/asap7_tie_cells.sv

$(CHECK_CELLS): $(CHECK_CELL_SOURCES)
	mkdir -p $(@D)
	for flavour in L SL; do sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $^; done \
	  | awk '/^module (ICGx1|TIEHIx1|TIELOx1)_ASAP7_75t_L / {skip = 1} !skip {print} /^endmodule/ {skip = 0}' > $@.tmp
	mv $@.tmp $@

# SCAN SHIFT
# $(call scan_netlist,DEF,LEFS,NETLIST)
scan_netlist = SCAN_DEF=$1 SCAN_LEFS="$2" SCAN_NETLIST=$3 $(call check_layout_script,scripts/scan_shift.tcl,$3.log) \
  || { tail -5 $3.log; exit 1; }

# $(call scan_shift,DIR,TOP,NETLISTS,GENERATOR_OPTIONS)
# A chain that differs from its list still runs, so the simulation shows what the layout does.
scan_shift = python3 scripts/scan_shift.py --top $2 $(foreach netlist,$3,--netlist $(netlist)) --cells $(CHECK_CELLS) \
  --bench $1/scan_shift_tb.sv $4 > $1/chains.log 2>&1; trace=$$?; \
  $(call check_simulation,$(CHECK_CELLS) $(CHECK_MODELS) $3 $1/scan_shift_tb.sv,scan_shift_tb,$1/simulation.log); simulation=$$?; \
  cat $1/chains.log; grep -E '^(chain|SCAN|ERROR)' $1/simulation.log || tail -5 $1/simulation.log; \
  test $$trace -eq 0 && test $$simulation -eq 0 && grep -q '^SCAN PASS' $1/simulation.log

CHECK_SCAN_SLICE = $(CHECKS_DIR)/scan_slice

check-scan-slice: $(CHECK_CELLS)
	@test -n "$(CHECK_SLICE_DEF)" || { echo "scan shift: no placed or routed DEF in $(CHECK_SLICE_RESULTS)"; exit 1; }
	rm -rf $(CHECK_SCAN_SLICE)
	mkdir -p $(CHECK_SCAN_SLICE)
	cp $(CHECK_SLICE_DEF) $(CHECK_SCAN_SLICE)/rcp_slice.def
	$(call check_chains,$(CHECK_SLICE_RESULTS),rcp_slice_chains,$(CHECK_SCAN_SLICE))
	$(call scan_netlist,$(CHECK_SCAN_SLICE)/rcp_slice.def,$(CHECK_LEFS),$(CHECK_SCAN_SLICE)/rcp_slice.v)
	$(call scan_shift,$(CHECK_SCAN_SLICE),rcp_slice,$(CHECK_SCAN_SLICE)/rcp_slice.v, \
	  --chains $(CHECK_SCAN_SLICE)/rcp_slice_chains.txt)

# The top's netlist holds each slice as a cell, whose netlist comes from the slice's own layout.
# That layout must be the one the top's slice views were written from.
CHECK_SCAN_TOP = $(CHECKS_DIR)/scan_top

check-scan-top: $(CHECK_CELLS)
	@test -n "$(CHECK_TOP_DEF)" || { echo "scan shift: no placed or routed DEF in $(CHECK_TOP_RESULTS)"; exit 1; }
	@test -n "$(CHECK_SLICE_DEF)" || { echo "scan shift: no placed or routed DEF in $(CHECK_SLICE_RESULTS)"; exit 1; }
	rm -rf $(CHECK_SCAN_TOP)
	mkdir -p $(CHECK_SCAN_TOP)
	cp $(CHECK_TOP_DEF) $(CHECK_SCAN_TOP)/rcp_top.def
	cp $(CHECK_SLICE_DEF) $(CHECK_SCAN_TOP)/rcp_slice.def
	$(call check_copy,$(CHECK_SLICE_LEF),$(CHECK_SCAN_TOP))
	$(call check_chains,$(CHECK_SLICE_RESULTS),rcp_slice_chains,$(CHECK_SCAN_TOP))
	$(call check_chains,$(CHECK_TOP_RESULTS),rcp_top_core_chains,$(CHECK_SCAN_TOP))
	$(call check_chains,$(CHECK_TOP_RESULTS),rcp_top_apb_chain,$(CHECK_SCAN_TOP))
	$(call scan_netlist,$(CHECK_SCAN_TOP)/rcp_slice.def,$(CHECK_LEFS),$(CHECK_SCAN_TOP)/rcp_slice.v)
	$(call scan_netlist,$(CHECK_SCAN_TOP)/rcp_top.def,$(CHECK_LEFS) $(CHECK_SCAN_TOP)/rcp_slice.lef,$(CHECK_SCAN_TOP)/rcp_top.v)
	$(call scan_shift,$(CHECK_SCAN_TOP),rcp_top,$(CHECK_SCAN_TOP)/rcp_top.v $(CHECK_SCAN_TOP)/rcp_slice.v, \
	  --chains $(CHECK_SCAN_TOP)/rcp_top_core_chains.txt --chains $(CHECK_SCAN_TOP)/rcp_top_apb_chain.txt \
	  --block rcp_slice=$(CHECK_SCAN_TOP)/rcp_slice_chains.txt --clock 39=pclk)

# SCAN CHAIN LIST
# Run both scan shift checks first. The hand-off list is traced in the routed layouts and written
# only when it agrees with the logs of their last runs. make handoff copies it.
SCAN_LIST_DIR     ?= $(CHECKS_DIR)/scan_chain_list
SCAN_LIST_SLICE   ?= $(CHECK_SLICE_RESULTS)/6_final.def
SCAN_LIST_TOP     ?= $(CHECK_TOP_RESULTS)/6_final.def
SCAN_CHAIN_LIST    = $(SCAN_LIST_DIR)/rcp_top_scan_chains.txt

.PHONY: scan-chain-list

scan-chain-list: $(CHECK_CELLS)
	rm -rf $(SCAN_LIST_DIR)
	mkdir -p $(SCAN_LIST_DIR)/slice_check $(SCAN_LIST_DIR)/top_check
	$(call check_copy,$(SCAN_LIST_SLICE),$(SCAN_LIST_DIR))
	mv $(SCAN_LIST_DIR)/$(notdir $(SCAN_LIST_SLICE)) $(SCAN_LIST_DIR)/rcp_slice.def
	$(call check_copy,$(SCAN_LIST_TOP),$(SCAN_LIST_DIR))
	mv $(SCAN_LIST_DIR)/$(notdir $(SCAN_LIST_TOP)) $(SCAN_LIST_DIR)/rcp_top.def
	$(call check_copy,$(CHECK_SLICE_LEF),$(SCAN_LIST_DIR))
	$(call check_copy,$(CHECK_SLICE_RESULTS)/rcp_slice_chains.txt,$(SCAN_LIST_DIR))
	$(call check_copy,$(CHECK_TOP_RESULTS)/rcp_top_core_chains.txt,$(SCAN_LIST_DIR))
	$(call check_copy,$(CHECK_TOP_RESULTS)/rcp_top_apb_chain.txt,$(SCAN_LIST_DIR))
	$(call check_copy,$(CHECK_SCAN_SLICE)/chains.log,$(SCAN_LIST_DIR)/slice_check)
	$(call check_copy,$(CHECK_SCAN_TOP)/chains.log,$(SCAN_LIST_DIR)/top_check)
	$(call check_copy,$(CHECK_SCAN_TOP)/simulation.log,$(SCAN_LIST_DIR)/top_check)
	$(call scan_netlist,$(SCAN_LIST_DIR)/rcp_slice.def,$(CHECK_LEFS),$(SCAN_LIST_DIR)/rcp_slice.v)
	$(call scan_netlist,$(SCAN_LIST_DIR)/rcp_top.def,$(CHECK_LEFS) $(SCAN_LIST_DIR)/rcp_slice.lef,$(SCAN_LIST_DIR)/rcp_top.v)
	python3 scripts/scan_chain_list.py --top rcp_top --netlist $(SCAN_LIST_DIR)/rcp_top.v \
	  --netlist $(SCAN_LIST_DIR)/rcp_slice.v --cells $(CHECK_CELLS) --cells models/ICGx1_ASAP7_75t_L.sv \
	  --chains $(SCAN_LIST_DIR)/rcp_top_core_chains.txt --chains $(SCAN_LIST_DIR)/rcp_top_apb_chain.txt \
	  --block rcp_slice=$(SCAN_LIST_DIR)/rcp_slice_chains.txt --clock 39=pclk \
	  --trace $(SCAN_LIST_DIR)/top_check/chains.log --simulation $(SCAN_LIST_DIR)/top_check/simulation.log \
	  --block-trace rcp_slice=$(SCAN_LIST_DIR)/slice_check/chains.log \
	  --source "rcp_top $(notdir $(SCAN_LIST_TOP))" --source "rcp_slice $(notdir $(SCAN_LIST_SLICE))" \
	  --out $(SCAN_CHAIN_LIST)

# FOUR-STATE POWER-UP
# The synthesized top holds each slice as a cell, so the slice's synthesized netlist is read with it.
CHECK_FOUR_STATE = $(CHECKS_DIR)/four_state
CHECK_RTL = $(addprefix $(TOP_FINAL_SRC)/,rtl/common/rcp_pkg.sv $(filter-out rtl/common/rcp_pkg.sv,$(wildcard rtl/common/*.sv)) \
  $(wildcard rtl/slice/*.sv) $(wildcard rtl/top/*.sv))

# $(call four_state,FILES,LOG)
four_state = $(call check_simulation,$1 scripts/four_state/rcp_top_reset_tb.sv,rcp_top_reset_tb,$2); status=$$?; \
  grep -E '^(read|unknown|ports|FOUR|ERROR)|output unknown' $2 || tail -5 $2; \
  test $$status -eq 0 && grep -q '^FOUR STATE PASS' $2

check-four-state: check-four-state-rtl check-four-state-netlist check-four-state-routed

check-four-state-rtl: $(top_final_src)
	mkdir -p $(CHECK_FOUR_STATE)
	$(call four_state,$(CHECK_RTL) $(CHECK_MODELS),$(CHECK_FOUR_STATE)/rtl.log)

check-four-state-netlist: $(CHECK_CELLS) $(TOP_FINAL_NETLIST)
	rm -rf $(CHECK_FOUR_STATE)/netlist
	mkdir -p $(CHECK_FOUR_STATE)/netlist
	$(call check_copy,$(TOP_FINAL_NETLIST),$(CHECK_FOUR_STATE)/netlist)
	$(call check_copy,$(BUILD_DIR)/rcp_slice/synth/rcp_slice.v,$(CHECK_FOUR_STATE)/netlist)
	$(call four_state,$(CHECK_CELLS) $(CHECK_MODELS) $(CHECK_FOUR_STATE)/netlist/rcp_top.v \
	  $(CHECK_FOUR_STATE)/netlist/rcp_slice.v,$(CHECK_FOUR_STATE)/netlist.log)

# The routed netlists that sign-off judged, with the metal revisions' spare flops, which have no
# reset of their own.
check-four-state-routed: $(CHECK_CELLS)
	rm -rf $(CHECK_FOUR_STATE)/routed
	mkdir -p $(CHECK_FOUR_STATE)/routed
	$(call check_copy,$(TOP_FINAL_SIGNOFF)/layout/final.v,$(CHECK_FOUR_STATE)/routed)
	mv $(CHECK_FOUR_STATE)/routed/final.v $(CHECK_FOUR_STATE)/routed/rcp_top.v
	$(call check_copy,$(BUILD_DIR)/signoff/rcp_slice/layout/final.v,$(CHECK_FOUR_STATE)/routed)
	mv $(CHECK_FOUR_STATE)/routed/final.v $(CHECK_FOUR_STATE)/routed/rcp_slice.v
	$(call four_state,$(CHECK_CELLS) $(CHECK_MODELS) $(CHECK_FOUR_STATE)/routed/rcp_top.v \
	  $(CHECK_FOUR_STATE)/routed/rcp_slice.v,$(CHECK_FOUR_STATE)/routed.log)

# SLVT SHARE
# Each level is held to the limit on its own cells. The top's slices are blocks and stay out of its count.
SLVT_LIMIT ?= 28

# $(call slvt_share,DEF,LEFS,DIR)
slvt_share = SLVT_DEF=$1 SLVT_LEFS="$2" SLVT_LIMIT=$(SLVT_LIMIT) $(call check_layout_script,scripts/slvt_share.tcl,$3/slvt.log); \
  status=$$?; grep -E '^(design|cells|SLVT)|ERROR' $3/slvt.log || tail -5 $3/slvt.log; test $$status -eq 0

check-slvt: check-slvt-slice check-slvt-top

check-slvt-slice:
	@test -n "$(CHECK_SLICE_DEF)" || { echo "SLVT FAIL: no placed or routed DEF in $(CHECK_SLICE_RESULTS)"; exit 1; }
	rm -rf $(CHECKS_DIR)/slvt_slice
	mkdir -p $(CHECKS_DIR)/slvt_slice
	cp $(CHECK_SLICE_DEF) $(CHECKS_DIR)/slvt_slice/
	$(call slvt_share,$(CHECKS_DIR)/slvt_slice/$(notdir $(CHECK_SLICE_DEF)),$(CHECK_LEFS),$(CHECKS_DIR)/slvt_slice)

check-slvt-top:
	@test -n "$(CHECK_TOP_DEF)" || { echo "SLVT FAIL: no placed or routed DEF in $(CHECK_TOP_RESULTS)"; exit 1; }
	rm -rf $(CHECKS_DIR)/slvt_top
	mkdir -p $(CHECKS_DIR)/slvt_top
	cp $(CHECK_TOP_DEF) $(CHECKS_DIR)/slvt_top/
	$(call check_copy,$(CHECK_SLICE_LEF),$(CHECKS_DIR)/slvt_top)
	$(call slvt_share,$(CHECKS_DIR)/slvt_top/$(notdir $(CHECK_TOP_DEF)),$(CHECK_LEFS) $(CHECKS_DIR)/slvt_top/rcp_slice.lef,$(CHECKS_DIR)/slvt_top)

# IR SPLIT
# Sign-off holds each level to its own share of the drop limit. The drops of the levels add, so
# their sum on each rail is held to the whole limit here.
IR_SLICE_OUT ?= $(BUILD_DIR)/signoff/rcp_slice
IR_TOP_OUT   ?= $(TOP_FINAL_SIGNOFF)
IR_LIMIT_PCT  = 3.0
CHECK_IR_SPLIT = $(CHECKS_DIR)/ir_split

# $(call ir_copy,SIGNOFF_DIR,DIR)
ir_copy = test -d "$1/ir" || { echo "IR SPLIT FAIL: no IR results in $1"; exit 1; }; mkdir -p $2/ir; cp $1/ir/*.log $2/ir/

check-ir-split:
	rm -rf $(CHECK_IR_SPLIT)
	$(call ir_copy,$(IR_SLICE_OUT),$(CHECK_IR_SPLIT)/rcp_slice)
	$(call ir_copy,$(IR_TOP_OUT),$(CHECK_IR_SPLIT)/rcp_top)
	python3 scripts/ir_split.py --slice $(CHECK_IR_SPLIT)/rcp_slice --top $(CHECK_IR_SPLIT)/rcp_top --limit $(IR_LIMIT_PCT)

# CELL GROWTH
# Placed cells against synthesis, by the cause that the flow's names and stage logs give.
CHECK_GROWTH = $(CHECKS_DIR)/cell_growth

.PHONY: cell-growth

cell-growth:
	mkdir -p $(CHECK_GROWTH)
	python3 scripts/cell_growth.py --name rcp_slice --netlist $(BUILD_DIR)/rcp_slice/synth/rcp_slice.v \
	  --def $(CHECK_SLICE_RESULTS)/6_final.def --logs $(BUILD_DIR)/rcp_slice/logs --macros 4 \
	  > $(CHECK_GROWTH)/rcp_slice.txt; status=$$?; cat $(CHECK_GROWTH)/rcp_slice.txt; test $$status -eq 0
	python3 scripts/cell_growth.py --name rcp_top --netlist $(BUILD_DIR)/rcp_top/synth/rcp_top.v \
	  --def $(CHECK_TOP_FLOW)/6_final.def --logs $(BUILD_DIR)/rcp_top/logs/asap7/rcp_top/base --macros 8 \
	  > $(CHECK_GROWTH)/rcp_top.txt; status=$$?; cat $(CHECK_GROWTH)/rcp_top.txt; test $$status -eq 0

# REPAIR CLASSES
# Hold cells by the path that they fix, setup and design-rule cells by the net that they serve.
# The slice repairs hold once more in its hook after detailed routing, whose log section is read too.
CHECK_REPAIR_CLASSES = $(CHECKS_DIR)/repair_classes
CHECK_SLICE_LOGS    ?= $(BUILD_DIR)/rcp_slice/logs
CHECK_TOP_LOGS      ?= $(BUILD_DIR)/rcp_top/logs/asap7/rcp_top/base

.PHONY: repair-classes

repair-classes:
	mkdir -p $(CHECK_REPAIR_CLASSES)
	python3 scripts/repair_classes.py --name rcp_slice --def $(CHECK_SLICE_RESULTS)/6_final.def \
	  $(addprefix --lef ,$(CHECK_LEFS)) --logs $(CHECK_SLICE_LOGS) --hook 5_2_route=$(notdir $(SLICE_ROUTE_HOOKS)) \
	  --chains $(CHECK_SLICE_RESULTS)/rcp_slice_chains.txt \
	  > $(CHECK_REPAIR_CLASSES)/rcp_slice.txt; status=$$?; cat $(CHECK_REPAIR_CLASSES)/rcp_slice.txt; test $$status -eq 0
	python3 scripts/repair_classes.py --name rcp_top --def $(CHECK_TOP_FLOW)/6_final.def \
	  $(addprefix --lef ,$(CHECK_LEFS) $(CHECK_SLICE_LEF)) --logs $(CHECK_TOP_LOGS) --hook 5_2_route=$(notdir $(TOP_ROUTE_HOOKS)) \
	  --chains $(CHECK_TOP_FLOW)/rcp_top_core_chains.txt --chains $(CHECK_TOP_FLOW)/rcp_top_apb_chain.txt \
	  --block rcp_slice --ingress 'ing_*' --skid 'u_ingress.port*.u_skid.*' \
	  > $(CHECK_REPAIR_CLASSES)/rcp_top.txt; status=$$?; cat $(CHECK_REPAIR_CLASSES)/rcp_top.txt; test $$status -eq 0

# BIST COLLARS
# The four slice instances of the top share one layout, so the slice's netlist is read once.
COLLAR_SLICE_NETLIST ?= $(BUILD_DIR)/signoff/rcp_slice/layout/final.v
COLLAR_TOP_NETLIST   ?= $(TOP_FINAL_SIGNOFF)/layout/final.v
CHECK_COLLAR = $(CHECKS_DIR)/collar

check-collar:
	rm -rf $(CHECK_COLLAR)
	mkdir -p $(CHECK_COLLAR)/rcp_slice $(CHECK_COLLAR)/rcp_top
	$(call check_copy,$(COLLAR_SLICE_NETLIST),$(CHECK_COLLAR)/rcp_slice)
	$(call check_copy,$(COLLAR_TOP_NETLIST),$(CHECK_COLLAR)/rcp_top)
	$(call check_copy,$(CHECK_SLICE_LEF),$(CHECK_COLLAR))
	python3 scripts/check_collar.py $(addprefix --lef ,$(CHECK_LEFS) $(CHECK_COLLAR)/rcp_slice.lef) \
	  --netlist $(CHECK_COLLAR)/rcp_slice/$(notdir $(COLLAR_SLICE_NETLIST))=4 \
	  --netlist $(CHECK_COLLAR)/rcp_top/$(notdir $(COLLAR_TOP_NETLIST))=4 \
	  --pins $(CHECK_COLLAR)/pins.log > $(CHECK_COLLAR)/collar.log 2>&1; \
	  status=$$?; cat $(CHECK_COLLAR)/collar.log; test $$status -eq 0

# HAND-OFF FOLDER
# Every view of both levels is read back in the router's timer, the top's timing model is compared
# with its routed netlist at each port group, and the GDS is matched with the netlist in KLayout.
CHECK_HANDOFF     = $(CHECKS_DIR)/handoff
HANDOFF_TOLERANCE = 30

.PHONY: check-handoff

check-handoff:
	rm -rf $(CHECK_HANDOFF)
	mkdir -p $(CHECK_HANDOFF)
	$(PYTHON_EXE) scripts/check_handoff.py --handoff $(HANDOFF_DIR) --work $(CHECK_HANDOFF) --kit $(CHECK_KIT) \
	  --router "$(LAYOUT_EXE)" --signoff-sdc sdc/rcp_top_func.sdc --tolerance $(HANDOFF_TOLERANCE) \
	  > $(CHECK_HANDOFF)/check.log 2>&1; status=$$?; cat $(CHECK_HANDOFF)/check.log; test $$status -eq 0

# HAND-OFF CONSTRAINTS
# Each mode's SDC takes its port budgets' reference from sign-off's helper, which chip integration
# does not have. Each level, mode and corner is opened in OpenROAD as sign-off times it, and its
# constraints are written out with the reference register named. A second session without the
# helper reads the file back, and the file is kept only if that gives the same figures. The
# reference register differs by corner, so each corner has its own file.
SDC_RESOLVED_DIR  ?= $(BUILD_DIR)/resolved_sdc
SDC_SLICE_SIGNOFF ?= $(BUILD_DIR)/signoff/rcp_slice
SDC_TOP_SIGNOFF   ?= $(TOP_FINAL_SIGNOFF)
SDC_SLICE_VIEWS   ?= $(BUILD_DIR)/rcp_slice/views
SDC_MODES          = func bist shift
SDC_CORNERS        = SS TT FF

# $(call resolved_sdcs,LEVEL)
resolved_sdcs = $(foreach mode,$(SDC_MODES),$(foreach corner,$(SDC_CORNERS),$(SDC_RESOLVED_DIR)/$1/$1_$(mode)_$(corner).sdc))
SDC_SLICE_FILES = $(call resolved_sdcs,rcp_slice)
SDC_TOP_FILES   = $(call resolved_sdcs,rcp_top)

# $(call sdc_session,LEVEL,STEM,SIGNOFF_DIR,ROLE,TARGET), where STEM is LEVEL_MODE_CORNER
sdc_session = env SDC_LEVEL=$1 SDC_MODE=$(word 3,$(subst _, ,$2)) SDC_CORNER=$(word 4,$(subst _, ,$2)) \
  SDC_SIGNOFF_DIR=$(abspath $3) SDC_SLICE_VIEWS=$(abspath $(SDC_SLICE_VIEWS)) \
  SDC_WORK_DIR=$(abspath $(SDC_RESOLVED_DIR))/libraries/$(word 4,$(subst _, ,$2)) \
  SDC_ROLE=$4 SDC_FILE=$5.tmp SDC_WRITE_LOG=$5.write.log openroad -exit -no_init -threads 1 scripts/sdc_resolve.tcl > $5.$4.log 2>&1

# $(call sdc_resolve,LEVEL,STEM,SIGNOFF_DIR)
sdc_resolve = mkdir -p $(@D); rm -f $@; \
  $(call sdc_session,$1,$2,$3,write,$@) || { grep '^SDC' $@.write.log || tail -5 $@.write.log; exit 1; }; \
  $(call sdc_session,$1,$2,$3,read,$@); status=$$?; \
  grep -h '^SDC' $@.write.log $@.read.log || tail -5 $@.read.log; \
  test $$status -eq 0 && mv $@.tmp $@

$(SDC_SLICE_FILES): $(SDC_RESOLVED_DIR)/rcp_slice/%.sdc: $(SDC_SLICE_SIGNOFF)/layout/final.odb \
  sdc/rcp_slice.sdc $(wildcard sdc/rcp_slice_*.sdc) scripts/sdc_resolve.tcl scripts/sdc_resolve_session.tcl
	@$(call sdc_resolve,rcp_slice,$*,$(SDC_SLICE_SIGNOFF))

$(SDC_TOP_FILES): $(SDC_RESOLVED_DIR)/rcp_top/%.sdc: $(SDC_TOP_SIGNOFF)/layout/final.odb \
  $(foreach view,slow typ fast,$(SDC_SLICE_VIEWS)/rcp_slice_$(view).lib) \
  sdc/rcp_top.sdc $(wildcard sdc/rcp_top_*.sdc) scripts/sdc_resolve.tcl scripts/sdc_resolve_session.tcl
	@$(call sdc_resolve,rcp_top,$*,$(SDC_TOP_SIGNOFF))

.PHONY: handoff-sdc

handoff-sdc: $(SDC_SLICE_FILES) $(SDC_TOP_FILES)
	mkdir -p $(HANDOFF_DIR)/rcp_slice $(HANDOFF_DIR)/rcp_top
	cp $(SDC_SLICE_FILES) $(HANDOFF_DIR)/rcp_slice/
	cp $(SDC_TOP_FILES) $(HANDOFF_DIR)/rcp_top/
	@grep -h '^SDC .* reference' $(addsuffix .read.log,$(SDC_SLICE_FILES) $(SDC_TOP_FILES))

# make handoff copies the resolved files, and the flat view reads the top's at SS and FF.
handoff: $(SDC_SLICE_FILES) $(SDC_TOP_FILES)

flat-timing: $(filter %_SS.sdc %_FF.sdc,$(SDC_TOP_FILES))

# WORST PATHS
# A table of the worst paths, from one session for each view, mode and corner. The levels are opened
# in OpenROAD as sign-off times them, and the flat view on the router as the flat check opens it.
# The table stays in the build folder unless WORST_RECORD names the run record to write, so that a
# release run leaves the checkout as it found it.
WORST_DIR           ?= $(BUILD_DIR)/worst_paths
WORST_RUNS          ?=
WORST_RECORD        ?=
WORST_LEVEL_REPORTS  = $(foreach level,rcp_slice rcp_top,$(foreach mode,$(SDC_MODES),$(foreach corner,$(SDC_CORNERS),$(WORST_DIR)/$(level)_$(mode)_$(corner).txt)))
WORST_FLAT_REPORTS   = $(foreach mode,$(SDC_MODES),$(foreach corner,SS FF,$(WORST_DIR)/flat_$(mode)_$(corner).txt))

# $(call worst_paths_env,VIEW,MODE,CORNER)
worst_paths_env = WORST_VIEW=$1 WORST_MODE=$2 WORST_CORNER=$3 WORST_REPORT=$(abspath $@) \
  WORST_SLICE_SIGNOFF=$(abspath $(SDC_SLICE_SIGNOFF)) WORST_TOP_SIGNOFF=$(abspath $(SDC_TOP_SIGNOFF)) \
  WORST_SLICE_VIEWS=$(abspath $(SDC_SLICE_VIEWS)) WORST_SDC_DIR=$(abspath $(SDC_RESOLVED_DIR))/rcp_top \
  WORST_WORK_DIR=$(abspath $(WORST_DIR))/libraries

$(WORST_LEVEL_REPORTS): $(WORST_DIR)/%.txt: $(SDC_SLICE_SIGNOFF)/layout/final.odb $(SDC_TOP_SIGNOFF)/layout/final.odb \
  $(wildcard sdc/*.sdc) scripts/worst_paths.tcl scripts/sdc_resolve_session.tcl
	@mkdir -p $(@D)
	@env $(call worst_paths_env,$(word 1,$(subst _, ,$*))_$(word 2,$(subst _, ,$*)),$(word 3,$(subst _, ,$*)),$(word 4,$(subst _, ,$*))) \
	  openroad -exit -no_init -threads 1 scripts/worst_paths.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }

$(WORST_FLAT_REPORTS): $(WORST_DIR)/flat_%.txt: $(filter %_SS.sdc %_FF.sdc,$(SDC_TOP_FILES)) \
  scripts/worst_paths.tcl scripts/sdc_resolve_session.tcl
	@mkdir -p $(@D)
	@env $(call worst_paths_env,flat,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*))) \
	  $(call flat_timing_session,scripts/worst_paths.tcl,$@.log) || { tail -5 $@.log; exit 1; }

.PHONY: worst-paths

worst-paths: $(WORST_LEVEL_REPORTS) $(WORST_FLAT_REPORTS)
	python3 scripts/worst_paths.py --reports $(WORST_DIR) --out $(WORST_DIR)/worst_paths.rst \
	  --signoff rcp_slice=$(SDC_SLICE_SIGNOFF) --signoff rcp_top=$(SDC_TOP_SIGNOFF) \
	  --layout rcp_slice=$(CHECK_SLICE_RESULTS)/6_final.def --layout rcp_top=$(CHECK_TOP_RESULTS)/6_final.def \
	  $(if $(WORST_RUNS),--runs "$(WORST_RUNS)")
	$(if $(WORST_RECORD),cp $(WORST_DIR)/worst_paths.rst $(WORST_RECORD))

# INVARIANTS
# Every run of the testbench again, in the four-state simulator, with assertions bound into the RTL
# on the invariants that the surviving mutants rest on. Sign-off's bench may not reach into the
# design, so these runs stay outside it.
CHECK_INVARIANTS = $(CHECKS_DIR)/invariants
INVARIANT_FILES  = $(CHECK_MODELS) $(CHECK_RTL) $(addprefix $(TOP_FINAL_SRC)/,tb/rcp_model.sv tb/rcp_tb.sv tb/rcp_invariants.sv)
INVARIANT_RUNS   = $(shell python3 -c "import json; print('\n'.join(json.load(open('$(TOP_FINAL_DESIGN)'))['bench']['plusargs']))" | tr ' ' ',')

.PHONY: check-invariants

check-invariants: $(top_final_src)
	rm -rf $(CHECK_INVARIANTS)
	mkdir -p $(CHECK_INVARIANTS)
	@test -n "$(INVARIANT_RUNS)" || { echo "INVARIANTS FAIL: no bench runs in $(TOP_FINAL_DESIGN)"; exit 1; }
	@status=0; number=0; \
	for run in $(INVARIANT_RUNS); do \
	  number=$$((number + 1)); log=$(CHECK_INVARIANTS)/run$$number.log; \
	  $(call check_simulation,$(INVARIANT_FILES) $$(echo $$run | tr ',' ' '),rcp_tb,$$log); result=$$?; \
	  if [ $$result -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'Error\|error:' $$log; then \
	    echo "pass $$(echo $$run | tr ',' ' ')"; \
	  else \
	    echo "FAIL $$(echo $$run | tr ',' ' ')"; grep -m3 -i 'error' $$log; status=1; \
	  fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "INVARIANTS PASS"; else echo "INVARIANTS FAIL"; fi; exit $$status

# SPARE CELLS
# Every group of the mix on its own tie net and within reach of every cell, at both levels, and at
# the top the revision ties with their alternates. The mix, tie and clock are read from each level's
# flow settings, so the check follows them.
CHECK_SPARES               = $(CHECKS_DIR)/spares
CHECK_SPARE_SLICE_DISTANCE ?= 27
CHECK_SPARE_TOP_DISTANCE   ?= 35
CHECK_SPARE_SLICE_GROUPS   ?= 23
CHECK_SPARE_TOP_GROUPS     ?= 41

# The top connects no spare, and its revision ties give the ID of the RTL.
CHECK_SPARES_USED ?=
CHECK_SPARES_ID   ?= 0x52435004

# $(call spare_setting,LEVEL,NAME): an exported setting of flow/LEVEL/config.mk, continuation lines joined
spare_setting = $(strip $(shell sed -e ':join' -e '/\\$$/{N;s/\\\n/ /;b join' -e '}' flow/$1/config.mk \
  | sed -n 's/^export $2 *= *//p'))

# $(call check_spares,LEVEL,LEFS,DISTANCE,GROUPS,OPTIONS) on the copy CHECK_SPARES/LEVEL/LEVEL.def
check_spares = python3 scripts/check_spares.py --name $1 --def $(CHECK_SPARES)/$1/$1.def $(addprefix --lef ,$2) \
  --mix "$(call spare_setting,$1,SPARE_CELLS)" --tie "$(call spare_setting,$1,SPARE_TIE)" \
  --max-distance $3 --groups "$4" $5 --out $(CHECK_SPARES)/$1/spares.txt \
  > $(CHECK_SPARES)/$1/check.log 2>&1; status=$$?; cat $(CHECK_SPARES)/$1/check.log; test $$status -eq 0

.PHONY: check-spares check-spares-slice check-spares-top

check-spares: check-spares-slice check-spares-top

check-spares-slice:
	@test -n "$(CHECK_SLICE_DEF)" || { echo "SPARES FAIL: no placed or routed DEF in $(CHECK_SLICE_RESULTS)"; exit 1; }
	rm -rf $(CHECK_SPARES)/rcp_slice
	mkdir -p $(CHECK_SPARES)/rcp_slice
	cp $(CHECK_SLICE_DEF) $(CHECK_SPARES)/rcp_slice/rcp_slice.def
	$(call check_spares,rcp_slice,$(CHECK_LEFS),$(CHECK_SPARE_SLICE_DISTANCE),$(CHECK_SPARE_SLICE_GROUPS))

check-spares-top:
	@test -n "$(CHECK_TOP_DEF)" || { echo "SPARES FAIL: no placed or routed DEF in $(CHECK_TOP_RESULTS)"; exit 1; }
	rm -rf $(CHECK_SPARES)/rcp_top
	mkdir -p $(CHECK_SPARES)/rcp_top
	cp $(CHECK_TOP_DEF) $(CHECK_SPARES)/rcp_top/rcp_top.def
	$(call check_copy,$(CHECK_SLICE_LEF),$(CHECK_SPARES)/rcp_top)
	$(if $(CHECK_SPARES_USED),$(call check_copy,$(CHECK_SPARES_USED),$(CHECK_SPARES)/rcp_top))
	$(call check_spares,rcp_top,$(CHECK_LEFS) $(CHECK_SPARES)/rcp_top/rcp_slice.lef,$(CHECK_SPARE_TOP_DISTANCE),$(CHECK_SPARE_TOP_GROUPS),\
	  --revision --id $(CHECK_SPARES_ID) $(if $(CHECK_SPARES_USED),--used $(CHECK_SPARES)/rcp_top/$(notdir $(CHECK_SPARES_USED))))

# ENDPOINTS WITHOUT A CHECK
# Each level is opened as sign-off times it, with its hand-off SDC of the mode and corner, and every
# endpoint without a setup or a hold check is put in a class by its reason: setup and hold at SS,
# hold at FF. An endpoint that fits no class fails the session. Each session writes a table of the
# endpoints, and its log the count of each class.
UNCHECKED_DIR   ?= $(CHECKS_DIR)/unchecked
UNCHECKED_SLICE  = $(foreach mode,$(SDC_MODES),$(foreach corner,SS FF,$(UNCHECKED_DIR)/rcp_slice_$(mode)_$(corner).tsv))
UNCHECKED_TOP    = $(foreach mode,$(SDC_MODES),$(foreach corner,SS FF,$(UNCHECKED_DIR)/rcp_top_$(mode)_$(corner).tsv))

# $(call unchecked_session,LEVEL,STEM,SIGNOFF_DIR), where STEM is LEVEL_MODE_CORNER
unchecked_session = mkdir -p $(@D); rm -f $@; \
  env UNCHECKED_LEVEL=$1 UNCHECKED_MODE=$(word 3,$(subst _, ,$2)) UNCHECKED_CORNER=$(word 4,$(subst _, ,$2)) \
  UNCHECKED_CHECKS="$(if $(filter %_SS,$2),setup hold,hold)" UNCHECKED_SDC=$(abspath $(SDC_RESOLVED_DIR))/$1/$2.sdc \
  UNCHECKED_SIGNOFF_DIR=$(abspath $3) UNCHECKED_SLICE_VIEWS=$(abspath $(SDC_SLICE_VIEWS)) \
  UNCHECKED_WORK_DIR=$(abspath $(UNCHECKED_DIR))/libraries/$(word 4,$(subst _, ,$2)) UNCHECKED_TABLE=$(abspath $@).tmp \
  openroad -exit -no_init -threads 1 scripts/unchecked_endpoints.tcl > $(@:.tsv=.log) 2>&1; status=$$?; \
  grep '^UNCHECKED' $(@:.tsv=.log) || tail -5 $(@:.tsv=.log); grep -m 10 '^UNCLASSIFIED' $(@:.tsv=.log); \
  test $$status -eq 0 && mv $@.tmp $@

$(UNCHECKED_SLICE): $(UNCHECKED_DIR)/%.tsv: $(SDC_RESOLVED_DIR)/rcp_slice/%.sdc $(SDC_SLICE_SIGNOFF)/layout/final.odb \
  scripts/unchecked_endpoints.tcl scripts/sdc_resolve_session.tcl
	@$(call unchecked_session,rcp_slice,$*,$(SDC_SLICE_SIGNOFF))

$(UNCHECKED_TOP): $(UNCHECKED_DIR)/%.tsv: $(SDC_RESOLVED_DIR)/rcp_top/%.sdc $(SDC_TOP_SIGNOFF)/layout/final.odb \
  $(foreach view,slow fast,$(SDC_SLICE_VIEWS)/rcp_slice_$(view).lib) scripts/unchecked_endpoints.tcl scripts/sdc_resolve_session.tcl
	@$(call unchecked_session,rcp_top,$*,$(SDC_TOP_SIGNOFF))

.PHONY: unchecked-endpoints

unchecked-endpoints: $(UNCHECKED_SLICE) $(UNCHECKED_TOP)
	@grep -h '^UNCHECKED' $(patsubst %.tsv,%.log,$^) > $(UNCHECKED_DIR)/summary.txt
	@cat $(UNCHECKED_DIR)/summary.txt
