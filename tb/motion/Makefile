ROOT := $(abspath ../..)
AQ_BUILD ?= $(ROOT)/build
BUILD := $(AQ_BUILD)/tbmotion
OBJ := $(BUILD)/obj
CASES := $(BUILD)/cases
MUTANTS := $(BUILD)/mutants
PYTHON ?= python3
VERILATOR ?= verilator

# Two build jobs at most, and no host-specific code generation.
VFLAGS := --binary --timing --timescale 1ps/1ps --build-jobs 2 -CFLAGS -O1 -Wall -Wno-fatal \
          $(ROOT)/tb/lint.vlt -I$(ROOT)/tb/common -y $(ROOT)/rtl/shell

TB_PKG := $(ROOT)/tb/common/aq_tb_pkg.sv
RTL := $(ROOT)/rtl/shell/aq_capture.sv
RTL_LIBS := $(ROOT)/rtl/shell/aq_sync.sv $(ROOT)/rtl/shell/aq_reset_sync.sv
BENCH := $(TB_PKG) $(CURDIR)/tb_motion.sv
PLANTED := parity_sign own_word last_column_late forced_late overflow_in_skip dither_swap toggle_reset

RUN := $(PYTHON) $(ROOT)/tb/hram/run_tests.py --tests $(BUILD)/tests.txt --binaries $(OBJ) \
       --logs $(BUILD)/logs
TESTS := $(shell awk '!/^\#/ && NF {print $$1}' tests.txt)

# A planted copy whose change did not apply must not stay behind as a target.
.DELETE_ON_ERROR:

.PHONY: all bins cases inputs clean $(TESTS)

all: bins cases $(BUILD)/tests.txt
	$(RUN)

# Binaries only, for a runner that takes its tests from tests.txt
bins:
	-$(MAKE) --no-print-directory $(OBJ)/motion/tb $(addprefix $(OBJ)/motion_,$(addsuffix /tb,$(PLANTED)))

$(TESTS): bins cases $(BUILD)/tests.txt
	$(RUN) $@

# Cases and the test list with their folder filled in, for a runner that takes tests.txt
inputs: cases $(BUILD)/tests.txt

$(BUILD)/tests.txt: tests.txt
	@mkdir -p $(BUILD)
	sed 's|@CASES@|$(CASES)|g' $< > $@

# CASES
cases: $(CASES)/motion.stamp

$(CASES)/motion.stamp: make_cases.py $(wildcard $(ROOT)/model/*.py)
	$(PYTHON) make_cases.py --out $(CASES)
	touch $@

# BUILDS

$(OBJ)/motion/tb: $(BENCH) $(RTL) $(RTL_LIBS) $(ROOT)/tb/lint.vlt
	@mkdir -p $(OBJ)
	$(VERILATOR) $(VFLAGS) --top-module tb_motion -Mdir $(OBJ)/motion -o tb $(TB_PKG) $(RTL) \
	    $(CURDIR)/tb_motion.sv > $(OBJ)/motion.build.log 2>&1 || (tail -30 $(OBJ)/motion.build.log; false)

$(OBJ)/motion_%/tb: $(BENCH) $(MUTANTS)/%/aq_capture.sv $(RTL_LIBS) $(ROOT)/tb/lint.vlt
	@mkdir -p $(OBJ)
	$(VERILATOR) $(VFLAGS) --top-module tb_motion -Mdir $(OBJ)/motion_$* -o tb $(TB_PKG) \
	    $(MUTANTS)/$*/aq_capture.sv $(CURDIR)/tb_motion.sv > $(OBJ)/motion_$*.build.log 2>&1 \
	    || (tail -30 $(OBJ)/motion_$*.build.log; false)

# PLANTED FAULTS

# Each copy changes one thing, and the test named for it in tests.txt must fail with its own
# message.

# Tile words are added in odd frames and subtracted in even ones.
$(MUTANTS)/parity_sign/aq_capture.sv: $(RTL)
	@mkdir -p $(@D)
	sed 's/subtract   = frame_number\[0\] && !acc_step;/subtract   = !frame_number[0] \&\& !acc_step;/' $< > $@
	! cmp -s $< $@

# The own word keeps what it held instead of starting from zero at the tile's first pixel.
$(MUTANTS)/own_word/aq_capture.sv: $(RTL)
	@mkdir -p $(@D)
	sed "s/if (first_pixel) acc_read <= '0;/if (1'b0) acc_read <= '0;/" $< > $@
	! cmp -s $< $@

# The last-column flag is taken from the fall of HREF a PCLK late.
$(MUTANTS)/last_column_late/aq_capture.sv: $(RTL)
	@mkdir -p $(@D)
	sed -e 's/^  logic        acc_last; .*$$/&\n  logic        line_end_late;\n  always_ff @(posedge pclk) line_end_late <= line_end;/' \
	    -e 's/acc_last  <= line_end;/acc_last  <= line_end_late;/' $< > $@
	! cmp -s $< $@

# The forced run follows frame numbers one below the new frame's.
$(MUTANTS)/forced_late/aq_capture.sv: $(RTL)
	@mkdir -p $(@D)
	sed "s/frame_count\[2:0\] == 3'd0/frame_number[2:0] == 3'd0/" $< > $@
	! cmp -s $< $@

# The overflow check stays on in skipped frames.
$(MUTANTS)/overflow_in_skip/aq_capture.sv: $(RTL)
	@mkdir -p $(@D)
	sed 's/windowed && up && !skip && line_start/windowed \&\& up \&\& line_start/' $< > $@
	! cmp -s $< $@

# The dither of binned (even, odd) and (odd, even) pixels is swapped.
$(MUTANTS)/dither_swap/aq_capture.sv: $(RTL)
	@mkdir -p $(@D)
	sed 's/dither = {acc_row\[0\] ^ acc_x\[0\], acc_row\[0\]};/dither = {acc_row[0] ^ acc_x[0], acc_x[0]};/' $< > $@
	! cmp -s $< $@

# The skip toggle is cleared by the PCLK reset.
$(MUTANTS)/toggle_reset/aq_capture.sv: $(RTL)
	@mkdir -p $(@D)
	sed -e '/take no reset, so that a reset never makes a record/,/skip_motion <= verdict;/ s/^  always_ff @(posedge pclk)$$/  always_ff @(posedge pclk or negedge rst_n)\n    if (!rst_n) skip_toggle <= 1'"'"'b0;\n    else/' \
	    $< > $@
	! cmp -s $< $@

clean:
	rm -rf $(BUILD)
