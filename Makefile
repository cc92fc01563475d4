SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := ci

-include flow/flow.mk

BUILD := build
comma := ,
TILE_RESULTS ?= $(BUILD)/flow/sxt_tile/results
TOP_RESULTS ?= $(BUILD)/flow/sxt_top/results
TILE_FINAL ?= $(BUILD)/flow/sxt_tile/eco/results
TOP_FINAL ?= $(BUILD)/flow/sxt_top/eco/results
TILE_PLACED ?= $(TILE_RESULTS)/3_place.odb
TOP_SYNTH ?= $(TOP_RESULTS)/1_2_yosys.v
TILE_VIEWS ?= $(BUILD)/flow/sxt_tile/abstract
FLOORPLAN_CHECK ?= $(firstword $(wildcard scripts/check_floorplan.*))
FLOORPLAN_CHECK_COMMAND ?= ./$(FLOORPLAN_CHECK) $(TILE_PLACED)
SIGNOFF_CORES ?= 8

# A --only or --early run ends in SIGNOFF PARTIAL at best, and exits non-zero
# on FAIL or ERROR. The verdict line is read too, so that a run that stops
# without one fails.
define signoff_run
mkdir -p $(BUILD)/ci
signoff run -j $(SIGNOFF_CORES) $(1) 2>&1 | tee $(BUILD)/ci/$(2).log
tail -n 1 $(BUILD)/ci/$(2).log | grep -Eq '^SIGNOFF (PARTIAL|OPEN|PASS)'
endef

CI_STEPS := \
  ci-tile-function \
  ci-top-function \
  ci-latency \
  ci-withdrawn-shape-bad \
  ci-reset-x \
  ci-reset-x-bad \
  ci-vt-share-bad \
  ci-tile-place \
  ci-floorplan \
  ci-scan-tile \
  ci-tile-early \
  ci-top-synth \
  ci-top-early \
  ci-top-place \
  ci-floorplan-top \
  ci-floorplan-top-bad \
  ci-withdrawn-shape

.PHONY: ci ci-steps $(CI_STEPS) signoff views model clean

# Every step runs, so one failure does not hide the next. CI_STATUS, if set,
# collects one line per step for .ci/run to count.
ci:
	@failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then result=passed; else result=failed; failed=1; fi; \
	  echo "$$step $$result"; \
	  if [ -n "$${CI_STATUS:-}" ]; then echo "$$step $$result" >> "$$CI_STATUS"; fi; \
	done; \
	exit $$failed

ci-steps:
	@echo $(CI_STEPS)

# function of each level
ci-tile-function:
	$(call signoff_run,signoff/sxt_tile.toml --only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants,tile_function)

ci-top-function:
	$(call signoff_run,signoff/sxt_top.toml --only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants,top_function)

# rebank latency evidence
ci-latency:
	scripts/check_latency.sh

# withdrawn shape
ci-withdrawn-shape-bad:
	@mkdir -p $(BUILD)/ci
	@if scripts/check_withdrawn_shape.sh tests/cases/withdrawn_shape_bad.v > $(BUILD)/ci/withdrawn_shape_bad.log 2>&1; then \
	  echo "check_withdrawn_shape passed a netlist that holds the withdrawn shape"; exit 1; \
	fi
	@grep -q 'fakeram_256x128 found in tests/cases/withdrawn_shape_bad.v' $(BUILD)/ci/withdrawn_shape_bad.log
	@echo "check_withdrawn_shape rejected tests/cases/withdrawn_shape_bad.v as expected"

ci-withdrawn-shape:
	scripts/check_withdrawn_shape.sh $(TILE_RESULTS) $(TOP_RESULTS)

# tile placement and its floorplan targets
ci-tile-place:
	$(MAKE) --no-print-directory tile-place

ci-floorplan:
	@test -n "$(FLOORPLAN_CHECK)" || { echo "no scripts/check_floorplan.* yet"; exit 1; }
	$(FLOORPLAN_CHECK_COMMAND)

# constraints before routing
ci-tile-early:
	$(call signoff_run,signoff/sxt_tile.toml --early $(TILE_PLACED),tile_early)

ci-top-synth:
	$(MAKE) --no-print-directory top-synth

