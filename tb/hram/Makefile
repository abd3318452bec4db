ROOT := $(abspath ../..)
AQ_BUILD ?= $(ROOT)/build
BUILD := $(AQ_BUILD)/tbhram
OBJ := $(BUILD)/obj
PYTHON ?= python3
VERILATOR ?= verilator

# Three build jobs at most, and no host-specific code generation.
VFLAGS := --binary --timing --timescale 1ps/1ps --build-jobs 3 -CFLAGS -O1 -Wall -Wno-fatal \
          $(ROOT)/tb/lint.vlt -I$(ROOT)/tb/common -I$(ROOT)/tb/hram

# Another copy of the RTL (a saved capture, say) can be built with RTL=<folder>.
RTL ?= $(ROOT)/rtl

# A DELAYF of rtl/sim takes precedence over the bench's own.
SUPPORT_LIBS := -y $(RTL)/shell -y $(RTL)/sim -y $(ROOT)/tb/hram/sim
RTL_LIBS := -y $(RTL)/hram $(SUPPORT_LIBS)
RTL_FILES := $(wildcard $(RTL)/hram/*.sv $(RTL)/shell/*.sv $(RTL)/sim/*.sv) sim/DELAYF.sv
TB_PKG := $(ROOT)/tb/common/aq_tb_pkg.sv
MODEL := $(ROOT)/tb/models/hyperram.sv
BENCH := aq_hram_tb_pkg.sv $(MODEL) aq_hram_eye.sv aq_hram_tap_probe.sv aq_pre_stream.sv
UNIT_TB := $(TB_PKG) $(BENCH) tb_hram.sv tb_hram_tests.svh

MUTANTS := $(BUILD)/mutants
HRAM_MUTANTS := wake_target prefetch_index slot incomplete end_pointer
PREFETCH_TB := $(TB_PKG) tb_hram_prefetch.sv

RUN := $(PYTHON) run_tests.py --tests tests.txt --binaries $(OBJ) --logs $(BUILD)/logs
MODEL_TESTS := $(shell awk '$$2 == "model" {print $$1}' tests.txt)
UNIT_TESTS := $(shell awk '$$2 == "hram" || $$2 == "prefetch" {print $$1}' tests.txt)
SELF_TESTS := $(shell awk '$$2 ~ /^(hram|prefetch)_/ {print $$1}' tests.txt)

# A mutant whose change did not apply must not stay behind as a target.
.DELETE_ON_ERROR:

.PHONY: all bins model unit selftest sweep sweep-duty clean $(MODEL_TESTS) $(UNIT_TESTS) $(SELF_TESTS)

all: bins
	$(RUN)

# Binaries only, for a runner that takes its tests from tests.txt
bins:
	-$(MAKE) --no-print-directory $(OBJ)/model/tb $(OBJ)/hram/tb \
	    $(addprefix $(OBJ)/hram_,$(addsuffix /tb,$(HRAM_MUTANTS))) $(OBJ)/prefetch/tb \
	    $(OBJ)/prefetch_end_store/tb

# BUILDS

$(OBJ)/model/tb: $(TB_PKG) $(MODEL) tb_hyperram_model.sv
	@mkdir -p $(OBJ)
	$(VERILATOR) $(VFLAGS) --top-module tb_hyperram_model -Mdir $(OBJ)/model -o tb \
	    $(TB_PKG) $(MODEL) tb_hyperram_model.sv > $(OBJ)/model.build.log 2>&1 \
	    || (tail -30 $(OBJ)/model.build.log; false)

$(OBJ)/hram/tb: $(UNIT_TB) $(RTL_FILES)
	@mkdir -p $(OBJ)
	$(VERILATOR) $(VFLAGS) $(RTL_LIBS) --top-module tb_hram -Mdir $(OBJ)/hram -o tb \
	    $(TB_PKG) $(BENCH) $(RTL)/hram/aq_hram.sv tb_hram.sv > $(OBJ)/hram.build.log 2>&1 || (tail -30 $(OBJ)/hram.build.log; false)

# The prefetch buffer alone, with reads answered at the sequencer's port
$(OBJ)/prefetch/tb: $(PREFETCH_TB) $(RTL_FILES)
	@mkdir -p $(OBJ)
	$(VERILATOR) $(VFLAGS) $(SUPPORT_LIBS) --top-module tb_hram_prefetch -Mdir $(OBJ)/prefetch -o tb \
	    $(TB_PKG) $(RTL)/hram/aq_hram_prefetch.sv tb_hram_prefetch.sv > $(OBJ)/prefetch.build.log 2>&1 \
	    || (tail -30 $(OBJ)/prefetch.build.log; false)

# PLANTED FAULTS

# Each copy of the unit changes one line, and its test must fail with its own message.
$(MUTANTS)/hram_wake_target/aq_hram.sv: $(RTL_FILES)
	rm -rf $(@D) && mkdir -p $(@D) && cp $(RTL)/hram/*.sv $(@D)/
	sed -i "s/freeze_wake_frame + 16'd1;/freeze_wake_frame + 16'd2;/" $(@D)/aq_hram_control.sv
	! cmp -s $(RTL)/hram/aq_hram_control.sv $(@D)/aq_hram_control.sv

$(MUTANTS)/hram_prefetch_index/aq_hram.sv: $(RTL_FILES)
	rm -rf $(@D) && mkdir -p $(@D) && cp $(RTL)/hram/*.sv $(@D)/
	sed -i "s/shown        = 2'(next_unit + 9'(preroll_index));/shown        = 2'(next_unit);/" \
	    $(@D)/aq_hram_prefetch.sv
	! cmp -s $(RTL)/hram/aq_hram_prefetch.sv $(@D)/aq_hram_prefetch.sv

$(MUTANTS)/hram_slot/aq_hram.sv: $(RTL_FILES)
	rm -rf $(@D) && mkdir -p $(@D) && cp $(RTL)/hram/*.sv $(@D)/
	sed -i "s/assign slot_index  = {visit, slot};/assign slot_index  = {visit, ~slot};/" \
	    $(@D)/aq_hram_drain.sv
	! cmp -s $(RTL)/hram/aq_hram_drain.sv $(@D)/aq_hram_drain.sv

$(MUTANTS)/hram_incomplete/aq_hram.sv: $(RTL_FILES)
	rm -rf $(@D) && mkdir -p $(@D) && cp $(RTL)/hram/*.sv $(@D)/
	sed -i "s/stream_armed, stream_incomplete, stream_frozen_frame/stream_armed, 6'd0, stream_frozen_frame/" \
	    $(@D)/aq_hram_control.sv
	! cmp -s $(RTL)/hram/aq_hram_control.sv $(@D)/aq_hram_control.sv

$(MUTANTS)/hram_end_pointer/aq_hram.sv: $(RTL_FILES)
	rm -rf $(@D) && mkdir -p $(@D) && cp $(RTL)/hram/*.sv $(@D)/
	sed -i "s/end_pointer <= queue_end\[state == IDLE ? chosen : visit\];/end_pointer <= queue_end[visit];/" \
	    $(@D)/aq_hram_drain.sv
	! cmp -s $(RTL)/hram/aq_hram_drain.sv $(@D)/aq_hram_drain.sv

# The shown pointer ignores a fourth word stored in the cycle in which a read ends.
$(MUTANTS)/prefetch_end_store/aq_hram_prefetch.sv: $(RTL)/hram/aq_hram_prefetch.sv
	@mkdir -p $(@D)
	sed "s/shown_unit  <= next_entry\[9:1\];/shown_unit  <= write_entry[9:1];/" $< > $@
	! cmp -s $< $@

$(OBJ)/prefetch_end_store/tb: $(PREFETCH_TB) $(MUTANTS)/prefetch_end_store/aq_hram_prefetch.sv
	@mkdir -p $(OBJ)
	$(VERILATOR) $(VFLAGS) $(SUPPORT_LIBS) --top-module tb_hram_prefetch -Mdir $(OBJ)/prefetch_end_store \
	    -o tb $(TB_PKG) $(MUTANTS)/prefetch_end_store/aq_hram_prefetch.sv tb_hram_prefetch.sv \
	    > $(OBJ)/prefetch_end_store.build.log 2>&1 || (tail -30 $(OBJ)/prefetch_end_store.build.log; false)

$(OBJ)/hram_%/tb: $(MUTANTS)/hram_%/aq_hram.sv $(UNIT_TB)
	@mkdir -p $(OBJ)
	$(VERILATOR) $(VFLAGS) -y $(MUTANTS)/hram_$* $(SUPPORT_LIBS) \
	    --top-module tb_hram -Mdir $(OBJ)/hram_$* -o tb $(TB_PKG) $(BENCH) \
	    $(MUTANTS)/hram_$*/aq_hram.sv tb_hram.sv > $(OBJ)/hram_$*.build.log 2>&1 \
	    || (tail -30 $(OBJ)/hram_$*.build.log; false)

# TARGETS

# A bench that does not build leaves its binary missing, and each of its tests fails.
model:
	-$(MAKE) --no-print-directory $(OBJ)/model/tb
	$(RUN) $(MODEL_TESTS)

unit:
	-$(MAKE) --no-print-directory $(OBJ)/hram/tb $(OBJ)/prefetch/tb
	$(RUN) $(UNIT_TESTS)

$(MODEL_TESTS):
	-$(MAKE) --no-print-directory $(OBJ)/model/tb
	$(RUN) $@

$(UNIT_TESTS):
	-$(MAKE) --no-print-directory $(OBJ)/hram/tb $(OBJ)/prefetch/tb
	$(RUN) $@

selftest:
	-$(MAKE) --no-print-directory $(addprefix $(OBJ)/hram_,$(addsuffix /tb,$(HRAM_MUTANTS))) \
	    $(OBJ)/prefetch_end_store/tb
	$(RUN) $(SELF_TESTS)

$(SELF_TESTS):
	-$(MAKE) --no-print-directory $(addprefix $(OBJ)/hram_,$(addsuffix /tb,$(HRAM_MUTANTS))) \
	    $(OBJ)/prefetch_end_store/tb
	$(RUN) $@

# Read eye over a whole beat in 0.1 ns steps at tCKD of 1, 4 and 7 ns, two points at a time.
# SWEEP_ARGS passes options and plusargs to every point.
sweep:
	-$(MAKE) --no-print-directory $(OBJ)/hram/tb
	$(PYTHON) sweep.py --binary $(OBJ)/hram/tb --out $(BUILD)/sweep $(SWEEP_ARGS)

# The same eye positions with 0.5 ns of duty error on every edge that launches or captures,
# the spread on capture phases 1 and 3, and the signs of each (README, Duty sweep).
SWEEP_JOBS ?= 2
sweep-duty:
	-$(MAKE) --no-print-directory $(OBJ)/hram/tb
	$(PYTHON) sweep.py --duty --rtl $(RTL) --jobs $(SWEEP_JOBS) --binary $(OBJ)/hram/tb \
	    --out $(BUILD)/sweep_duty $(SWEEP_ARGS)

clean:
	rm -rf $(OBJ)/model $(OBJ)/hram $(OBJ)/hram_* $(OBJ)/prefetch* $(MUTANTS)/hram_* $(MUTANTS)/prefetch_* \
	    $(BUILD)/logs
