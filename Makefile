# ============================================================================
# Makefile
# Tests, synthesis and full-size runs
# ============================================================================

PYTHON    ?= /usr/bin/python3
BUILD_DIR ?= build
SYNTH     := $(BUILD_DIR)/synth
PNR       := $(BUILD_DIR)/pnr
STAGE     := $(PYTHON) flow/stage.py --stamps $(BUILD_DIR)/stamps
JOBS      ?= 8

export TMPDIR := /tmp

PACKAGES      := rtl/pkg/hb_pkg.sv rtl/pkg/hb_regs_pkg.sv
SHELL_SOURCES := $(sort $(wildcard rtl/shell/*.sv))
CORE_SOURCES  := $(sort $(wildcard rtl/front/*.sv rtl/follower/*.sv rtl/ccm/*.sv rtl/l2cap/*.sv rtl/trigger/*.sv)) \
                 rtl/top/core_records.sv rtl/top/hb_core.sv
TOP_SOURCES   := rtl/top/hb_top.sv
SIM_MODELS    := $(sort $(wildcard sim/ecp5/*.v))
BUILDS        := full export
LPF           := constraints/hb_top.lpf

# Committed seed first, then the three others of a release
SEEDS         := 1 2 3 4

# Shell placement of the full build on the committed seed, reused by both
SHELL_PLACE   := constraints/shell_place.tsv

.PHONY: test pinplan lint pytest units top-tb mutants synth synth-shell $(addprefix synth-,$(BUILDS)) \
        pack $(addprefix pack-,$(BUILDS)) iocheck $(addprefix iocheck-,$(BUILDS)) shell-place \
        ooc full-runs rate-runs pnr sizes model per results clean handoff gap fourstate coverage gate

# ----------------------------------------------------------------------------
# CI: independent checks run side by side, each target's output kept together
# ----------------------------------------------------------------------------
test:
	$(MAKE) -j4 --output-sync=target pinplan lint pytest units top-tb pack mutants

pinplan:
	$(PYTHON) flow/pinplan.py --check $(LPF)

lint:
	$(PYTHON) flow/lint.py --build-dir $(BUILD_DIR)/lint

pytest:
	$(PYTHON) -m pytest -q -m "not slow" tests

units:
	$(PYTHON) flow/run_units.py --build-dir $(BUILD_DIR)/units

top-tb:
	$(MAKE) -C tb/top PYTHON=$(PYTHON) BUILD_DIR=$(abspath $(BUILD_DIR))/tb_top short

mutants:
	$(PYTHON) flow/mutate.py run --work-dir $(BUILD_DIR)/mutants

# ----------------------------------------------------------------------------
# Synthesis: the shell alone, then each build's core around it, then the link
# ----------------------------------------------------------------------------
synth: $(addprefix synth-,$(BUILDS))

synth-shell:
	@mkdir -p $(SYNTH)
	$(STAGE) --name synth_shell --log $(SYNTH)/synth_shell.log \
	  --inputs $(PACKAGES) $(SHELL_SOURCES) flow/synth_shell.tcl \
	  --outputs $(SYNTH)/shell.json -- \
	  env OUT_DIR=$(SYNTH) PACKAGES="$(PACKAGES)" yosys -c flow/synth_shell.tcl

$(addprefix synth-,$(BUILDS)): synth-%: synth-shell
	$(STAGE) --name synth_core_$* --log $(SYNTH)/synth_core_$*.log \
	  --inputs $(PACKAGES) $(CORE_SOURCES) $(TOP_SOURCES) $(SYNTH)/shell.json flow/synth_core.tcl \
	  --outputs $(SYNTH)/core_$*.json -- \
	  env OUT_DIR=$(SYNTH) BUILD=$* PACKAGES="$(PACKAGES)" CORE_SOURCES="$(CORE_SOURCES)" \
	  yosys -c flow/synth_core.tcl
	$(STAGE) --name link_$* --log $(SYNTH)/link_$*.log \
	  --inputs $(SYNTH)/shell.json $(SYNTH)/core_$*.json flow/link.tcl \
	  --outputs $(SYNTH)/hb_top_$*.json -- \
	  env OUT_DIR=$(SYNTH) BUILD=$* yosys -c flow/link.tcl

pack: $(addprefix pack-,$(BUILDS))

$(addprefix pack-,$(BUILDS)): pack-%: synth-%
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $(SYNTH)/hb_top_$*.json \
	  --lpf $(LPF) --pack-only --report $(SYNTH)/pack_$*.json \
	  > $(SYNTH)/pack_$*.log 2>&1 || { tail -20 $(SYNTH)/pack_$*.log; exit 1; }
	$(PYTHON) flow/report.py --pack $(SYNTH)/pack_$*.json --log $(SYNTH)/pack_$*.log \
	  --netlist $(SYNTH)/hb_top_$*.json --lpf $(LPF)

# ----------------------------------------------------------------------------
# Full-size runs, outside CI
# ----------------------------------------------------------------------------
iocheck: $(addprefix iocheck-,$(BUILDS))

$(addprefix iocheck-,$(BUILDS)): iocheck-%: synth-%
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $(SYNTH)/hb_top_$*.json \
	  --lpf $(LPF) --pack-only --write $(SYNTH)/packed_$*.json \
	  > $(SYNTH)/packed_$*.log 2>&1 || { tail -20 $(SYNTH)/packed_$*.log; exit 1; }
	$(PYTHON) flow/io_check.py $(SYNTH)/packed_$*.json

# Run again when the shell or core netlist changes, and commit the file. The
# full build is placed and routed with the shell free on every seed, and the
# shell is taken from the first seed that meets every clock, or else from the
# fastest routed one, so pnr.py's status is ignored here.
shell-place: pinplan synth-full
	-$(PYTHON) flow/pnr.py --synth-dir $(SYNTH) --out-dir $(BUILD_DIR)/shell_place --lpf $(LPF) \
	  --free --builds full --seeds $(SEEDS) --jobs $(JOBS)
	$(PYTHON) flow/shell_place.py extract --run-dir $(BUILD_DIR)/shell_place/full --seeds $(SEEDS) \
	  --shell-netlist $(SYNTH)/shell.json --out $(SHELL_PLACE)

pnr: pinplan synth
	$(PYTHON) flow/pnr.py --synth-dir $(SYNTH) --out-dir $(PNR) --lpf $(LPF) \
	  --shell-place $(SHELL_PLACE) --builds $(BUILDS) --seeds $(SEEDS) --jobs $(JOBS) \
	  --again $(BUILD_DIR)/pnr_again

# Tables of doc/handoff.rst from the release run and a second routing of its
# committed seed (flow/pnr.py --again)
handoff:
	$(PYTHON) flow/handoff.py --pnr-dir $(PNR) --again-dir $(BUILD_DIR)/pnr_again --synth-dir $(SYNTH) \
	  --seed $(firstword $(SEEDS)) --lpf $(LPF) --shell-place $(SHELL_PLACE) \
	  --commit "$(shell git rev-parse --short HEAD 2>/dev/null)" --out doc/handoff.rst

model:
	sh model/murphi/run.sh

per:
	$(PYTHON) -m model.per --out doc/per_table.rst

ooc:
	$(PYTHON) flow/ooc.py --out-dir $(BUILD_DIR)/ooc --seeds 1 2 --jobs $(JOBS)

full-runs:
	$(MAKE) -C tb/top PYTHON=$(PYTHON) full-runs

rate-runs:
	RATE_BUILD=$(abspath $(BUILD_DIR))/rate sh tb/rate/run.sh

# Release checks of the RTL and its netlists, outside CI
gap:
	$(MAKE) -C tb/top PYTHON=$(PYTHON) gap

fourstate:
	$(MAKE) -C tb/fourstate OUT_DIR=$(abspath $(BUILD_DIR))/fourstate

coverage:
	$(MAKE) -C tb/coverage

gate: synth
	$(MAKE) -C tb/gate SYNTH_DIR=$(abspath $(SYNTH)) OUT_DIR=$(abspath $(BUILD_DIR))/gate

# Unit sizes of doc/unit_sizes.rst, from the out-of-context runs and the
# committed seed's placed device totals
sizes: ooc pnr
	$(PYTHON) flow/sizes.py --ooc $(BUILD_DIR)/ooc/summary.json \
	  --full $(PNR)/full/seed$(firstword $(SEEDS))/report.json \
	  --export $(PNR)/export/seed$(firstword $(SEEDS))/report.json \
	  --label "make sizes on commit $(shell git rev-parse --short HEAD 2>/dev/null)" --out doc/unit_sizes.rst

results: test ooc pnr sizes handoff model per full-runs rate-runs gap fourstate coverage gate

clean:
	rm -rf $(BUILD_DIR)/*
