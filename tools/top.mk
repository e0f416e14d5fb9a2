# SYNTHESIS OF THE TOP
# $(call synthesize_top,OUT_DIR,SDC,SLICE_LIBERTY,SOURCES)
synthesize_top = SYNTH_THREADS=$(TOOL_THREADS) gatesyn --run-record $1/synth.run.json \
  $(abspath $(TOOLS_DIR))/top_synth.tcl $1 $2 $3 $4 > $1/synth.log 2>&1 || { tail -30 $1/synth.log; exit 1; }
