ROOT := $(abspath ../..)
AQ_BUILD ?= $(ROOT)/build
BUILD := $(AQ_BUILD)/tbhead
OBJ := $(BUILD)/obj
VECTORS := $(BUILD)/vectors
MUTANTS := $(BUILD)/mutants
PYTHON ?= python3
VERILATOR ?= verilator

# Three build jobs at most, and no host-specific code generation.
VFLAGS := --binary --timing --timescale 1ps/1ps --build-jobs 3 -CFLAGS -O1 -Wall -Wno-fatal \
          $(ROOT)/tb/lint.vlt -I$(ROOT)/tb/common

TB_PKG := $(ROOT)/tb/common/aq_tb_pkg.sv
RTL := $(ROOT)/rtl/host/aq_head.sv
BENCH := $(TB_PKG) $(CURDIR)/tb_head.sv
ENGINE := 1

RUN := $(PYTHON) $(ROOT)/tb/hram/run_tests.py --tests $(BUILD)/tests.txt --binaries $(OBJ) \
       --logs $(BUILD)/logs
TESTS := $(shell awk '!/^\#/ && NF {print $$1}' tests.txt)
SELF_TESTS := $(filter self_%,$(TESTS))
BENCHES := head_locate head_classify
LOCATE_MUTANTS := tie_reversed x_limit lower_clamp dx_shift unsigned_objectness score_unsigned \
                  shared_slot clear_ignored offer_free data_unheld stream_number \
                  skip_over_network skip_seen_in_reset skip_words_kept
CLASSIFY_MUTANTS := class_tie_reversed no_saturation partner_slot
# Copies built in both images, the classify one named with _classify
BOTH_MUTANTS := skip_over_network skip_seen_in_reset
SELF_BENCHES := $(addprefix head_,$(LOCATE_MUTANTS) $(CLASSIFY_MUTANTS) $(addsuffix _classify,$(BOTH_MUTANTS)))

# A mutant whose change did not apply must not stay behind as a target.
.DELETE_ON_ERROR:

.PHONY: all bins vectors selftest top-selftest clean $(TESTS)

all: bins vectors $(BUILD)/tests.txt
	$(RUN)

# Binaries only, for a runner that takes its tests from tests.txt
bins:
	-$(MAKE) --no-print-directory $(addprefix $(OBJ)/,$(addsuffix /tb,$(BENCHES) $(SELF_BENCHES)))

$(TESTS): bins vectors $(BUILD)/tests.txt
	$(RUN) $@

# Every planted copy must fail its test with its own message.
selftest: bins vectors $(BUILD)/tests.txt
	$(RUN) $(SELF_TESTS)

$(BUILD)/tests.txt: tests.txt
	@mkdir -p $(BUILD)
	sed 's|@VECTORS@|$(VECTORS)|g' $< > $@

# VECTORS
vectors: $(VECTORS)/locate.hex

