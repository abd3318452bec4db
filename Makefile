SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

# IMAGE AND PATHS
IMAGE ?= classify
ifeq ($(IMAGE),classify)
HEAD_KIND := 0
OUT ?= build
OTHER_OUT := build/locate
else ifeq ($(IMAGE),locate)
HEAD_KIND := 1
OUT ?= build/locate
OTHER_OUT := build
else
$(error IMAGE must be classify or locate, not $(IMAGE))
endif

TOP := aq_top
FILELIST ?= flow/files.f
RTL = $(shell sed -e '/^[-+]/d' -e 's/\/\/.*//' $(FILELIST))
RTL_DATA = $(shell find rtl -name '*.hex' -o -name '*.mem' 2>/dev/null)
LPF ?= constraints/aq_top.lpf
CROSSINGS ?= flow/crossings.tsv
PYTHON ?= python3
THREADS ?= 3
SEEDS := $(shell cat flow/seeds)
SEED := $(firstword $(SEEDS))

YOSYS_VERSION = $(shell yosys -V 2>&1)
NEXTPNR_VERSION = $(shell nextpnr-ecp5 --version 2>&1)
VERILATOR_VERSION = $(shell verilator --version 2>&1)
PRIMITIVES = $(shell yosys-config --datdir)/ecp5/cells_bb.v
STAMP = $(PYTHON) flow/stamp.py

.PHONY: all lint synth pack-check boundary-check boundary-placed sync-check pnr pnr-seeds ooc pins \
  pins-check flow-test grid clean FORCE
all: pnr

# CHECKS
# CI runs every stage, then compares the failures with tests/known_misses.tsv.
ci:
	$(PYTHON) tools/ci.py

# Full-size runs, outside CI
# Every figure of a release: the full-size and two-second simulations of both images, the
# HyperRAM eye sweep, the strict place-and-route run and four seeds of each image on the frozen
# shell with the shell, crossing and I/O checks, the simulation sign-off checks and the scheduler
# sweep. Run it as make -k -j12 THREADS=2 full, so that one failing part still lets the others
# finish and the make fails at the end.
.PHONY: full full-sim full-sweep full-pnr full-pnr-classify full-pnr-locate full-signoff full-schedule
full: full-sim full-sweep full-pnr full-signoff full-schedule

# Both images' netlists and the simulation cases are made once before the parts start, because
# the parts run as separate makes that would otherwise write the same files at the same time.
.PHONY: full-prepare full-prepare-classify full-prepare-locate full-prepare-cases
full-prepare: full-prepare-classify full-prepare-locate full-prepare-cases

full-prepare-classify:
	$(MAKE) IMAGE=classify synth

full-prepare-locate:
	$(MAKE) IMAGE=locate synth

full-prepare-cases:
	$(MAKE) -C tb cases full-cases

full-sim full-sweep full-pnr-classify full-pnr-locate full-signoff full-schedule: full-prepare

# The two-second runs come first, so that under make -j they take the first job slots.
full-sim:
	$(MAKE) -k -C tb top-long top-locate-long top-full top-locate-full top-locate

full-sweep:
	$(MAKE) -C tb/hram sweep

full-pnr: full-pnr-classify full-pnr-locate
	$(MAKE) pnr-table

# One table of setup slack and hold margin per clock over the strict runs and seeds of both images.
SLACK_RUNS = $(foreach out,build build/locate,$(out)/pnr $(foreach seed,$(SEEDS),$(out)/pnr-seeds/seed$(seed)))

.PHONY: pnr-table
pnr-table:
	$(PYTHON) flow/report.py slack $(SLACK_RUNS) --output build/checks/slack.txt

full-pnr-classify:
	$(MAKE) -k pnr pnr-seeds shell-netlist

full-pnr-locate:
	$(MAKE) -k IMAGE=locate pnr pnr-seeds

full-signoff:
	$(MAKE) -k -C signoff all

full-schedule:
	@mkdir -p $(OUT)/schedule
	$(PYTHON) model/schedule.py sweep --output $(OUT)/schedule/sweep.json

# PIN PLAN
pins:
	$(PYTHON) tools/pinplan.py

pins-check:
	$(PYTHON) tools/pinplan.py --check

flow-test:
	$(PYTHON) -m unittest discover -s flow -p 'test_*.py'

