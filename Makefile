FLOW_HOME ?= /opt/orfs/flow
BUILD_DIR ?= build
export FLOW_HOME

.DEFAULT_GOAL := help

include tools/tools.mk
# The makefiles of the metal revisions of releases 1.4 and 1.5 stay in flow/ for their own commits.
include $(filter-out flow/rcp_top_eco%.mk,$(wildcard flow/*.mk))
include scripts/checks.mk

.PHONY: help model ci test clean

help:
	@echo "targets: synth-slice floorplan-slice place-slice cts-slice ci-slice equiv-slice synth-top floorplan-top place-top slice-views slice-power-sources picture-top check-scan-slice check-scan-top check-four-state check-slvt model ci clean"

model:
	bash model/run.sh

# CI
# The test command of every landing.
ci:
	bash scripts/ci.sh

test: ci

clean: clean-slice
