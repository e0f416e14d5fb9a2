include tools/checks.mk

CHECKS_DIR ?= $(BUILD_DIR)/checks

CHECK_KIT           = $(FLOW_HOME)/platforms/asap7
CHECK_LEFS          = $(addprefix $(CHECK_KIT)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
                        asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef)
CHECK_SLICE_RESULTS = $(BUILD_DIR)/rcp_slice/results
CHECK_TOP_RESULTS   = $(BUILD_DIR)/rcp_top/results/asap7/rcp_top/base
CHECK_SLICE_LEF     = $(BUILD_DIR)/rcp_slice/views/rcp_slice.lef

# The newer of a level's routed and placed DEFs
check_layout = $(if $(wildcard $1/3_place.def $1/6_final.def),$(firstword $(shell ls -t $(wildcard $1/3_place.def $1/6_final.def))))
CHECK_SLICE_DEF ?= $(call check_layout,$(CHECK_SLICE_RESULTS))
CHECK_TOP_DEF   ?= $(call check_layout,$(CHECK_TOP_RESULTS))

# Every input is copied before use, because the flows may rewrite them during a check.
# $(call check_copy,FILE,DIR)
check_copy = test -f "$1" || { echo "missing input: $1"; exit 1; }; cp "$1" $2/

.PHONY: check-scan-slice check-scan-top check-four-state check-four-state-rtl check-four-state-netlist \
  check-slvt check-slvt-slice check-slvt-top check-ir-split

# CELL MODELS
# The kit models its cells in RVT only, so the LVT and SLVT names are made from them. The
# project's clock gate model takes the place of the kit's.
CHECK_CELLS = $(CHECKS_DIR)/cells/asap7_cells.v
CHECK_CELL_SOURCES = $(addprefix $(CHECK_KIT)/verilog/stdcell/asap7sc7p5t_,AO_RVT_TT_201020.v \
  INVBUF_RVT_TT_201020.v OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v)
CHECK_MODELS = models/fakeregfile_128x64.sv models/ICGx1_ASAP7_75t_L.sv

$(CHECK_CELLS): $(CHECK_CELL_SOURCES)
	mkdir -p $(@D)
	for flavour in L SL; do sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $^; done \
	  | awk '/^module ICGx1_ASAP7_75t_L / {skip = 1} !skip {print} /^endmodule/ {skip = 0}' > $@.tmp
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
	$(call check_copy,$(CHECK_SLICE_RESULTS)/rcp_slice_chains.txt,$(CHECK_SCAN_SLICE))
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
	$(call check_copy,$(CHECK_SLICE_RESULTS)/rcp_slice_chains.txt,$(CHECK_SCAN_TOP))
	$(call check_copy,$(CHECK_TOP_RESULTS)/rcp_top_core_chains.txt,$(CHECK_SCAN_TOP))
	$(call check_copy,$(CHECK_TOP_RESULTS)/rcp_top_apb_chain.txt,$(CHECK_SCAN_TOP))
	$(call scan_netlist,$(CHECK_SCAN_TOP)/rcp_slice.def,$(CHECK_LEFS),$(CHECK_SCAN_TOP)/rcp_slice.v)
	$(call scan_netlist,$(CHECK_SCAN_TOP)/rcp_top.def,$(CHECK_LEFS) $(CHECK_SCAN_TOP)/rcp_slice.lef,$(CHECK_SCAN_TOP)/rcp_top.v)
	$(call scan_shift,$(CHECK_SCAN_TOP),rcp_top,$(CHECK_SCAN_TOP)/rcp_top.v $(CHECK_SCAN_TOP)/rcp_slice.v, \
	  --chains $(CHECK_SCAN_TOP)/rcp_top_core_chains.txt --chains $(CHECK_SCAN_TOP)/rcp_top_apb_chain.txt \
	  --block rcp_slice=$(CHECK_SCAN_TOP)/rcp_slice_chains.txt --clock 39=pclk)

# FOUR-STATE POWER-UP
# The synthesized top holds each slice as a cell, so the slice's synthesized netlist is read with it.
CHECK_FOUR_STATE = $(CHECKS_DIR)/four_state
CHECK_RTL = rtl/common/rcp_pkg.sv $(filter-out rtl/common/rcp_pkg.sv,$(wildcard rtl/common/*.sv)) \
  $(wildcard rtl/slice/*.sv) $(wildcard rtl/top/*.sv)

# $(call four_state,FILES,LOG)
four_state = $(call check_simulation,$1 scripts/four_state/rcp_top_reset_tb.sv,rcp_top_reset_tb,$2); status=$$?; \
  grep -E '^(read|unknown|ports|FOUR|ERROR)|output unknown' $2 || tail -5 $2; \
  test $$status -eq 0 && grep -q '^FOUR STATE PASS' $2

check-four-state: check-four-state-rtl check-four-state-netlist

check-four-state-rtl:
	mkdir -p $(CHECK_FOUR_STATE)
	$(call four_state,$(CHECK_RTL) $(CHECK_MODELS),$(CHECK_FOUR_STATE)/rtl.log)

check-four-state-netlist: $(CHECK_CELLS)
	rm -rf $(CHECK_FOUR_STATE)/netlist
	mkdir -p $(CHECK_FOUR_STATE)/netlist
	$(call check_copy,$(BUILD_DIR)/rcp_top/synth/rcp_top.v,$(CHECK_FOUR_STATE)/netlist)
	$(call check_copy,$(BUILD_DIR)/rcp_slice/synth/rcp_slice.v,$(CHECK_FOUR_STATE)/netlist)
	$(call four_state,$(CHECK_CELLS) $(CHECK_MODELS) $(CHECK_FOUR_STATE)/netlist/rcp_top.v \
	  $(CHECK_FOUR_STATE)/netlist/rcp_slice.v,$(CHECK_FOUR_STATE)/netlist.log)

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
IR_TOP_OUT   ?= $(BUILD_DIR)/signoff/rcp_top
IR_LIMIT_PCT  = 3.0
CHECK_IR_SPLIT = $(CHECKS_DIR)/ir_split

# $(call ir_copy,SIGNOFF_DIR,DIR)
ir_copy = test -d "$1/ir" || { echo "IR SPLIT FAIL: no IR results in $1"; exit 1; }; mkdir -p $2/ir; cp $1/ir/*.log $2/ir/

check-ir-split:
	rm -rf $(CHECK_IR_SPLIT)
	$(call ir_copy,$(IR_SLICE_OUT),$(CHECK_IR_SPLIT)/rcp_slice)
	$(call ir_copy,$(IR_TOP_OUT),$(CHECK_IR_SPLIT)/rcp_top)
	python3 scripts/ir_split.py --slice $(CHECK_IR_SPLIT)/rcp_slice --top $(CHECK_IR_SPLIT)/rcp_top --limit $(IR_LIMIT_PCT)
