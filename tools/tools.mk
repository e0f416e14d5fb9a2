TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
TOOL_THREADS ?= 8

# SYNTHESIS
# $(call synthesize,TOP,OUT_DIR,SDC,SOURCES)
synthesize = SYNTH_THREADS=$(TOOL_THREADS) gatesyn --run-record $2/synth.run.json \
  $(abspath $(TOOLS_DIR))/synth.tcl $1 $2 $3 $4 > $2/synth.log 2>&1 || { tail -30 $2/synth.log; exit 1; }

# Figures of the last synthesis, from its log
# $(call synthesis_figures,OUT_DIR)
synthesis_figures = grep -E '^Note: \[(FLOW-040|PROOF-001)\]' $1/synth.log

# LAYOUT
# The flow's stages run on the router with OpenROAD's scripts and hooks.
LAYOUT_EXE := $(shell command -v laypnr)
layout_flow_vars = OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(TOOL_THREADS)

# The slice's hold repair after detailed routing uses the router's own command.
SLICE_ROUTE_HOOKS = $(abspath $(TOOLS_DIR))/slice_route_post.tcl
slice_route_vars = POST_DETAIL_ROUTE_TCL=$(SLICE_ROUTE_HOOKS)

# EQUIVALENCE
# The job runs in the real folder of its inputs, because the checker refuses a path through a symbolic link.
# $(call equivalence_reference,TOP,OUT_DIR,SOURCES,REMOVED_PORTS,LIBERTY)
equivalence_reference = gatesyn ref --top $1 --threads $(TOOL_THREADS) --ignore-assertions $(foreach lib,$5,--lib $(lib)) \
  --findings $2/ref.v.found $(foreach port,$4,--remove-port $(port)) -o $2/ref.v $3 > $2/ref.log 2>&1 || { tail -30 $2/ref.log; exit 1; }

# $(call equivalence_check,JOB_DIR)
equivalence_check = cd "$$(realpath $1)" && { eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
  tail -5 eqcheck.out; exit $$status; }

# $(call equivalence_job,JOB_DIR,TOP,REFERENCE,NETLIST,HINTS,LIBERTY)
# Where the reference's findings name an x that the RTL leaves open, the netlist may hold any value
# there (golden_x: dont_care), as gatesyn's guide for references says; otherwise every x must agree.
equivalence_job = golden_x=$$(grep -qE '^(x|undriven|full_case|parallel_case) ' $1/ref/$3.found 2>/dev/null \
  && echo dont_care || echo free); echo "golden_x: $$golden_x"; \
  sed -e 's|@TOP@|$2|g' -e 's|@REFERENCE@|$3|g' -e 's|@NETLIST@|$4|g' \
  -e "s|@HINTS@|$5|g" -e 's|@THREADS@|$(TOOL_THREADS)|g' -e "s|@GOLDEN_X@|$$golden_x|g" \
  -e "s|@LIBERTY@|$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$6,'$(lib)')))|g" \
  $(TOOLS_DIR)/eqcheck_job.yaml > $1/job.yaml

# SIMULATION
# $(call simulate,FILE_LIST,TOP,SEED)
simulate = poppy sim -f $1 --top $2 --seed $3

comma := ,
space := $(subst ,, )
