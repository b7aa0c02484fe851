# ============================================================================
# Makefile
# Top-level testbench: builds, cases and compare
# ============================================================================

ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
OUT    := $(ROOT)/build/tb_top
TB     := $(ROOT)/tb/top
JOBS   ?= 4
PYTHON ?= python3

# ============================================================================
# Sources
# ============================================================================
PACKAGES     := $(ROOT)/rtl/pkg/hb_pkg.sv $(ROOT)/rtl/pkg/hb_regs_pkg.sv
PRIMITIVES   := $(wildcard $(ROOT)/sim/ecp5/*.v)
SHELL_RTL    := $(wildcard $(ROOT)/rtl/shell/*.sv)
CORE_RTL     ?= $(wildcard $(ROOT)/rtl/front/*.sv) $(wildcard $(ROOT)/rtl/follower/*.sv) \
                $(wildcard $(ROOT)/rtl/ccm/*.sv) $(wildcard $(ROOT)/rtl/l2cap/*.sv) \
                $(wildcard $(ROOT)/rtl/trigger/*.sv) $(ROOT)/rtl/top/core_records.sv \
                $(ROOT)/rtl/top/hb_core.sv
TOP_RTL      := $(ROOT)/rtl/top/hb_top.sv
BENCH        := $(TB)/tb_sdram.sv $(TB)/tb_bridge.sv $(TB)/tb_adc_serial.sv $(TB)/tb_top.sv
SOURCES      := $(PACKAGES) $(PRIMITIVES) $(SHELL_RTL) $(CORE_RTL) $(TOP_RTL) $(BENCH)

VERILATOR_FLAGS := --binary --timing -O2 -j $(JOBS) --top-module tb_top \
                   -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
                   -Wno-MULTIDRIVEN -Wno-INITIALDLY \
                   --timescale 1ps/1ps -I$(ROOT)/rtl/front -I$(ROOT)/rtl/pkg \
                   -CFLAGS -O2

# ============================================================================
# Cases
#   Short: every shell and advertising case on the full build, the
#   advertising case on the export build, one encrypted connection and one
#   connection across a clock gap on both, longest first so four runners
#   finish together. Full adds the longer link scenarios, the long gaps
#   with the oscillator 50 ppm off and the cases of the review rows. Cases
#   that fail for a unit or rule not yet in the RTL are listed in
#   known_misses.txt.
#   The cases of single rules (first window, undecided CSA #1, combiner
#   bursts, TRIM in traffic, clk_sdram held in reset) run on the full build
#   in the short list, except the two that need more than one connection
#   event, and on the export build in the full list.
# ============================================================================
SHORT_CASES := full:conn_encrypted export:conn_encrypted full:conn_gap export:conn_gap \
               full:adv_secondary full:addr_collide full:reset_core \
               export:adv_primary full:adv_primary full:aperture full:resets full:b_loss \
               full:gap full:gap_fast full:host_stall full:crc_errors full:ts_delays \
               full:reset_rxb full:reset_sdram full:reset_host full:host_clock_stop full:sdram_hold \
               full:trim_traffic full:combine_six full:combine_skew full:burst_a full:burst_ab \
               full:first_window full:csa1_remap full:host_split_write full:host_stop_phases \
               full:address_phases
FULL_CASES  := $(SHORT_CASES) full:csa1_agree full:enc_pause export:csa1_agree export:sdram_hold \
               export:trim_traffic export:combine_six export:combine_skew export:burst_a \
               export:burst_ab export:first_window export:csa1_remap \
               full:conn_exchange export:conn_exchange full:link_features \
               export:link_features full:l2cap_longest export:l2cap_longest full:stale_key \
               full:enc_update export:enc_update full:l2cap_pool export:l2cap_pool \
               full:link_short export:link_short full:counter_search full:key_paths \
               full:gap_supervision export:gap_supervision full:gap_50ms_minus50 \
               full:gap_50ms_plus50 full:gap_10ms_minus50 full:gap_10ms_plus50 \
               full:gap_1ms_minus50 full:gap_1ms_plus50 export:gap_50ms_minus50 \
               export:gap_50ms_plus50 export:gap_10ms_minus50 export:gap_10ms_plus50 \
               export:gap_1ms_minus50 export:gap_1ms_plus50 export:reset_core export:reset_rxb \
               export:reset_sdram export:reset_host export:host_clock_stop export:host_split_write \
               full:host_prelock_record full:host_prelock_write export:host_prelock_record \
               export:host_prelock_write export:host_stop_phases export:address_phases
GAP_CASES   := full:gap_50ms_minus50 full:gap_50ms_plus50 full:gap_10ms_minus50 full:gap_10ms_plus50 \
               full:gap_1ms_minus50 full:gap_1ms_plus50 export:gap_50ms_minus50 \
               export:gap_50ms_plus50 export:gap_10ms_minus50 export:gap_10ms_plus50 \
               export:gap_1ms_minus50 export:gap_1ms_plus50
MISSES      := --known-misses $(TB)/known_misses.txt

# Line coverage (tb/coverage): the short list and the cases that reach the
# follower's control procedures, ccm's counter search and key lookups,
# l2cap's page cap and the export build's trigger
COVERAGE_CASES := full:counter_search full:key_paths full:link_short full:stale_key $(SHORT_CASES) \
                  full:conn_exchange export:conn_exchange full:l2cap_longest export:l2cap_longest \
                  export:enc_update

.PHONY: short full gap full-runs build-full build-export sdram-check clean

# A failed build is counted by the case runner, which fails every case
# that has no simulator
short:
	-$(MAKE) -j 2 build-full build-export
	@status=0; $(MAKE) --no-print-directory sdram-check || status=1; \
	$(PYTHON) $(TB)/run_cases.py --root $(ROOT) --jobs $(JOBS) $(MISSES) $(SHORT_CASES) || status=1; \
	exit $$status

full:
	-$(MAKE) -j 2 build-full build-export
	@status=0; $(MAKE) --no-print-directory sdram-check || status=1; \
	$(PYTHON) $(TB)/run_cases.py --root $(ROOT) --jobs $(JOBS) --timeout 14400 $(MISSES) \
	  $(FULL_CASES) || status=1; \
	exit $$status

# Gaps of 1, 10 and 50 ms with the oscillator 50 ppm off, both builds
gap:
	-$(MAKE) -j 2 build-full build-export
	$(PYTHON) $(TB)/run_cases.py --root $(ROOT) --jobs $(JOBS) --timeout 14400 $(MISSES) $(GAP_CASES)

# ============================================================================
# Full-length runs, outside CI
#   busy48 and busy96 on both builds side by side, every record against the
#   model, then the share of connection events followed with each miss
#   listed. Each case takes about an hour of simulation and as long again
#   for the reference.
# ============================================================================
RUN_OUT    := $(ROOT)/build/toptb
LONG_CASES := full:busy48 export:busy48 full:busy96 export:busy96

full-runs:
	-$(MAKE) -j 2 OUT=$(RUN_OUT) build-full build-export
	@status=0; \
	$(PYTHON) $(TB)/run_cases.py --root $(ROOT) --binaries $(RUN_OUT) --jobs 4 --timeout 43200 \
	  $(LONG_CASES) || status=1; \
	for case in $(LONG_CASES); do \
	  build=$${case%%:*}; out=$(RUN_OUT)/cases/$${build}_$${case#*:}; \
	  $(PYTHON) $(TB)/follow_events.py $$out --build $$build > $$out/events.txt || status=1; \
	  cat $$out/events.txt; \
	done; \
	exit $$status

# SDRAM model against command sequences that break its timing
sdram-check:
	rm -rf $(OUT)/sdram_check
	verilator --binary --timing -j $(JOBS) --top-module tb_sdram_check -Wno-fatal -Wno-lint \
	  -Wno-style --Mdir $(OUT)/sdram_check -o Vcheck $(TB)/tb_sdram.sv $(TB)/tb_sdram_check.sv \
	  > $(OUT)/sdram_check.log 2>&1 || (tail -20 $(OUT)/sdram_check.log; exit 1)
	$(OUT)/sdram_check/Vcheck | tee $(OUT)/sdram_check/result.txt | grep -v "^- "
	grep -q " 0 failed" $(OUT)/sdram_check/result.txt

build-full: $(OUT)/full/Vtb_top

build-export: $(OUT)/export/Vtb_top

# ============================================================================
# Verilator builds, one per BUILD value
# ============================================================================
$(OUT)/full/Vtb_top: $(SOURCES)
	rm -rf $(OUT)/full/obj $@
	mkdir -p $(OUT)/full
	verilator $(VERILATOR_FLAGS) -GBUILD=0 --Mdir $(OUT)/full/obj -o ../Vtb_top $(SOURCES) \
	  > $(OUT)/full/verilator.log 2>&1 || (tail -30 $(OUT)/full/verilator.log; exit 1)

$(OUT)/export/Vtb_top: $(SOURCES)
	rm -rf $(OUT)/export/obj $@
	mkdir -p $(OUT)/export
	verilator $(VERILATOR_FLAGS) -GBUILD=1 --Mdir $(OUT)/export/obj -o ../Vtb_top $(SOURCES) \
	  > $(OUT)/export/verilator.log 2>&1 || (tail -30 $(OUT)/export/verilator.log; exit 1)

clean:
	rm -rf $(OUT)/full $(OUT)/export $(OUT)/cases
