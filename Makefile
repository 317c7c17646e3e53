# Pediment-LIU build
# build/ is a link to a cache folder, made by hand; make creates a plain folder otherwise.

SHELL := /bin/bash
NUM_CORES ?= 4
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
BENCH_DIR := build/bench
BENCH_FILES = $(shell python3 scripts/design_files.py designs/liu_top.json)

.PHONY: all lint bench bench-build gate-cost model place final signoff ci scan-flush reset-sim align-assert check-floorplan check-row-loop check-cases activity clean-bench

all: final

include flow/flow.mk

# lint of the whole design
lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-DECLFILENAME -Wno-TIMESCALEMOD -Wno-SPECIFYIGN --top-module liu_top \
	  flow/lint.vlt $(shell python3 scripts/design_files.py designs/liu_top.json --rtl) macros/*.sv \
	  $(KIT_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(KIT_CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v

# the bench build for debugging; runs are judged by signoff's bench check
$(BENCH_DIR)/Vliu_tb: $(BENCH_FILES) macros/fakeregfile_64x64.sv macros/fakeregfile_128x64.sv
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(NUM_CORES) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module liu_tb -Mdir $(BENCH_DIR) -o Vliu_tb \
	  $(BENCH_FILES) macros/fakeregfile_64x64.sv macros/fakeregfile_128x64.sv \
	  $(KIT_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(KIT_CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v > $(BENCH_DIR)/build.log

bench-build: $(BENCH_DIR)/Vliu_tb

bench:
	signoff run signoff/liu_top.toml --only lock,design,bench -j $(NUM_CORES) --out build/signoff-bench/liu_top

# Sign-off of the one build, on the updated kit from synthesis, and the own
# checks that read it. The partition's sign-off runs beside the top's flow,
# and the top's waits for it, since its levels check reads the partition's
# report (a partition that fails leaves the top's unjudged). make fails if
# any part failed. SIGNOFF_FLAGS passes options to every sign-off run, such
# as --record once a change has moved the figures.
SIGNOFF_FLAGS ?=
.PHONY: signoff-pair signoff-top signoff-checks
signoff:
	$(MAKE) -k -j 3 signoff-pair signoff-top signoff-checks

signoff-pair: final-pair abstract-pair
	signoff run signoff/liu_lane_pair.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS) --out build/signoff/liu_lane_pair

signoff-top: final-top signoff-pair
	signoff run signoff/liu_top.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS) --out build/signoff/liu_top

signoff-checks: final
	@failed=0; \
	bash scripts/ci_checks.sh reset row_loop flat_timing layout || failed=1; \
	python3 scripts/check_banned.py $(PAIR_DIR)/6_final.v $(TOP_DIR)/6_final.v || failed=1; \
	bash scripts/dropin.sh check liu_lane_pair=$(PAIR_DIR)/6_final.odb liu_top=$(TOP_DIR)/6_final.odb || failed=1; \
	bash scripts/scan_flush.sh liu_lane_pair || failed=1; \
	bash scripts/scan_flush.sh liu_top || failed=1; \
	bash scripts/view_margins.sh $(PAIR_DIR) $(TOP_DIR) build/checks/view_margins || failed=1; \
	exit $$failed

# Setup cost of clock gates on the power table's candidate registers, read on both
# levels' final build (an estimate for power recovery, not a check)
GATE_COST_TOP_VALID := ^u_row_engine/(t[1-5]_valid|out_valid)
gate_cost = env QT_QPA_PLATFORM=offscreen BUILD=$(2) BUILD_DIR=$(2) DESIGN_NAME=$(1) SDC_FILE=$(3) LIB_CORNER=SS \
  KIT_UPDATE_DIR=$(KIT_UPDATE_DIR) \
  $(4) OUT=build/checks/gate_cost_$(1).txt \
  openroad -exit -no_init -no_splash -threads 1 scripts/gate_cost.tcl > build/checks/gate_cost_$(1).log \
  || { tail -n 5 build/checks/gate_cost_$(1).log; exit 1; }
gate-cost: final
	@mkdir -p build/checks
	$(call gate_cost,liu_lane_pair,$(PAIR_DIR),$(PAIR_SDC),$(liu_lane_pair_ENV) $(liu_lane_pair_BUILT_ENV))
	$(call gate_cost,liu_top,$(TOP_DIR),$(TOP_SDC),$(liu_top_ENV) $(liu_top_BUILT_ENV) FLAG_MEMORIES=0 VALID_PATTERN='$(GATE_COST_TOP_VALID)')
	cat build/checks/gate_cost_liu_lane_pair.txt build/checks/gate_cost_liu_top.txt

# alignment protocol models, outside CI
model:
	$(MAKE) -C model/murphi

check-floorplan:
	bash scripts/ci_checks.sh floorplan

check-row-loop:
	bash scripts/ci_checks.sh row_loop

# scan shift through every chain of both levels
SCAN_STAGE ?= 6_final
scan-flush:
	bash scripts/scan_flush.sh liu_lane_pair --stage $(SCAN_STAGE)
	bash scripts/scan_flush.sh liu_top --stage $(SCAN_STAGE)

reset-sim:
	bash scripts/ci_checks.sh reset

align-assert:
	bash scripts/ci_checks.sh align

check-cases:
	bash scripts/ci_checks.sh cases

# register activity of the workload run's measured stream, by register group
activity:
	bash scripts/activity.sh

ci:
	bash scripts/ci_checks.sh