$(VECTORS)/locate.hex: make_vectors.py $(wildcard $(ROOT)/model/*.py)
	$(PYTHON) make_vectors.py --engine $(ENGINE) --out $(VECTORS)

# BUILDS

# Arguments: binary name, head kind, head source.
define build_bench
$(VERILATOR) $(VFLAGS) --top-module tb_head -GHEAD_KIND=$(2) -GENGINE=$(ENGINE) -Mdir $(OBJ)/$(1) -o tb \
    $(TB_PKG) $(3) $(CURDIR)/tb_head.sv > $(OBJ)/$(1).build.log 2>&1 \
    || (tail -30 $(OBJ)/$(1).build.log; false)
endef

$(OBJ)/head_locate/tb: $(BENCH) $(RTL) $(ROOT)/tb/lint.vlt
	@mkdir -p $(OBJ)
	$(call build_bench,head_locate,1,$(RTL))

$(OBJ)/head_classify/tb: $(BENCH) $(RTL) $(ROOT)/tb/lint.vlt
	@mkdir -p $(OBJ)
	$(call build_bench,head_classify,0,$(RTL))

# PLANTED FAULTS

# Each copy changes one line of the head.
comma := ,
define plant
@mkdir -p $(@D)
sed $(1) $< > $@
! cmp -s $< $@
endef

$(MUTANTS)/tie_reversed/aq_head.sv: $(RTL)
	$(call plant,'s/\$$signed(candidate_field\[0\]) > \$$signed(best_field\[0\])/$$signed(candidate_field[0]) >= $$signed(best_field[0])/')

$(MUTANTS)/x_limit/aq_head.sv: $(RTL)
	$(call plant,"s/assign x_limit     = {width_in$(comma) 2'b00} - 10'd1;/assign x_limit     = {width_in$(comma) 2'b00};/")

$(MUTANTS)/lower_clamp/aq_head.sv: $(RTL)
	$(call plant,'s/if (value < 0)/if (value < -1)/')

$(MUTANTS)/dx_shift/aq_head.sv: $(RTL)
	$(call plant,"s/21'(\$$signed(field\[1\]) >>> 2)/21'(field[1] >> 2)/")

$(MUTANTS)/unsigned_objectness/aq_head.sv: $(RTL)
	$(call plant,'s/\$$signed(candidate_field\[0\]) > \$$signed(best_field\[0\])/candidate_field[0] > best_field[0]/')

$(MUTANTS)/score_unsigned/aq_head.sv: $(RTL)
	$(call plant,"s/finish_score <= {{24{field\[0\]\[7\]}}$(comma) field\[0\]};/finish_score <= {24'd0$(comma) field[0]};/")

$(MUTANTS)/shared_slot/aq_head.sv: $(RTL)
	$(call plant,"s/assign mine  = byte_valid \&\& byte_slot == 1'(s);/assign mine  = byte_valid;/")

$(MUTANTS)/clear_ignored/aq_head.sv: $(RTL)
	$(call plant,'s/if (clear\[s\] || ends) begin/if (ends) begin/')

$(MUTANTS)/offer_free/aq_head.sv: $(RTL)
	$(call plant,'s/assign offer_free = rec_offer == take_seen;/assign offer_free = 1'"'"'b1;/')

$(MUTANTS)/data_unheld/aq_head.sv: $(RTL)
	$(call plant,'s/take_seen <= rec_take;/take_seen <= rec_take; rec_data <= result[offer];/')

$(MUTANTS)/stream_number/aq_head.sv: $(RTL)
	$(call plant,"s/STREAM1 = 4'(ENGINE + 3);/STREAM1 = 4'(ENGINE + 2);/")

$(MUTANTS)/class_tie_reversed/aq_head.sv: $(RTL)
	$(call plant,'s/end else if (logit > best_logit) begin/end else if (logit >= best_logit) begin/')

$(MUTANTS)/no_saturation/aq_head.sv: $(RTL)
	$(call plant,"s/return 32'h7FFFFFFF;/return value[31:0];/")

# The record's slot taken at its decision, when the sequencer may have moved to the partner
$(MUTANTS)/partner_slot/aq_head.sv: $(RTL)
	$(call plant,'s/finish_slot  <= record_slot;/finish_slot  <= slot;/')

# A skip record loaded over a network record finishing in the same cycle, the seen flop of the
# skip synchronizer held in reset instead of following the toggle, and words 1 to 3 of a
# skip record left as the slot's last network record had them.
$(MUTANTS)/skip_over_network/aq_head.sv: $(RTL)
	$(call plant,"s/ \&\& !(finish \&\& finish_slot == 1'(s));/;/")

$(MUTANTS)/skip_seen_in_reset/aq_head.sv: $(RTL)
	$(call plant,'s/skip_seen <= skip_sync;/skip_seen <= rst_n ? skip_sync : skip_seen;/')

$(MUTANTS)/skip_words_kept/aq_head.sv: $(RTL)
	$(call plant,"s/rec_data\[127:32\] <= offer_skipped ? 96'd0 : /rec_data[127:32] <= /")

$(addprefix $(OBJ)/head_,$(addsuffix _classify/tb,$(BOTH_MUTANTS))): $(OBJ)/head_%_classify/tb: $(MUTANTS)/%/aq_head.sv $(BENCH)
	@mkdir -p $(OBJ)
	$(call build_bench,head_$*_classify,0,$<)

$(addprefix $(OBJ)/head_,$(addsuffix /tb,$(LOCATE_MUTANTS))): $(OBJ)/head_%/tb: $(MUTANTS)/%/aq_head.sv $(BENCH)
	@mkdir -p $(OBJ)
	$(call build_bench,head_$*,1,$<)

$(addprefix $(OBJ)/head_,$(addsuffix /tb,$(CLASSIFY_MUTANTS))): $(OBJ)/head_%/tb: $(MUTANTS)/%/aq_head.sv $(BENCH)
	@mkdir -p $(OBJ)
	$(call build_bench,head_$*,0,$<)

# TOP-LEVEL PLANTED FAULT
# The locate image's top-level bench on the head whose score is not sign-extended, so that the
# empty scene of top_locate_empty_scene wakes. It needs a top-level build of its own and a minute
# of simulation, so it runs from this target and not in CI.
TOP_RTL_DIRS := $(addprefix $(ROOT)/rtl/,sim engine shell host hram i2c)
TOP_PKGS := $(wildcard $(ROOT)/rtl/*_pkg.sv $(ROOT)/rtl/*/*_pkg.sv)
TOP_BENCH := $(TB_PKG) $(addprefix $(ROOT)/tb/models/,aq_sensor_model.sv aq_flash_model.sv \
             aq_qspi_host.sv hyperram.sv) $(ROOT)/tb/top/aq_engine_monitor.sv $(ROOT)/tb/top/tb_top.sv