ci-top-early:
	$(call signoff_run,signoff/sxt_top.toml --early $(TOP_SYNTH),top_early)

# the top's floorplan targets in CI, on the top placed against views of the
# placed tile. The views and the placement run in build/ci/flow, so that no
# stage of the flow's own build is touched or restamped.
CI_FLOW := $(abspath $(BUILD))/ci/flow
CI_TILE_VIEWS := $(CI_FLOW)/sxt_tile/views
CI_TOP_PLACED := $(CI_FLOW)/sxt_top/results/3_place.odb
ci_orfs = $(call orfs,$(1),$(2)) WORK_HOME=$(CI_FLOW)/$(1) RESULTS_DIR=$(CI_FLOW)/$(1)/results \
  LOG_DIR=$(CI_FLOW)/$(1)/logs REPORTS_DIR=$(CI_FLOW)/$(1)/reports OBJECTS_DIR=$(CI_FLOW)/$(1)/objects \
  TILE_VIEWS=$(CI_TILE_VIEWS)

$(CI_TILE_VIEWS)/views.sha256: $(TILE_PLACED) flow/scripts/views_placed.tcl
	rm -rf $(CI_FLOW)/sxt_tile
	mkdir -p $(CI_FLOW)/sxt_tile/results
	cp $(TILE_PLACED) $(TILE_RESULTS)/3_place.sdc $(CI_FLOW)/sxt_tile/results/
	jobs=""; for corner in slow fast; do \
	  $(call ci_orfs,sxt_tile,$(TILE_SDC)) run CORNERS=$$corner NUM_CORES=2 VIEWS_DIR=$(CI_TILE_VIEWS) \
	    ABSTRACT_INPUT_TRANSITION=$(call abstract_input_transition,sxt_tile) \
	    RUN_SCRIPT=$(FLOW_MK_DIR)/scripts/views_placed.tcl RUN_LOG_NAME_STEM=views_$$corner & \
	  jobs="$$jobs $$!"; \
	done; \
	status=0; for job in $$jobs; do wait $$job || status=1; done; test $$status = 0
	cd $(@D) && sha256sum sxt_tile.lef sxt_tile_slow.lib sxt_tile_fast.lib > $(@F)

$(CI_TOP_PLACED): $(CI_TILE_VIEWS)/views.sha256 $(TOP_SYNTH)
	rm -rf $(CI_FLOW)/sxt_top
	mkdir -p $(CI_FLOW)/sxt_top/results
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc $(TOP_RESULTS)/clock_period.txt $(CI_FLOW)/sxt_top/results/
	$(call ci_orfs,sxt_top,$(TOP_SDC)) do-1_synth do-floorplan do-place

ci-top-place:
	$(MAKE) --no-print-directory $(CI_TOP_PLACED)

ci-floorplan-top:
	./$(FLOORPLAN_CHECK) $(CI_TOP_PLACED)

ci-floorplan-top-bad:
	$(call floorplan_top_bad,$(CI_TOP_PLACED),$(BUILD)/ci/checks)

# hand-off views of both levels
include flow/views.mk

# full build from a clean checkout to GDS, the sign-off of each level, and
# the project's own checks. Every step runs and leaves a result line with its
# wall time. Steps that need only the tile run beside the top's build, and
# the top's checks run side by side once it is built. The target fails unless
# sign-off passes at both levels and every own check passes.
SIGNOFF_LOGS := $(BUILD)/signoff-logs
SIGNOFF_JOBS ?= 3
TILE_CHECKS := signoff-tile own-scan-tile own-scan-bad own-reset-tile own-floorplan own-floorplan-bad \
  own-clock-tree-tile
TOP_CHECKS := signoff-top views own-views-bad own-scan-top own-reset-top \
  own-floorplan-top own-floorplan-top-bad \
  own-flat-func-slow own-flat-func-fast own-flat-shift-slow own-flat-shift-fast own-flat-bad \
  own-clock-tree-top own-vt-share own-withdrawn-shape
FREE_CHECKS := own-stall own-stall-bad own-latency
OWN_CHECKS := $(filter own-%,$(TILE_CHECKS) $(TOP_CHECKS) $(FREE_CHECKS))
SIGNOFF_STEPS := build-tile build-top $(TILE_CHECKS) $(TOP_CHECKS) $(FREE_CHECKS)