# FORMAL CHECKS
# Proofs by induction with SymbiYosys, each in a folder of its own under build/formal. The make
# fails unless every proof ends in PASS.
FORMAL_PROOFS := $(patsubst formal/%/,%,$(sort $(dir $(wildcard formal/*/*.sby))))

.PHONY: formal
formal:
	@test -n "$(FORMAL_PROOFS)" || { echo "no proofs under formal/"; exit 1; }
	@mkdir -p build/formal
	set -e; for proof in $(FORMAL_PROOFS); do \
	  rm -rf build/formal/$$proof; \
	  (cd formal/$$proof && sby -f -d $(CURDIR)/build/formal/$$proof $$proof.sby) \
	    > build/formal/$$proof.log 2>&1 \
	    || { tail -5 build/formal/$$proof.log; echo "formal $$proof: not proven"; exit 1; }; \
	  grep -q 'DONE (PASS' build/formal/$$proof/logfile.txt; \
	  echo "formal $$proof: proven"; \
	done

# DEVICE GRID
grid:
	@mkdir -p $(OUT)/grid
	echo '{"modules": {"top": {"attributes": {"top": "00000000000000000000000000000001"}, "ports": {}, "cells": {}, "netnames": {}}}}' \
	  > $(OUT)/grid/empty.json
	nextpnr-ecp5 $(NEXTPNR_DEVICE) --json $(OUT)/grid/empty.json --pre-pack flow/device_grid.py --pack-only \
	  -q -l $(OUT)/grid/nextpnr.log | tee $(OUT)/grid/grid.txt

# LINT
LINT_FLAGS := --lint-only -Wall --top-module $(TOP)
LINT_DIR := $(OUT)/lint

lint: $(LINT_DIR)/lint.ok

$(LINT_DIR)/stamp: FORCE
	@$(STAMP) $@ --command '$(VERILATOR_VERSION) $(LINT_FLAGS)' \
	  $(FILELIST) $(RTL) $(RTL_DATA) flow/lint.vlt flow/primitives.sv

$(LINT_DIR)/lint.ok: $(LINT_DIR)/stamp
	for kind in 0 1; do \
	  verilator $(LINT_FLAGS) -GHEAD_KIND=$$kind flow/lint.vlt -v $(PRIMITIVES) -v flow/primitives.sv \
	    -f $(FILELIST) \
	    2>&1 | tee $(LINT_DIR)/lint_$$kind.log; \
	done
	touch $@

# SYNTHESIS
# synth_ecp5 of yosys 0.69 always maps LUTs with abc9 and ignores -abc9.
SYNTH_FLAGS ?= -nowidelut
SLANG_FLAGS ?= --keep-hierarchy
SYN_DIR := $(OUT)/synth

synth: $(SYN_DIR)/utilization.txt

$(SYN_DIR)/stamp: FORCE
	@$(STAMP) $@ --command '$(YOSYS_VERSION) $(HEAD_KIND) $(SYNTH_FLAGS) $(SLANG_FLAGS)' \
	  $(FILELIST) $(RTL) $(RTL_DATA) flow/shell_synth.tcl flow/primitives.sv

# The shell and the core are synthesized apart and then joined, because yosys maps a shell unit
# differently when the core around it differs, and the shell must be the same in both images.
$(SYN_DIR)/shell.json $(SYN_DIR)/core.json: $(SYN_DIR)/%.json: $(SYN_DIR)/stamp
	PART=$* TOP=$(TOP) FILELIST=$(FILELIST) NETLIST=$@ PARAMETERS='-G HEAD_KIND=$(HEAD_KIND)' \
	  SYNTH_FLAGS='$(SYNTH_FLAGS)' SLANG_FLAGS='$(SLANG_FLAGS)' \
	  yosys -q -l $(SYN_DIR)/$*.log -c flow/shell_synth.tcl

$(SYN_DIR)/$(TOP).json: $(SYN_DIR)/shell.json $(SYN_DIR)/core.json
	PART=join TOP=$(TOP) NETLIST=$@ SHELL_NETLIST=$(SYN_DIR)/shell.json CORE_NETLIST=$(SYN_DIR)/core.json \
	  yosys -q -l $(SYN_DIR)/yosys.log -c flow/shell_synth.tcl

$(SYN_DIR)/utilization.txt: $(SYN_DIR)/$(TOP).json flow/report.py
	$(PYTHON) flow/report.py synth $(SYN_DIR) --lpf $(LPF)

# UNIT TABLE
# Cells of the joined netlist by unit, each placed by its instance path in the shell and core
# parts. It fails unless the units add up to the utilization report.
.PHONY: unit-table
UNIT_DIR := $(OUT)/units

unit-table: $(UNIT_DIR)/units.txt

$(UNIT_DIR)/units.txt: $(SYN_DIR)/utilization.txt flow/unit_table.py
	$(PYTHON) flow/unit_table.py $(SYN_DIR) --image $(IMAGE) --output $(@D)

# NETLIST CHECKS
# Both read the netlist that synthesis already wrote. boundary-placed reads the region dump
# and routed netlist of a place-and-route run instead (PLACED, by default that of make pnr),
# and fails if they are missing.
boundary-check: $(SYN_DIR)/$(TOP).json flow/check_boundary.py constraints/regions.py
	$(PYTHON) flow/check_boundary.py --netlist $< --output $(OUT)/checks/boundary.txt

PLACED ?= $(OUT)/pnr

boundary-placed: flow/check_boundary.py constraints/regions.py
	$(PYTHON) flow/check_boundary.py --routed $(PLACED)/routed.json --regions $(PLACED)/regions.json \
	  --output $(OUT)/checks/boundary_placed.txt

sync-check: $(SYN_DIR)/$(TOP).json flow/check_sync.py $(CROSSINGS) $(LPF)
	$(PYTHON) flow/check_sync.py --netlist $< --crossings $(CROSSINGS) --lpf $(LPF) \
	  --output $(OUT)/checks/sync.txt

# PACKING
NEXTPNR_DEVICE := --85k --package CABGA554 --speed 8
NEXTPNR_INPUTS = --json $(SYN_DIR)/$(TOP).json --lpf $(LPF) --pre-pack constraints/pll_sites.py
PACK_DIR := $(OUT)/pack

pack-check: $(PACK_DIR)/pack.ok

$(PACK_DIR)/stamp: $(SYN_DIR)/utilization.txt FORCE
	@$(STAMP) $@ --command '$(NEXTPNR_VERSION) $(NEXTPNR_DEVICE)' \
	  $(SYN_DIR)/$(TOP).json $(LPF) constraints/pll_sites.py

$(PACK_DIR)/pack.ok: $(PACK_DIR)/stamp flow/report.py
	nextpnr-ecp5 $(NEXTPNR_DEVICE) $(NEXTPNR_INPUTS) --pack-only -l $(PACK_DIR)/nextpnr.log \
	  > $(PACK_DIR)/nextpnr.out 2>&1 || { tail -20 $(PACK_DIR)/nextpnr.log; exit 1; }
	$(PYTHON) flow/report.py pack $(PACK_DIR) --lpf $(LPF)
	touch $@

# PLACE AND ROUTE
# The static placer spreads cells without regard to their regions and then spends hours
# legalising them back, so the region-aware heap placer is used. Its strict legalisation gives
# up on a cell after 10,000 attempts, often a flip-flop of a crowded top-strip control set whose
# free tiles lie farther away, so the per-cell limit is lifted (0) and the placer rips up cells
# until every one is legal.
PNR_FLAGS := --placer heap --placer-heap-cell-placement-timeout 0 --threads $(THREADS) \
  --detailed-timing-report

# Once the shell placement of the classify image is committed, every run binds the shell cells
# to it and then compares its own shell placement with it. The run that fixes the placement is
# made with FROZEN_SHELL= so that the shell is placed freely. A locate run always needs it.
SHELL_PLACEMENT := constraints/shell_placement.tsv
ifeq ($(IMAGE),locate)
FROZEN_SHELL ?= $(SHELL_PLACEMENT)
else
FROZEN_SHELL ?= $(wildcard $(SHELL_PLACEMENT))
endif
SHELL_CHECK = $(if $(FROZEN_SHELL)$(filter locate,$(IMAGE)),$(1)/shell_placement.ok)

# run_pnr directory seed mode: the summary of a strict run fails when nextpnr failed, and that of
# a seed-set run only records the failure. The report is kept either way, so the figures of a
# failed run can still be read.
define run_pnr
$(1)/stamp: $$(SYN_DIR)/utilization.txt FORCE
	@$$(STAMP) $$@ --command '$$(NEXTPNR_VERSION) $$(NEXTPNR_DEVICE) $$(PNR_FLAGS) $(2)' \
	  $$(SYN_DIR)/$$(TOP).json $$(LPF) constraints/pll_sites.py constraints/regions.py $$(FROZEN_SHELL)

$(1)/report.json: $(1)/stamp
	rm -f $(1)/nextpnr.rc $(1)/routed.json $(1)/routed.sdf $(1)/$$(TOP).config
	AQ_REGION_DUMP=$(1)/regions.json AQ_SHELL_PLACEMENT=$$(FROZEN_SHELL) \
	  nextpnr-ecp5 $$(NEXTPNR_DEVICE) $$(NEXTPNR_INPUTS) \
	  --pre-place constraints/regions.py $$(PNR_FLAGS) --seed $(2) \
	  --report $$@ --write $(1)/routed.json --textcfg $(1)/$$(TOP).config --sdf $(1)/routed.sdf \
	  -l $(1)/nextpnr.log > $(1)/nextpnr.out 2>&1 && echo 0 > $(1)/nextpnr.rc || echo $$$$? > $(1)/nextpnr.rc
	@test -s $$@ || { tail -30 $(1)/nextpnr.log; exit 1; }
	@grep -a "^ERROR" $(1)/nextpnr.log || true

$(1)/$$(TOP).bit: $(1)/report.json
	ecppack --input $(1)/$$(TOP).config --bit $$@

$(1)/summary.txt: $(1)/report.json $(if $(filter strict,$(3)),$(1)/$$(TOP).bit) flow/report.py
	$$(PYTHON) flow/report.py pnr $(1) --lpf $$(LPF) --netlist $$(SYN_DIR)/$$(TOP).json \
	  --image $$(IMAGE) --seed $(2) --other $$(patsubst $$(OUT)/%,$$(OTHER_OUT)/%,$(1)) \
	  $(if $(filter record,$(3)),--record)

$(1)/io.txt: $(1)/report.json flow/io_timing.py flow/io_budgets.tsv
	$$(PYTHON) flow/io_timing.py --sdf $(1)/routed.sdf --netlist $(1)/routed.json \
	  --budgets flow/io_budgets.tsv --out $$@

$(1)/cdc.txt: $(1)/report.json flow/check_cdc.py flow/io_timing.py $$(CROSSINGS)
	$$(PYTHON) flow/check_cdc.py $(1) --crossings $$(CROSSINGS) --lpf $$(LPF) \
	  --netlist $$(SYN_DIR)/$$(TOP).json $(if $(filter record,$(3)),--record)
endef

PNR_DIR := $(OUT)/pnr
$(eval $(call run_pnr,$(PNR_DIR),$(SEED),strict))

pnr: $(PNR_DIR)/summary.txt $(PNR_DIR)/cdc.txt $(PNR_DIR)/io.txt $(PNR_DIR)/dsp.txt \
  $(call SHELL_CHECK,$(PNR_DIR))

SEED_DIRS := $(foreach seed,$(SEEDS),$(OUT)/pnr-seeds/seed$(seed))
$(foreach seed,$(SEEDS),$(eval $(call run_pnr,$(OUT)/pnr-seeds/seed$(seed),$(seed),record)))

pnr-seeds: $(foreach dir,$(SEED_DIRS),$(dir)/summary.txt $(dir)/cdc.txt $(dir)/io.txt $(call SHELL_CHECK,$(dir)))
	$(PYTHON) flow/report.py seeds $(SEED_DIRS)

# DSP CHECK
# The MULT18X18D register settings of the strict run's configuration and bitstream against the
# netlist. make pnr runs it; dsp-check runs it again on the files of a finished run.
$(PNR_DIR)/dsp.txt: $(PNR_DIR)/$(TOP).bit flow/check_dsp.py
	$(PYTHON) flow/check_dsp.py $(PNR_DIR) --netlist $(SYN_DIR)/$(TOP).json --clock clk_core \
	  --bitstream $(PNR_DIR)/$(TOP).bit --output $@

.PHONY: dsp-check
dsp-check:
	$(PYTHON) flow/check_dsp.py $(PNR_DIR) --netlist $(SYN_DIR)/$(TOP).json --clock clk_core \
	  --bitstream $(PNR_DIR)/$(TOP).bit --output $(PNR_DIR)/dsp.txt

# SHELL
# region-need packs the design and runs the need check of the floorplan script without placing.
# shell-netlist compares the shell cells of the netlists of both images. shell-freeze writes the
# shell placement of a classify run, by default that of make pnr.
.PHONY: region-need shell-netlist locate-synth shell-freeze
NEED_DIR := $(OUT)/need
SHELL_RUN ?= $(PNR_DIR)

region-need: $(NEED_DIR)/need.txt

$(NEED_DIR)/need.txt: $(SYN_DIR)/utilization.txt constraints/regions.py constraints/pll_sites.py \
  flow/shell_regions.py
	@mkdir -p $(@D)
	nextpnr-ecp5 $(NEXTPNR_DEVICE) --json $(SYN_DIR)/$(TOP).json --lpf $(LPF) --run flow/shell_regions.py \
	  -l $(@D)/nextpnr.log > $(@D)/nextpnr.out 2>&1 || { tail -20 $(@D)/nextpnr.out; exit 1; }
	grep "^region .*: LUT" $(@D)/nextpnr.out | tee $@

shell-netlist: $(SYN_DIR)/utilization.txt locate-synth flow/shell_netlist.py constraints/regions.py
	@test "$(IMAGE)" = classify || { echo "make shell-netlist runs from the classify image"; exit 1; }
	$(PYTHON) flow/shell_netlist.py $(SYN_DIR)/$(TOP).json $(OUT)/locate/synth/$(TOP).json \
	  --parts $(SYN_DIR)/shell.json $(OUT)/locate/synth/shell.json \
	  --output $(OUT)/checks/shell_netlist.txt

locate-synth:
	$(MAKE) --no-print-directory IMAGE=locate OUT=$(OUT)/locate synth

shell-freeze:
	@test "$(IMAGE)" = classify || { echo "the classify image fixes the shell placement"; exit 1; }
	$(PYTHON) flow/shell_placement.py extract $(SHELL_RUN) --placement $(SHELL_PLACEMENT)

%/shell_placement.ok: %/report.json flow/shell_placement.py constraints/regions.py
	$(PYTHON) flow/shell_placement.py check $* --placement $(or $(FROZEN_SHELL),$(SHELL_PLACEMENT)) \
	  --output $*/shell_placement.txt
	touch $@

# OUT-OF-CONTEXT UNITS
# The unit's Fmax is recorded even when it misses its target, and make ooc fails afterwards.
OOC_DIR = $(OUT)/ooc/$(UNIT)
OOC_CLOCKS = $(shell awk -v unit=$(1) '$$1 == unit { printf "%s=%s ", $$2, $$3 }' flow/ooc.tsv)

ooc:
	@test -n "$(UNIT)" || { echo "make ooc needs UNIT=<module>"; exit 1; }
	@test -n "$(call OOC_CLOCKS,$(UNIT))" || { echo "flow/ooc.tsv has no clock for $(UNIT)"; exit 1; }
	@$(STAMP) $(OOC_DIR)/stamp \
	  --command '$(YOSYS_VERSION) $(NEXTPNR_VERSION) $(SYNTH_FLAGS) $(call OOC_CLOCKS,$(UNIT))' \
	  $(FILELIST) $(RTL) $(RTL_DATA) flow/synth.tcl flow/primitives.sv \
	  flow/ooc_clocks.py
	$(MAKE) --no-print-directory $(OOC_DIR)/fmax.txt
	@! grep -q "below target" $(OOC_DIR)/fmax.txt

$(OUT)/ooc/%/netlist.json: $(OUT)/ooc/%/stamp
	TOP=$* FILELIST=$(FILELIST) NETLIST=$@ PARAMETERS= SYNTH_FLAGS='$(SYNTH_FLAGS)' \
	  SLANG_FLAGS='$(SLANG_FLAGS)' yosys -q -l $(@D)/yosys.log -c flow/synth.tcl

$(OUT)/ooc/%/report.json: $(OUT)/ooc/%/netlist.json
	OOC_CLOCKS='$(call OOC_CLOCKS,$*)' nextpnr-ecp5 $(NEXTPNR_DEVICE) --json $< --out-of-context \
	  --pre-pack flow/ooc_clocks.py $(PNR_FLAGS) --seed $(SEED) --report $@ -l $(@D)/nextpnr.log \
	  > $(@D)/nextpnr.out 2>&1 && echo 0 > $(@D)/nextpnr.rc || echo $$? > $(@D)/nextpnr.rc
	@test -s $@ || { tail -30 $(@D)/nextpnr.log; exit 1; }

$(OUT)/ooc/%/fmax.txt: $(OUT)/ooc/%/report.json flow/report.py
	$(PYTHON) flow/report.py ooc $(@D)

.SECONDARY:

FORCE:

clean:
	rm -rf $(LINT_DIR) $(SYN_DIR) $(PACK_DIR) $(PNR_DIR) $(OUT)/pnr-seeds $(OUT)/ooc
