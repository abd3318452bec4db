ROOT := $(abspath ..)
AQ_BUILD ?= $(ROOT)/build
export AQ_BUILD
BUILD := $(AQ_BUILD)/tb
CASES := $(BUILD)/cases
OBJ := $(BUILD)/obj
PYTHON ?= python3
VERILATOR ?= verilator

# Three build jobs at most, and no host-specific code generation.
VFLAGS := --binary --timing --timescale 1ps/1ps --build-jobs 3 -CFLAGS -O1 -Wall -Wno-fatal \
          $(ROOT)/tb/lint.vlt -I$(ROOT)/tb/common -I$(ROOT)/tb/top
LINT_FLAGS := --lint-only --timing --timescale 1ps/1ps -Wall $(ROOT)/tb/lint.vlt -I$(ROOT)/tb/common \
              -I$(ROOT)/tb/top

RTL_DIRS := $(wildcard $(ROOT)/rtl/sim $(ROOT)/rtl/engine $(ROOT)/rtl/shell $(ROOT)/rtl/host \
              $(ROOT)/rtl/hram $(ROOT)/rtl/i2c)
RTL_LIBS := $(addprefix -y ,$(RTL_DIRS)) -y $(ROOT)/rtl
RTL_FILES := $(wildcard $(ROOT)/rtl/*.sv $(ROOT)/rtl/*/*.sv $(ROOT)/rtl/*/*.v)
ENGINE_PKGS := $(wildcard $(ROOT)/rtl/engine/*_pkg.sv)
TOP_PKGS := $(wildcard $(ROOT)/rtl/*_pkg.sv $(ROOT)/rtl/*/*_pkg.sv)

TB_PKG := $(ROOT)/tb/common/aq_tb_pkg.sv
ENGINE_TB := $(TB_PKG) $(ROOT)/tb/engine/tb_engine.sv
MODELS := $(addprefix $(ROOT)/tb/models/,aq_sensor_model.sv aq_flash_model.sv aq_qspi_host.sv \
            hyperram.sv)
TOP_TB := $(TB_PKG) $(MODELS) $(ROOT)/tb/top/aq_engine_monitor.sv $(ROOT)/tb/top/tb_top.sv
TOP_INCLUDES := $(ROOT)/tb/top/tests_motion.svh $(ROOT)/tb/top/long_run.svh $(ROOT)/tb/top/tests_reset.svh $(ROOT)/tb/top/tests_review.svh \
                $(ROOT)/tb/top/tests_range.svh