TOP_RUN := $(PYTHON) $(ROOT)/tb/hram/run_tests.py --tests $(BUILD)/top_tests.txt --binaries $(OBJ) \
           --logs $(BUILD)/logs

$(OBJ)/top_score_unsigned/tb: $(MUTANTS)/score_unsigned/aq_head.sv $(TOP_BENCH) $(wildcard $(ROOT)/tb/top/*.svh)
	@mkdir -p $(OBJ)
	$(VERILATOR) $(VFLAGS) -I$(ROOT)/tb/top $(addprefix -y ,$(TOP_RTL_DIRS)) -y $(ROOT)/rtl \
	    --top-module tb_top -GHEAD_KIND=1 -Mdir $(OBJ)/top_score_unsigned -o tb $(TB_PKG) $(TOP_PKGS) \
	    $< $(ROOT)/rtl/aq_top.sv $(filter-out $(TB_PKG),$(TOP_BENCH)) \
	    > $(OBJ)/top_score_unsigned.build.log 2>&1 || (tail -30 $(OBJ)/top_score_unsigned.build.log; false)

$(BUILD)/cases/locate_empty/case.txt: $(ROOT)/tb/make_case.py $(wildcard $(ROOT)/model/*.py)
	$(PYTHON) $(ROOT)/tb/make_case.py locate_empty --streams 0-5 --frames 5 --seed 1 \
	    --out $(BUILD)/cases/locate_empty

$(BUILD)/top_tests.txt: top_tests.txt
	@mkdir -p $(BUILD)
	sed 's|@CASES@|$(BUILD)/cases|g' $< > $@

top-selftest: $(BUILD)/cases/locate_empty/case.txt $(BUILD)/top_tests.txt
	-$(MAKE) --no-print-directory $(OBJ)/top_score_unsigned/tb
	$(TOP_RUN)

clean:
	rm -rf $(BUILD)