.PHONY: signoff-tile signoff-top build-tile build-top $(OWN_CHECKS)

build-tile: tile-abstract
build-top: top-abstract

# one step: its log, and a result line that make -k never loses
$(SIGNOFF_LOGS)/%.result:
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory $* > $(SIGNOFF_LOGS)/$*.log 2>&1; then result=passed; else result=failed; fi; \
	echo "$* $$result in $$(( ($$(date +%s) - start) / 60 )) min: $$(tail -n 1 $(SIGNOFF_LOGS)/$*.log)" > $@; \
	cat $@

$(addprefix $(SIGNOFF_LOGS)/,$(addsuffix .result,build-top $(TILE_CHECKS))): $(SIGNOFF_LOGS)/build-tile.result
$(addprefix $(SIGNOFF_LOGS)/,$(addsuffix .result,$(TOP_CHECKS))): $(SIGNOFF_LOGS)/build-top.result
$(SIGNOFF_LOGS)/own-views-bad.result: $(SIGNOFF_LOGS)/views.result
# the top's levels check reads the tile's sign-off report
$(SIGNOFF_LOGS)/signoff-top.result: $(SIGNOFF_LOGS)/signoff-tile.result

signoff:
	@rm -rf $(SIGNOFF_LOGS); mkdir -p $(SIGNOFF_LOGS)
	@$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) $(addprefix $(SIGNOFF_LOGS)/,$(addsuffix .result,$(SIGNOFF_STEPS)))
	@for step in $(SIGNOFF_STEPS); do cat $(SIGNOFF_LOGS)/$$step.result; done > $(SIGNOFF_LOGS)/summary.txt
	@echo "summary in $(SIGNOFF_LOGS)/summary.txt"; cat $(SIGNOFF_LOGS)/summary.txt
	@! grep -q '^[^ ]* failed' $(SIGNOFF_LOGS)/summary.txt

# sign-off of each level; only SIGNOFF PASS passes here
signoff-tile:
	signoff run -j $(SIGNOFF_CORES) signoff/sxt_tile.toml
	grep -q '"verdict": "PASS"' $(BUILD)/signoff/sxt_tile/report.json

signoff-top:
	signoff run -j $(SIGNOFF_CORES) signoff/sxt_top.toml
	grep -q '"verdict": "PASS"' $(BUILD)/signoff/sxt_top/report.json

# scan shift simulation through every chain
TILE_FINAL_V ?= $(TILE_FINAL)/6_final.v
TOP_FINAL_V ?= $(TOP_FINAL)/6_final.v
TILE_PLACED_V := $(BUILD)/scan/tile_placed.v

own-scan-tile:
	scripts/check_scan_shift.sh sxt_tile $(TILE_FINAL_V)

own-scan-top:
	scripts/check_scan_shift.sh sxt_top $(TOP_FINAL_V) $(TILE_FINAL_V)

$(TILE_PLACED_V): $(TILE_PLACED)
	@mkdir -p $(@D)
	echo 'read_db $(TILE_PLACED); write_verilog -remove_cells {} $@' > $(BUILD)/scan/write_placed.tcl
	openroad -no_init -no_splash -exit $(BUILD)/scan/write_placed.tcl

# in CI, on the placed tile, with one broken chain that must fail
ci-scan-tile: $(TILE_PLACED_V)
	scripts/check_scan_shift.sh sxt_tile $(TILE_PLACED_V)
	@if scripts/check_scan_shift.sh --patch tests/cases/scan_cut_si.sed sxt_tile $(TILE_PLACED_V) > $(BUILD)/scan/scan_cut_si.log 2>&1; then \
	  echo "check_scan_shift passed tests/cases/scan_cut_si.sed"; exit 1; fi
	@grep -Eq '^chain [0-9]+ clk_core FAIL ' $(BUILD)/scan/scan_cut_si.log
	@echo "check_scan_shift rejected tests/cases/scan_cut_si.sed as expected"