MODEL_SRC := $(wildcard $(ROOT)/model/*.py)

RUN := $(PYTHON) $(ROOT)/tb/run.py

ENGINE_TESTS := engine_layer_kinds engine_saturation_limits engine_rgb_pass_rate engine_slot_drop
UNIT_TESTS := band_engine0 self_band_flipped_binned host_qspi_unit host_motion host_log_head_arrival \
              host_qspi_write_edges self_host_wake_bit_ignored self_host_score_rule_on_skips self_host_write_rule_ignored \
              self_host_write_request_late
SELF_TESTS := self_engine_model self_engine_model_drop self_flipped_row self_bad_crc \
              self_fault_flip self_fault_slow_pass self_fault_early_release self_fault_no_done \
              self_fault_stale_write
MOTION_TESTS := top_motion_off top_motion_still top_motion_onset top_motion_moving top_motion_disturb \
                top_motion_flicker
MOTION_LOCATE_TESTS := $(addsuffix _locate,$(MOTION_TESTS))
DIRECTED := top_rgb_pass_rate top_qspi_first_after_reset top_qspi_back_to_back \
            top_ctrl_reset_read_status top_ctrl_self_reset top_core_reset_during_record \
            top_core_reset_alone top_pclk_reset_alone top_sensor_stop_restart top_frame_error \
            top_wake_rule top_log_overflow top_loader_refuse top_head_saturation \
            top_queue_high_water top_freeze_frames top_hram_reset_alone top_core_reset_during_load \
            top_ctrl_reset_first_access top_ctrl_reset_wake top_loader_refuse_bounds \
            top_join_wrap_core_reset top_preroll_restart_during_fill top_freeze_held_count \
            top_freeze_short_frame top_wake_release_adjacent top_late_before_lock \
            top_reset_pulse_during_write top_pclk_low_limit top_ctrl_reset_line_end \
            top_loader_refuse_range top_pointwise_stride2 top_partner_frame_end \
            top_core_reset_row_start $(MOTION_TESTS)
TOP_CASES := $(CASES)/test/case.txt $(CASES)/long/case.txt $(CASES)/tiny/case.txt \
             $(CASES)/head_saturation/case.txt $(CASES)/rgb_top/case.txt $(CASES)/refused/pitch.hex \
             $(CASES)/pointwise/case.txt $(CASES)/narrow/case.txt $(CASES)/narrow_s1/case.txt

.PHONY: all ci engine engine-full units selftest mult top-short top-full top-locate top-motion top-long top-long-trial full \
        top-locate-full top-locate-long top-locate-long-trial \
        lint-engine lint-top clean \
        $(DIRECTED)

all: ci

# CASES

$(CASES)/test/case.txt: $(MODEL_SRC)
	cd $(ROOT) && $(PYTHON) -m model case --network test --streams 0-5 --frames 0-4 --seed 1 \
	    --out $(CASES)/test

$(CASES)/long/case.txt: $(MODEL_SRC)
	cd $(ROOT) && $(PYTHON) -m model case --network test --streams 0-5 --frames 0-29 --seed 1 \
	    --out $(CASES)/long

$(CASES)/tiny/case.txt: $(MODEL_SRC) $(ROOT)/tb/make_case.py
	$(PYTHON) $(ROOT)/tb/make_case.py tiny --streams 0-5 --frames 100 --seed 5 --out $(CASES)/tiny

# Layer 0 is 1x1 with stride 2, and the lines are short at 250 PCLK.
$(CASES)/pointwise/case.txt: $(MODEL_SRC) $(ROOT)/tb/make_case.py
	$(PYTHON) $(ROOT)/tb/make_case.py pointwise --streams 0-5 --frames 8 --seed 11 --out $(CASES)/pointwise

$(CASES)/pointwise_locate/case.txt: $(MODEL_SRC) $(ROOT)/tb/make_case.py
	$(PYTHON) $(ROOT)/tb/make_case.py pointwise --head locate --streams 0-5 --frames 8 --seed 11 \
	    --out $(CASES)/pointwise_locate

# A 4x8 window. narrow has two 1x1 stride-2 layers, so that partner streams end their frames
# about one 33-cycle task apart. narrow_s1 has a 1x1 stride-1 layer 0 and runs at 5.4 MHz with
# 32-PCLK lines.
$(CASES)/narrow/case.txt: $(MODEL_SRC) $(ROOT)/tb/make_case.py
	$(PYTHON) $(ROOT)/tb/make_case.py narrow --streams 0-5 --frames 10 --seed 13 --out $(CASES)/narrow

$(CASES)/narrow_locate/case.txt: $(MODEL_SRC) $(ROOT)/tb/make_case.py
	$(PYTHON) $(ROOT)/tb/make_case.py narrow --head locate --streams 0-5 --frames 10 --seed 13 \
	    --out $(CASES)/narrow_locate

$(CASES)/narrow_s1/case.txt: $(MODEL_SRC) $(ROOT)/tb/make_case.py
	$(PYTHON) $(ROOT)/tb/make_case.py narrow_s1 --streams 0-5 --frames 8 --seed 13 --out $(CASES)/narrow_s1

$(CASES)/narrow_s1_locate/case.txt: $(MODEL_SRC) $(ROOT)/tb/make_case.py
	$(PYTHON) $(ROOT)/tb/make_case.py narrow_s1 --head locate --streams 0-5 --frames 8 --seed 13 \
	    --out $(CASES)/narrow_s1_locate

$(CASES)/head_saturation/case.txt: $(MODEL_SRC) $(ROOT)/tb/make_case.py
	$(PYTHON) $(ROOT)/tb/make_case.py head_saturation --streams 0-5 --frames 5 --seed 7 \
	    --out $(CASES)/head_saturation

$(CASES)/test_locate/case.txt: $(MODEL_SRC)
	cd $(ROOT) && $(PYTHON) -m model case --network test --head locate --streams 0-5 --frames 0-23 \
	    --seed 1 --out $(CASES)/test_locate

$(CASES)/locate_empty/case.txt: $(MODEL_SRC) $(ROOT)/tb/make_case.py
	$(PYTHON) $(ROOT)/tb/make_case.py locate_empty --streams 0-5 --frames 5 --seed 1 \
	    --out $(CASES)/locate_empty

$(CASES)/refused/pitch.hex: $(MODEL_SRC) $(ROOT)/tb/make_case.py
	$(PYTHON) $(ROOT)/tb/make_case.py refused --seed 3 --out $(CASES)/refused

$(CASES)/classify/case.txt: $(MODEL_SRC)
	cd $(ROOT) && $(PYTHON) -m model case --network classify --streams 0-5 --frames 0-2 \
	    --seed 1 --out $(CASES)/classify

# Six distinct frames per sensor, sent 62 times over, which is 2 s at the slowest drift.
$(CASES)/classify_long/case.txt: $(MODEL_SRC)
	cd $(ROOT) && $(PYTHON) -m model case --network classify --streams 0-5 --frames 0-5 \
	    --send-frames 62 --seed 1 --out $(CASES)/classify_long

$(CASES)/locate/case.txt: $(MODEL_SRC)
	cd $(ROOT) && $(PYTHON) -m model case --network locate --streams 0-5 --frames 0-2 \
	    --seed 1 --out $(CASES)/locate

# Six distinct frames per sensor, sent 31 times over, which is 2 s at 15 fps and the slowest drift.
$(CASES)/locate_long/case.txt: $(MODEL_SRC)
	cd $(ROOT) && $(PYTHON) -m model case --network locate --streams 0-5 --frames 0-5 \
	    --send-frames 31 --seed 1 --out $(CASES)/locate_long

$(CASES)/classify_engine/case.txt: $(MODEL_SRC)
	cd $(ROOT) && $(PYTHON) -m model case --network classify --streams 0,3 --frames 0-1 \
	    --seed 2 --out $(CASES)/classify_engine

$(CASES)/saturation/case.txt: $(MODEL_SRC) $(ROOT)/tb/make_case.py
	$(PYTHON) $(ROOT)/tb/make_case.py saturation --streams 0,3 --frames 3 --out $(CASES)/saturation

$(CASES)/rgb/case.txt: $(MODEL_SRC) $(ROOT)/tb/make_case.py
	$(PYTHON) $(ROOT)/tb/make_case.py rgb --streams 0,3 --frames 3 --out $(CASES)/rgb

$(CASES)/rgb_top/case.txt: $(MODEL_SRC) $(ROOT)/tb/make_case.py
	$(PYTHON) $(ROOT)/tb/make_case.py rgb --streams 0-5 --frames 3 --out $(CASES)/rgb_top

$(CASES)/flipped/case.txt: $(CASES)/test/case.txt $(ROOT)/tb/make_case.py
	$(PYTHON) $(ROOT)/tb/make_case.py flipped --source $(CASES)/test --out $(CASES)/flipped

$(CASES)/flipped_binned/case.txt: $(CASES)/test/case.txt $(ROOT)/tb/make_case.py
	$(PYTHON) $(ROOT)/tb/make_case.py flipped_binned --source $(CASES)/test --out $(CASES)/flipped_binned

$(CASES)/bad_crc/case.txt: $(CASES)/test/case.txt $(ROOT)/tb/make_case.py
	$(PYTHON) $(ROOT)/tb/make_case.py bad_crc --source $(CASES)/test --out $(CASES)/bad_crc

SHORT_CASES := $(CASES)/test/case.txt $(CASES)/saturation/case.txt $(CASES)/rgb/case.txt
SELF_CASES := $(CASES)/test/case.txt $(CASES)/flipped/case.txt $(CASES)/bad_crc/case.txt \
              $(CASES)/flipped_binned/case.txt

# BUILDS

$(OBJ)/engine/tb: $(ENGINE_TB) $(RTL_FILES) $(ROOT)/tb/lint.vlt
	@mkdir -p $(OBJ)
	$(VERILATOR) $(VFLAGS) $(RTL_LIBS) --top-module tb_engine -Mdir $(OBJ)/engine -o tb \
	    $(TB_PKG) $(ENGINE_PKGS) $(ROOT)/rtl/engine/aq_engine.sv $(ROOT)/tb/engine/tb_engine.sv \
	    > $(OBJ)/engine.build.log 2>&1 || (tail -30 $(OBJ)/engine.build.log; false)

$(OBJ)/engine_ref/tb: $(ENGINE_TB) $(RTL_FILES) $(ROOT)/tb/lint.vlt
	@mkdir -p $(OBJ)
	$(VERILATOR) $(VFLAGS) $(RTL_LIBS) --top-module tb_engine -GWITH_REFERENCE=1 \
	    -Mdir $(OBJ)/engine_ref -o tb \
	    $(TB_PKG) $(ENGINE_PKGS) $(ROOT)/rtl/engine/aq_engine.sv $(ROOT)/tb/engine/tb_engine.sv \
	    > $(OBJ)/engine_ref.build.log 2>&1 || (tail -30 $(OBJ)/engine_ref.build.log; false)

$(OBJ)/engine_model/tb: $(ENGINE_TB) $(ROOT)/tb/engine/aq_engine_model.sv $(ROOT)/tb/lint.vlt
	@mkdir -p $(OBJ)
	$(VERILATOR) $(VFLAGS) --top-module tb_engine -DENGINE_MODULE=aq_engine_model \
	    -Mdir $(OBJ)/engine_model -o tb $(TB_PKG) $(ROOT)/tb/engine/aq_engine_model.sv \
	    $(ROOT)/tb/engine/tb_engine.sv > $(OBJ)/engine_model.build.log 2>&1 \
	    || (tail -30 $(OBJ)/engine_model.build.log; false)

$(OBJ)/engine_model_ref/tb: $(ENGINE_TB) $(ROOT)/tb/engine/aq_engine_model.sv $(ROOT)/tb/lint.vlt
	@mkdir -p $(OBJ)
	$(VERILATOR) $(VFLAGS) --top-module tb_engine -DENGINE_MODULE=aq_engine_model \
	    -GWITH_REFERENCE=1 -Mdir $(OBJ)/engine_model_ref -o tb $(TB_PKG) \
	    $(ROOT)/tb/engine/aq_engine_model.sv $(ROOT)/tb/engine/tb_engine.sv \
	    > $(OBJ)/engine_model_ref.build.log 2>&1 || (tail -30 $(OBJ)/engine_model_ref.build.log; false)

$(OBJ)/band/tb: $(TB_PKG) $(ROOT)/tb/models/aq_sensor_model.sv $(ROOT)/tb/top/aq_engine_monitor.sv \
    $(ROOT)/tb/band/tb_band.sv $(RTL_FILES) $(ROOT)/tb/lint.vlt
	@mkdir -p $(OBJ)
	$(VERILATOR) $(VFLAGS) $(RTL_LIBS) --top-module tb_band -Mdir $(OBJ)/band -o tb $(TB_PKG) \
	    $(ENGINE_PKGS) $(ROOT)/tb/models/aq_sensor_model.sv $(ROOT)/tb/top/aq_engine_monitor.sv \
	    $(ROOT)/rtl/engine/aq_engine.sv $(ROOT)/rtl/shell/aq_capture.sv $(ROOT)/tb/band/tb_band.sv \
	    > $(OBJ)/band.build.log 2>&1 || (tail -30 $(OBJ)/band.build.log; false)

$(OBJ)/host/tb: $(TB_PKG) $(ROOT)/tb/models/aq_qspi_host.sv $(ROOT)/tb/host/tb_host.sv $(RTL_FILES) \
    $(ROOT)/tb/lint.vlt
	@mkdir -p $(OBJ)
	$(VERILATOR) $(VFLAGS) $(RTL_LIBS) --top-module tb_host -Mdir $(OBJ)/host -o tb $(TB_PKG) \
	    $(ROOT)/tb/models/aq_qspi_host.sv $(ROOT)/rtl/host/aq_host.sv $(ROOT)/tb/host/tb_host.sv \
	    > $(OBJ)/host.build.log 2>&1 || (tail -30 $(OBJ)/host.build.log; false)

# Copies of the host registers with one line changed: the WAKE bit left out of a skip record's
# wake, the score and class rules applied to skip records as well, and SHIFT and RANGE written
# while ENABLE is set.
HOST_MUTANTS := host_wake_bit_ignored host_score_rule_on_skips host_write_rule_ignored
HOST_REGS := $(ROOT)/rtl/host/aq_host_regs.sv
HOST_MUTANT_BINS := $(addprefix $(OBJ)/,$(addsuffix /tb,$(HOST_MUTANTS)))

define plant_host
@mkdir -p $(@D)
sed $(1) $< > $@.new
! cmp -s $< $@.new && mv $@.new $@
endef

$(BUILD)/mutants/host_wake_bit_ignored/aq_host_regs.sv: $(HOST_REGS)
	$(call plant_host,'s/assign motion_passes  = record_motion \&\& motion_wake\[record_stream\[2:0\]\];/assign motion_passes  = record_motion;/')

$(BUILD)/mutants/host_score_rule_on_skips/aq_host_regs.sv: $(HOST_REGS)
	$(call plant_host,'s/(record_skipped ? motion_passes : score_passes \&\& class_passes);/(motion_passes || score_passes \&\& class_passes);/')

$(BUILD)/mutants/host_write_rule_ignored/aq_host_regs.sv: $(HOST_REGS)
	$(call plant_host,"s/if (motion_enable == '0) begin/if (1'b1) begin/")

$(HOST_MUTANT_BINS): $(OBJ)/%/tb: $(BUILD)/mutants/%/aq_host_regs.sv $(TB_PKG) $(ROOT)/tb/models/aq_qspi_host.sv \
    $(ROOT)/tb/host/tb_host.sv $(RTL_FILES) $(ROOT)/tb/lint.vlt
	@mkdir -p $(OBJ)
	$(VERILATOR) $(VFLAGS) $(RTL_LIBS) --top-module tb_host -Mdir $(OBJ)/$* -o tb $(TB_PKG) \
	    $(ROOT)/tb/models/aq_qspi_host.sv $< $(ROOT)/rtl/host/aq_host.sv $(ROOT)/tb/host/tb_host.sv \
	    > $(OBJ)/$*.build.log 2>&1 || (tail -30 $(OBJ)/$*.build.log; false)

# A copy of the QSPI target whose write request leaves on edge 23, one edge after its last nibble
# as a read's does, with that nibble no longer taken from the pads.
QSPI_MUTANT_BIN := $(OBJ)/host_write_request_late/tb

$(BUILD)/mutants/host_write_request_late/aq_host_qspi.sv: $(ROOT)/rtl/host/aq_host_qspi.sv
	$(call plant_host,-e "s/? 6'd22 : 6'd15/? 6'd23 : 6'd15/" \
	    -e "s/assign tail_from_pads = last_host_edge \&\& kind == KIND_WRITE;/assign tail_from_pads = 1'b0;/")

$(QSPI_MUTANT_BIN): $(BUILD)/mutants/host_write_request_late/aq_host_qspi.sv $(TB_PKG) \
    $(ROOT)/tb/models/aq_qspi_host.sv $(ROOT)/tb/host/tb_host.sv $(RTL_FILES) $(ROOT)/tb/lint.vlt
	@mkdir -p $(OBJ)
	$(VERILATOR) $(VFLAGS) $(RTL_LIBS) --top-module tb_host -Mdir $(OBJ)/host_write_request_late -o tb $(TB_PKG) \
	    $(ROOT)/tb/models/aq_qspi_host.sv $< $(ROOT)/rtl/host/aq_host.sv $(ROOT)/tb/host/tb_host.sv \
	    > $(OBJ)/host_write_request_late.build.log 2>&1 || (tail -30 $(OBJ)/host_write_request_late.build.log; false)

# The registered multiplier at the engine's three operand widths and at 18 x 18. The planted
# copy of the block model drops its output register, and the multiplier bench must fail on it.
MULT_SETS := 8x8 18x17 10x17 18x18
MULT_TESTS := $(addprefix mult_,$(MULT_SETS)) self_mult_unregistered self_mult_early_check
MULT_SRC := $(TB_PKG) $(ROOT)/rtl/engine/aq_mult.sv $(ROOT)/tb/mult/tb_mult.sv
MULT_PLANTED := $(BUILD)/mutants/mult_unregistered/MULT18X18D.sv

$(OBJ)/mult_%/tb: $(MULT_SRC) $(ROOT)/rtl/sim/MULT18X18D.sv $(ROOT)/tb/lint.vlt
	@mkdir -p $(OBJ)
	$(VERILATOR) $(VFLAGS) --top-module tb_mult -GA_BITS=$(word 1,$(subst x, ,$*)) \
	    -GB_BITS=$(word 2,$(subst x, ,$*)) -Mdir $(OBJ)/mult_$* -o tb $(ROOT)/rtl/sim/MULT18X18D.sv \
	    $(MULT_SRC) > $(OBJ)/mult_$*.build.log 2>&1 || (tail -30 $(OBJ)/mult_$*.build.log; false)

$(MULT_PLANTED): $(ROOT)/rtl/sim/MULT18X18D.sv
	@mkdir -p $(@D)
	sed 's/= REGISTERED ? held : product\[35:0\];/= product[35:0];/' $< > $@.new
	! cmp -s $< $@.new && mv $@.new $@

$(OBJ)/mult_unregistered/tb: $(MULT_SRC) $(MULT_PLANTED) $(ROOT)/tb/lint.vlt
	@mkdir -p $(OBJ)
	$(VERILATOR) $(VFLAGS) --top-module tb_mult -GA_BITS=8 -GB_BITS=8 -Mdir $(OBJ)/mult_unregistered \
	    -o tb $(MULT_PLANTED) $(MULT_SRC) > $(OBJ)/mult_unregistered.build.log 2>&1 \
	    || (tail -30 $(OBJ)/mult_unregistered.build.log; false)

$(OBJ)/top/tb: $(TOP_TB) $(TOP_INCLUDES) $(RTL_FILES) $(ROOT)/tb/lint.vlt
	@mkdir -p $(OBJ)
	$(VERILATOR) $(VFLAGS) $(RTL_LIBS) --top-module tb_top -Mdir $(OBJ)/top -o tb \
	    $(TB_PKG) $(TOP_PKGS) $(ROOT)/rtl/aq_top.sv $(MODELS) $(ROOT)/tb/top/aq_engine_monitor.sv \
	    $(ROOT)/tb/top/tb_top.sv > $(OBJ)/top.build.log 2>&1 || (tail -30 $(OBJ)/top.build.log; false)

# The full-size run keeps a binary of its own, so that a rebuild for CI cannot change it mid-run.
$(OBJ)/top_full/tb: $(TOP_TB) $(TOP_INCLUDES) $(RTL_FILES) $(ROOT)/tb/lint.vlt
	@mkdir -p $(OBJ)
	$(VERILATOR) $(VFLAGS) $(RTL_LIBS) --top-module tb_top -Mdir $(OBJ)/top_full -o tb \
	    $(TB_PKG) $(TOP_PKGS) $(ROOT)/rtl/aq_top.sv $(MODELS) $(ROOT)/tb/top/aq_engine_monitor.sv \
	    $(ROOT)/tb/top/tb_top.sv > $(OBJ)/top_full.build.log 2>&1 || (tail -30 $(OBJ)/top_full.build.log; false)

# The locate image differs only in its heads, so its bench is the top-level one built with
# HEAD_KIND=1.
$(OBJ)/top_locate/tb: $(TOP_TB) $(TOP_INCLUDES) $(RTL_FILES) $(ROOT)/tb/lint.vlt
	@mkdir -p $(OBJ)
	$(VERILATOR) $(VFLAGS) $(RTL_LIBS) --top-module tb_top -GHEAD_KIND=1 -Mdir $(OBJ)/top_locate -o tb \
	    $(TB_PKG) $(TOP_PKGS) $(ROOT)/rtl/aq_top.sv $(MODELS) $(ROOT)/tb/top/aq_engine_monitor.sv \
	    $(ROOT)/tb/top/tb_top.sv > $(OBJ)/top_locate.build.log 2>&1 || (tail -30 $(OBJ)/top_locate.build.log; false)

# The two-second run has its own binary as well. It runs on one thread at -O2, because with
# --timing four threads ran slower than one, and -O2 took a tenth less time than -O1.
LONG_THREADS ?= 1
LONG_CFLAGS ?= -O2
$(OBJ)/top_long/tb: $(TOP_TB) $(TOP_INCLUDES) $(RTL_FILES) $(ROOT)/tb/lint.vlt
	@mkdir -p $(OBJ)
	$(VERILATOR) $(VFLAGS) --threads $(LONG_THREADS) -CFLAGS $(LONG_CFLAGS) $(RTL_LIBS) --top-module tb_top \
	    -Mdir $(OBJ)/top_long \
	    -o tb $(TB_PKG) $(TOP_PKGS) $(ROOT)/rtl/aq_top.sv $(MODELS) $(ROOT)/tb/top/aq_engine_monitor.sv \
	    $(ROOT)/tb/top/tb_top.sv > $(OBJ)/top_long.build.log 2>&1 || (tail -30 $(OBJ)/top_long.build.log; false)

$(OBJ)/top_locate_full/tb: $(TOP_TB) $(TOP_INCLUDES) $(RTL_FILES) $(ROOT)/tb/lint.vlt
	@mkdir -p $(OBJ)
	$(VERILATOR) $(VFLAGS) $(RTL_LIBS) --top-module tb_top -GHEAD_KIND=1 -Mdir $(OBJ)/top_locate_full \
	    -o tb $(TB_PKG) $(TOP_PKGS) $(ROOT)/rtl/aq_top.sv $(MODELS) $(ROOT)/tb/top/aq_engine_monitor.sv \
	    $(ROOT)/tb/top/tb_top.sv > $(OBJ)/top_locate_full.build.log 2>&1 \
	    || (tail -30 $(OBJ)/top_locate_full.build.log; false)

$(OBJ)/top_locate_long/tb: $(TOP_TB) $(TOP_INCLUDES) $(RTL_FILES) $(ROOT)/tb/lint.vlt
	@mkdir -p $(OBJ)
	$(VERILATOR) $(VFLAGS) --threads $(LONG_THREADS) -CFLAGS $(LONG_CFLAGS) $(RTL_LIBS) --top-module tb_top \
	    -GHEAD_KIND=1 -Mdir $(OBJ)/top_locate_long \
	    -o tb $(TB_PKG) $(TOP_PKGS) $(ROOT)/rtl/aq_top.sv $(MODELS) $(ROOT)/tb/top/aq_engine_monitor.sv \
	    $(ROOT)/tb/top/tb_top.sv > $(OBJ)/top_locate_long.build.log 2>&1 \
	    || (tail -30 $(OBJ)/top_locate_long.build.log; false)

# LINT

# A lint step that cannot run is a failure, so each writes fail before it starts.
$(BUILD)/lint_engine.result: FORCE
	@mkdir -p $(BUILD); echo fail > $@
	-$(VERILATOR) $(LINT_FLAGS) $(RTL_LIBS) --top-module tb_engine $(TB_PKG) $(ENGINE_PKGS) \
	    $(ROOT)/rtl/engine/aq_engine.sv $(ROOT)/tb/engine/tb_engine.sv \
	    > $(BUILD)/lint_engine.log 2>&1 && echo pass > $@
	@grep -m 20 -E "^%(Warning|Error)" $(BUILD)/lint_engine.log || true

$(BUILD)/lint_top.result: FORCE
	@mkdir -p $(BUILD); echo fail > $@
	-$(VERILATOR) $(LINT_FLAGS) $(RTL_LIBS) --top-module tb_top $(TB_PKG) $(TOP_PKGS) \
	    $(ROOT)/rtl/aq_top.sv $(MODELS) $(ROOT)/tb/top/aq_engine_monitor.sv \
	    $(ROOT)/tb/top/tb_top.sv > $(BUILD)/lint_top.log 2>&1 && echo pass > $@
	@grep -m 20 -E "^%(Warning|Error)" $(BUILD)/lint_top.log || true

FORCE:

# TARGETS

# A build that fails leaves its binary missing, and run.py counts each of its tests failed.
engine: $(SHORT_CASES) $(BUILD)/lint_engine.result
	-$(MAKE) --no-print-directory $(OBJ)/engine/tb $(OBJ)/engine_ref/tb
	$(RUN) --extra lint_engine=$$(cat $(BUILD)/lint_engine.result) $(ENGINE_TESTS)

engine-full: $(CASES)/classify_engine/case.txt
	-$(MAKE) --no-print-directory $(OBJ)/engine/tb
	$(RUN) engine_full_classify

units: $(SELF_CASES)
	-$(MAKE) --no-print-directory $(OBJ)/band/tb $(OBJ)/host/tb $(HOST_MUTANT_BINS) $(QSPI_MUTANT_BIN)
	$(RUN) $(UNIT_TESTS)

selftest: $(SELF_CASES)
	-$(MAKE) --no-print-directory $(OBJ)/engine_model/tb $(OBJ)/engine_model_ref/tb
	$(RUN) $(SELF_TESTS)

mult:
	-$(MAKE) --no-print-directory $(addprefix $(OBJ)/,$(addsuffix /tb,$(addprefix mult_,$(MULT_SETS)) mult_unregistered))
	$(RUN) $(MULT_TESTS)

# MOTION GATE CASES
MOTION_GATE := --motion-enable 0x3f
MOTION_ONSET := --scene onset:12 $(MOTION_GATE) --motion-wake 0x38 --wake-stream-mask 0x1f
MOTION_FLICKER := --scene band:100,30,8 --stream-scene 3=band:100,30,80 --stream-scene 4=band:100,30,80 \
                  --stream-scene 5=band:100,30,80 $(MOTION_GATE)
MOTION_MOVING := --stream-scene 0=appear --stream-scene 1=disappear --stream-scene 2=edge:100 \
                 --stream-scene 3=appear --stream-scene 4=disappear --stream-scene 5=edge:-40 $(MOTION_GATE)

$(CASES)/motion_still/case.txt: $(MODEL_SRC)
	cd $(ROOT) && $(PYTHON) -m model case --network test --streams 0-5 --frames 0-39 --seed 1 \
	    --scene still $(MOTION_GATE) --out $(CASES)/motion_still

$(CASES)/motion_still_locate/case.txt: $(MODEL_SRC)
	cd $(ROOT) && $(PYTHON) -m model case --network test --head locate --streams 0-5 --frames 0-39 \
	    --seed 1 --scene still $(MOTION_GATE) --out $(CASES)/motion_still_locate

$(CASES)/motion_onset/case.txt: $(MODEL_SRC)
	cd $(ROOT) && $(PYTHON) -m model case --network test --streams 0-5 --frames 0-17 --seed 1 \
	    $(MOTION_ONSET) --out $(CASES)/motion_onset

$(CASES)/motion_onset_locate/case.txt: $(MODEL_SRC)
	cd $(ROOT) && $(PYTHON) -m model case --network test --head locate --streams 0-5 --frames 0-17 \
	    --seed 1 $(MOTION_ONSET) --out $(CASES)/motion_onset_locate

$(CASES)/motion_flicker/case.txt: $(MODEL_SRC)
	cd $(ROOT) && $(PYTHON) -m model case --network test --streams 0-5 --frames 0-23 --seed 1 \
	    $(MOTION_FLICKER) --out $(CASES)/motion_flicker

$(CASES)/motion_flicker_locate/case.txt: $(MODEL_SRC)
	cd $(ROOT) && $(PYTHON) -m model case --network test --head locate --streams 0-5 --frames 0-23 \
	    --seed 1 $(MOTION_FLICKER) --out $(CASES)/motion_flicker_locate

$(CASES)/motion_moving/case.txt: $(MODEL_SRC) $(ROOT)/tb/make_case.py
	$(PYTHON) $(ROOT)/tb/make_case.py rgb --streams 0-5 --frames 18 --seed 3 $(MOTION_MOVING) \
	    --out $(CASES)/motion_moving

$(CASES)/motion_moving_locate/case.txt: $(MODEL_SRC) $(ROOT)/tb/make_case.py
	$(PYTHON) $(ROOT)/tb/make_case.py rgb --head locate --streams 0-5 --frames 18 --seed 3 \
	    $(MOTION_MOVING) --out $(CASES)/motion_moving_locate

$(CASES)/motion_disturb/case.txt: $(MODEL_SRC) $(ROOT)/tb/make_case.py
	$(PYTHON) $(ROOT)/tb/make_case.py tiny --streams 0-5 --frames 80 --seed 5 --scene still \
	    $(MOTION_GATE) --out $(CASES)/motion_disturb

$(CASES)/motion_disturb_locate/case.txt: $(MODEL_SRC) $(ROOT)/tb/make_case.py
	$(PYTHON) $(ROOT)/tb/make_case.py tiny --head locate --streams 0-5 --frames 80 --seed 5 \
	    --scene still $(MOTION_GATE) --out $(CASES)/motion_disturb_locate

# The classify network at full size, twelve frames a sensor. WAKE is set for the onset and
# edge:-32 streams, whose skip records of frames 4 and 7 wake.
MOTION_FULL := --scene still --stream-scene 1=onset:4 --stream-scene 2=appear:5 --stream-scene 3=disappear:6 \
               --stream-scene 4=edge:100 --stream-scene 5=edge:-32 $(MOTION_GATE) --motion-wake 0x22

$(CASES)/motion_full/case.txt: $(MODEL_SRC)
	cd $(ROOT) && $(PYTHON) -m model case --network classify --streams 0-5 --frames 0-11 --seed 1 \
	    $(MOTION_FULL) --out $(CASES)/motion_full

# A copy of it in which frame 4 of stream 1, the onset, is judged still.
$(CASES)/motion_full_still_onset/case.txt: $(CASES)/motion_full/case.txt
	rm -rf $(@D) && cp -r $(<D) $(@D).new
	sed -i 's/^F 1 4 1 0$$/F 1 4 0 0/' $(@D).new/motion.txt
	! cmp -s $(<D)/motion.txt $(@D).new/motion.txt && mv $(@D).new $(@D)

MOTION_CASES := $(addprefix $(CASES)/,$(addsuffix /case.txt,motion_still motion_onset motion_flicker \
                  motion_moving motion_disturb))
MOTION_LOCATE_CASES := $(addprefix $(CASES)/,$(addsuffix /case.txt,motion_still_locate \
                         motion_onset_locate motion_flicker_locate motion_moving_locate \
                         motion_disturb_locate))

top-motion: $(CASES)/test/case.txt $(CASES)/test_locate/case.txt $(CASES)/tiny/case.txt \
            $(MOTION_CASES) $(MOTION_LOCATE_CASES)
	-$(MAKE) --no-print-directory $(OBJ)/top/tb $(OBJ)/top_locate/tb
	$(RUN) $(MOTION_TESTS) $(MOTION_LOCATE_TESTS) top_ctrl_reset_first_access

top-short: $(CASES)/test/case.txt $(BUILD)/lint_top.result
	-$(MAKE) --no-print-directory $(OBJ)/top/tb
	$(RUN) --extra lint_top=$$(cat $(BUILD)/lint_top.result) top_smoke

LOCATE_TESTS := top_locate_smoke top_loader_refuse_pitch top_long_locate_short top_locate_empty_scene \
                top_pointwise_stride2_locate top_partner_frame_end_locate top_core_reset_row_start_locate \
                $(MOTION_LOCATE_TESTS)
LOCATE_CASES := $(CASES)/test_locate/case.txt $(CASES)/refused/pitch.hex $(CASES)/locate_empty/case.txt \
                $(CASES)/pointwise_locate/case.txt $(CASES)/narrow_locate/case.txt \
                $(CASES)/narrow_s1_locate/case.txt

top-locate: $(LOCATE_CASES) $(MOTION_LOCATE_CASES)
	-$(MAKE) --no-print-directory $(OBJ)/top_locate/tb
	$(RUN) $(LOCATE_TESTS)

top-full: $(CASES)/classify/case.txt
	-$(MAKE) --no-print-directory $(OBJ)/top_full/tb
	$(RUN) --timeout 20000 top_full_classify

# Ten hours at most, against about four and a quarter at the trial's speed.
top-long: $(CASES)/classify_long/case.txt
	-$(MAKE) --no-print-directory $(OBJ)/top_long/tb
	$(RUN) --timeout 36000 top_long_classify

$(OBJ)/top_motion_full/tb: $(TOP_TB) $(TOP_INCLUDES) $(RTL_FILES) $(ROOT)/tb/lint.vlt
	@mkdir -p $(OBJ)
	$(VERILATOR) $(VFLAGS) $(RTL_LIBS) --top-module tb_top -Mdir $(OBJ)/top_motion_full -o tb \
	    $(TB_PKG) $(TOP_PKGS) $(ROOT)/rtl/aq_top.sv $(MODELS) $(ROOT)/tb/top/aq_engine_monitor.sv \
	    $(ROOT)/tb/top/tb_top.sv > $(OBJ)/top_motion_full.build.log 2>&1 \
	    || (tail -30 $(OBJ)/top_motion_full.build.log; false)

# The planted copy sends six frames a sensor beside the full run.
.PHONY: top-motion-full
top-motion-full: $(CASES)/motion_full/case.txt $(CASES)/motion_full_still_onset/case.txt
	-$(MAKE) --no-print-directory $(OBJ)/top_motion_full/tb
	$(RUN) --timeout 20000 --jobs 2 top_motion_full self_motion_full_still_onset

top-long-trial: $(CASES)/classify_long/case.txt
	-$(MAKE) --no-print-directory $(OBJ)/top_long/tb
	$(RUN) --timeout 7200 top_long_trial

top-locate-full: $(CASES)/locate/case.txt
	-$(MAKE) --no-print-directory $(OBJ)/top_locate_full/tb
	$(RUN) --timeout 20000 top_full_locate

top-locate-long: $(CASES)/locate_long/case.txt
	-$(MAKE) --no-print-directory $(OBJ)/top_locate_long/tb
	$(RUN) --timeout 36000 top_long_locate

top-locate-long-trial: $(CASES)/locate_long/case.txt
	-$(MAKE) --no-print-directory $(OBJ)/top_locate_long/tb
	$(RUN) --timeout 7200 top_long_locate_trial

full: top-full top-long top-locate top-locate-full top-locate-long

$(DIRECTED): $(TOP_CASES)
	-$(MAKE) --no-print-directory $(OBJ)/top/tb
	$(RUN) $(if $(SEEDS),--seeds $(SEEDS) --jobs 3) $@

# The HyperRAM, I2C, loader, head and result crossing unit benches keep their own Makefiles and
# test lists, and their tests run here in the same pool as the rest. The benches build four at a
# time and the tests run CI_JOBS at a time.
CI_JOBS ?= 5
CI_BINS := $(addprefix $(OBJ)/,$(addsuffix /tb,top top_locate engine engine_ref engine_model \
             engine_model_ref band host $(addprefix mult_,$(MULT_SETS)) mult_unregistered $(HOST_MUTANTS) \
             host_write_request_late))

ci: $(SHORT_CASES) $(SELF_CASES) $(TOP_CASES) $(LOCATE_CASES) $(MOTION_CASES) $(MOTION_LOCATE_CASES) \
    $(BUILD)/lint_engine.result $(BUILD)/lint_top.result
	-$(MAKE) --no-print-directory -j4 -k $(CI_BINS) hram-bins i2c-bins loader-bins head-bins xfer-bins motion-bins
	$(RUN) --jobs $(CI_JOBS) --extra lint_engine=$$(cat $(BUILD)/lint_engine.result) \
	    --extra lint_top=$$(cat $(BUILD)/lint_top.result) \
	    $(SELF_TESTS) $(ENGINE_TESTS) $(UNIT_TESTS) $(MULT_TESTS) top_smoke $(DIRECTED) $(LOCATE_TESTS) \
	    units-hram-i2c

# The full-size cases, made before the parts of make full start.
full-cases: $(CASES)/classify/case.txt $(CASES)/classify_long/case.txt $(CASES)/locate/case.txt \
            $(CASES)/locate_long/case.txt

# Every case that the CI tests read, for the coverage run of the sign-off checks.
cases: $(SHORT_CASES) $(SELF_CASES) $(TOP_CASES) $(LOCATE_CASES) $(MOTION_CASES) $(MOTION_LOCATE_CASES)

.PHONY: cases full-cases hram-bins i2c-bins loader-bins head-bins xfer-bins motion-bins
hram-bins:
	$(MAKE) --no-print-directory -C $(ROOT)/tb/hram bins
i2c-bins:
	$(MAKE) --no-print-directory -C $(ROOT)/tb/i2c bins
loader-bins:
	$(MAKE) --no-print-directory -C $(ROOT)/tb/loader bins images
head-bins:
	$(MAKE) --no-print-directory -C $(ROOT)/tb/head bins vectors
xfer-bins:
	$(MAKE) --no-print-directory -C $(ROOT)/tb/xfer bins
motion-bins:
	$(MAKE) --no-print-directory -C $(ROOT)/tb/motion bins inputs

clean:
	rm -rf $(OBJ) $(BUILD)/logs $(BUILD)/*.result $(BUILD)/*.log
