SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := ci

-include flow/flow.mk

BUILD := build
comma := ,
TILE_RESULTS ?= $(BUILD)/flow/sxt_tile/results
TOP_RESULTS ?= $(BUILD)/flow/sxt_top/results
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
  ci-tile-place \
  ci-floorplan \
  ci-tile-early \
  ci-top-synth \
  ci-top-early \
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
	$(call signoff_run,signoff/sxt_tile.toml --only lock$(comma)design$(comma)bench$(comma)mutants,tile_function)

ci-top-function:
	$(call signoff_run,signoff/sxt_top.toml --only lock$(comma)design$(comma)bench$(comma)mutants,top_function)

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

# full build and sign-off of both levels, not yet in place
signoff:
	@echo "make signoff: the build from a clean checkout to GDS is not in place yet."
	@for product in $(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds; do \
	  test -e $$product || echo "  not built: $$product"; \
	done
	@exit 1

# hand-off views, not yet in place
views:
	@echo "make views: the hand-off views are not written yet."
	@for product in $(TILE_VIEWS)/sxt_tile.lef $(TILE_VIEWS)/sxt_tile_slow.lib $(TILE_VIEWS)/sxt_tile_typical.lib $(TILE_VIEWS)/sxt_tile_fast.lib $(TILE_RESULTS)/6_final.gds; do \
	  test -e $$product || echo "  not built: $$product"; \
	done
	@exit 1

# test cases from the reference model
model:
	python3 model/make_cases.py

clean:
	rm -rf $(BUILD)/ci $(BUILD)/flow $(BUILD)/platform $(BUILD)/signoff $(BUILD)/verif $(BUILD)/constraints