own-scan-bad: $(TILE_PLACED_V)
	@for case in scan_cut_si scan_extra_inverter scan_extra_stage; do \
	  if scripts/check_scan_shift.sh --patch tests/cases/$$case.sed sxt_tile $(TILE_PLACED_V) > $(BUILD)/scan/$$case.log 2>&1; then \
	    echo "check_scan_shift passed tests/cases/$$case.sed"; exit 1; fi; \
	  grep -Eq '^chain [0-9]+ clk_core FAIL ' $(BUILD)/scan/$$case.log; \
	  echo "check_scan_shift rejected tests/cases/$$case.sed as expected"; \
	done

# flat timing of the whole block, and the clock trees over all registers,
# on the final databases of both levels
FLAT_INPUTS := FLAT_TILE_NETLIST=$(TILE_FINAL_V) FLAT_TILE_SPEF=$(TILE_FINAL)/6_final.spef \
  FLAT_TOP_NETLIST=$(TOP_FINAL_V) FLAT_TOP_SPEF=$(TOP_FINAL)/6_final.spef
# explicit rules, since make looks for no pattern rule for a phony target
own-flat-func-slow:
	$(FLAT_INPUTS) scripts/flat_timing.sh func slow

own-flat-func-fast:
	$(FLAT_INPUTS) scripts/flat_timing.sh func fast

own-flat-shift-slow:
	$(FLAT_INPUTS) scripts/flat_timing.sh shift slow

own-flat-shift-fast:
	$(FLAT_INPUTS) scripts/flat_timing.sh shift fast

own-clock-tree-tile:
	$(FLAT_INPUTS) scripts/clock_tree_report.sh tile slow
	$(FLAT_INPUTS) scripts/clock_tree_report.sh tile fast

own-clock-tree-top:
	$(FLAT_INPUTS) scripts/clock_tree_report.sh top slow
	$(FLAT_INPUTS) scripts/clock_tree_report.sh top fast

own-flat-bad:
	@mkdir -p $(BUILD)/flat
	@if $(FLAT_INPUTS) FLAT_TILE_SPEF=tests/cases/flat_tile_wrong_path.spef FLAT_OUT=$(BUILD)/flat/bad_path \
	  scripts/flat_timing.sh func slow > $(BUILD)/flat/bad_path.log 2>&1; then \
	  echo "flat_timing passed a tile SPEF for the wrong instance path"; exit 1; fi
	@grep -q '^FAIL SPEF tests/cases/flat_tile_wrong_path.spef at g_tile\[0\].u_tile' $(BUILD)/flat/bad_path.log
	@echo "flat_timing rejected tests/cases/flat_tile_wrong_path.spef as expected"

# own checks on the final netlists and databases
own-reset-tile:
	scripts/check_reset_x.sh tile
	scripts/check_reset_x.sh tile $(TILE_FINAL_V)

own-reset-top:
	scripts/check_reset_x.sh top
	scripts/check_reset_x.sh top $(TOP_FINAL_V) $(TILE_FINAL_V)

own-vt-share:
	scripts/check_vt_share.tcl $(TILE_FINAL)/6_final.odb $(TOP_FINAL)/6_final.odb

own-stall:
	scripts/check_stall_bound.sh

own-stall-bad:
	@mkdir -p $(BUILD)/checks
	@if STALL_BUILD=$(BUILD)/checks/stall_bad scripts/check_stall_bound.sh tests/cases/stall_bound_late.args > $(BUILD)/checks/stall_bad.log 2>&1; then \
	  echo "check_stall_bound passed a stall seen 2 cycles late"; exit 1; fi
	@grep -q '^STALL_BOUND FAIL: longest stall to hold 8 core cycles' $(BUILD)/checks/stall_bad.log
	@echo "check_stall_bound rejected tests/cases/stall_bound_late.args as expected"

own-latency:
	scripts/check_latency.sh

own-withdrawn-shape:
	scripts/check_withdrawn_shape.sh $(TILE_RESULTS) $(TILE_FINAL) $(TOP_RESULTS) $(TOP_FINAL)

own-floorplan:
	./$(FLOORPLAN_CHECK) $(TILE_FINAL)/6_final.odb

own-floorplan-top:
	./$(FLOORPLAN_CHECK) $(TOP_FINAL)/6_final.odb

# four-state reset simulation of the RTL of both levels
ci-reset-x:
	scripts/check_reset_x.sh tile
	scripts/check_reset_x.sh top

# bad inputs of the own checks
own-floorplan-bad:
	@mkdir -p $(BUILD)/checks
	GOOD_ODB=$(TILE_PLACED) BAD_ODB=$(BUILD)/checks/tile_bad.odb openroad -no_init -no_splash -exit tests/cases/floorplan_bad.tcl
	@if ./$(FLOORPLAN_CHECK) $(BUILD)/checks/tile_bad.odb > $(BUILD)/checks/floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a broken tile"; exit 1; fi
	@grep -q '^FAIL every macro in R0' $(BUILD)/checks/floorplan_bad.log
	@grep -q '^FAIL stack gap 0.000 um' $(BUILD)/checks/floorplan_bad.log
	@echo "check_floorplan rejected the broken tile as expected"

# a copy of a top database with a 13.5 um channel: $(call floorplan_top_bad,DATABASE,FOLDER)
define floorplan_top_bad
@mkdir -p $(2)
GOOD_ODB=$(1) BAD_ODB=$(2)/top_bad.odb openroad -no_init -no_splash -exit tests/cases/floorplan_top_bad.tcl
@if ./$(FLOORPLAN_CHECK) $(2)/top_bad.odb > $(2)/floorplan_top_bad.log 2>&1; then \
  echo "check_floorplan passed a top with a 13.5 um channel"; exit 1; fi
@grep -q '^FAIL channel 6 to 7 is 13.50 um' $(2)/floorplan_top_bad.log
@echo "check_floorplan rejected the broken top as expected"
endef

own-floorplan-top-bad:
	$(call floorplan_top_bad,$(TOP_FINAL)/6_final.odb,$(BUILD)/checks)

ci-reset-x-bad:
	@mkdir -p $(BUILD)/ci
	@if RESET_X_BUILD=$(BUILD)/ci/reset_x_bad scripts/check_reset_x.sh tile tests/cases/reset_x_bad_tile.v > $(BUILD)/ci/reset_x_bad.log 2>&1; then \
	  echo "check_reset_x passed a tile with an unreset rec_valid"; exit 1; fi
	@grep -q '^RESET_X FAIL sxt_tile netlist: [1-9]' $(BUILD)/ci/reset_x_bad.log
	@echo "check_reset_x rejected tests/cases/reset_x_bad_tile.v as expected"

ci-vt-share-bad:
	@mkdir -p $(BUILD)/ci
	@if scripts/check_vt_share.tcl tests/cases/vt_share_bad.v tests/cases/vt_share_bad.v > $(BUILD)/ci/vt_share_bad.log 2>&1; then \
	  echo "check_vt_share passed 30% SLVT"; exit 1; fi
	@grep -q '^VT_SHARE FAIL: SLVT 30.00%' $(BUILD)/ci/vt_share_bad.log
	@echo "check_vt_share rejected tests/cases/vt_share_bad.v as expected"

# test cases from the reference model
model:
	python3 model/make_cases.py

clean:
	rm -rf $(BUILD)/ci $(BUILD)/flow $(BUILD)/platform $(BUILD)/signoff $(BUILD)/verif $(BUILD)/constraints \
	  $(BUILD)/flat $(BUILD)/scan $(BUILD)/checks $(BUILD)/views $(BUILD)/signoff-logs


# grid study on the top's floorplan database (not a sign-off check):
#   make ir-study IR_NAME=v14 IR_ARGS="IR_M89_RES=1e-2"
# IR_GRID=file rebuilds the grid from that script in place of the built one
IR_NAME ?= built
IR_ARGS ?=
.PHONY: ir-study
ir-study: $(FLOW_BUILD)/sxt_top/place.done
	mkdir -p $(BUILD)/ir-study
	$(call orfs,sxt_top,$(TOP_SDC)) run RUN_SCRIPT=$(CURDIR)/scripts/ir_grid_study.tcl \
	  LOG_DIR=$(abspath $(BUILD))/ir-study RUN_LOG_NAME_STEM=$(IR_NAME) NUM_CORES=1 \
	  IR_DB=$(FLOW_BUILD)/sxt_top/results IR_OUT=$(abspath $(BUILD))/ir-study/$(IR_NAME) $(IR_ARGS)
