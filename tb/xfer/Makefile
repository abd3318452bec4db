ROOT := $(abspath ../..)
AQ_BUILD ?= $(ROOT)/build
BUILD := $(AQ_BUILD)/tbxfer
OBJ := $(BUILD)/obj
MUTANTS := $(BUILD)/mutants
PYTHON ?= python3
VERILATOR ?= verilator

# Three build jobs at most, and no host-specific code generation.
VFLAGS := --binary --timing --timescale 1ps/1ps --build-jobs 3 -CFLAGS -O1 -Wall -Wno-fatal \
          $(ROOT)/tb/lint.vlt -I$(ROOT)/tb/common

TB_PKG := $(ROOT)/tb/common/aq_tb_pkg.sv
RTL := $(ROOT)/rtl/host/aq_result_xfer.sv
BENCH := $(TB_PKG) $(CURDIR)/tb_xfer.sv
PLANTED := round_robin take_any ctrl_late valid_sync_reset take_kept toggle_copy one_flop

RUN := $(PYTHON) $(ROOT)/tb/hram/run_tests.py --tests tests.txt --binaries $(OBJ) --logs $(BUILD)/logs
TESTS := $(shell awk '!/^\#/ && NF {print $$1}' tests.txt)

# A planted copy whose change did not apply must not stay behind as a target.
.DELETE_ON_ERROR:

.PHONY: all bins clean $(TESTS)

all: bins
	$(RUN)

# Binaries only, for a runner that takes its tests from tests.txt
bins:
	-$(MAKE) --no-print-directory $(OBJ)/xfer/tb $(addprefix $(OBJ)/xfer_,$(addsuffix /tb,$(PLANTED)))

$(TESTS): bins
	$(RUN) $@

# BUILDS

$(OBJ)/xfer/tb: $(BENCH) $(RTL) $(ROOT)/tb/lint.vlt
	@mkdir -p $(OBJ)
	$(VERILATOR) $(VFLAGS) --top-module tb_xfer -Mdir $(OBJ)/xfer -o tb $(TB_PKG) $(RTL) \
	    $(CURDIR)/tb_xfer.sv > $(OBJ)/xfer.build.log 2>&1 || (tail -30 $(OBJ)/xfer.build.log; false)

$(OBJ)/xfer_%/tb: $(BENCH) $(MUTANTS)/%/aq_result_xfer.sv $(ROOT)/tb/lint.vlt
	@mkdir -p $(OBJ)
	$(VERILATOR) $(VFLAGS) --top-module tb_xfer -Mdir $(OBJ)/xfer_$* -o tb $(TB_PKG) \
	    $(MUTANTS)/$*/aq_result_xfer.sv $(CURDIR)/tb_xfer.sv > $(OBJ)/xfer_$*.build.log 2>&1 \
	    || (tail -30 $(OBJ)/xfer_$*.build.log; false)

# PLANTED FAULTS

# Each copy changes one thing, and the test named for it in tests.txt must fail with its own
# message.

# The arbiter always starts its search from the same head.
$(MUTANTS)/round_robin/aq_result_xfer.sv: $(RTL)
	@mkdir -p $(@D)
	sed 's/last_grant <= grant;/last_grant <= last_grant;/' $< > $@
	! cmp -s $< $@

# The arbiter grants the next head in turn whenever any head has a record.
$(MUTANTS)/take_any/aq_result_xfer.sv: $(RTL)
	@mkdir -p $(@D)
	sed 's/if (!grant_any \&\& rec_valid\[head\]) begin/if (!grant_any \&\& |rec_valid) begin/' $< > $@
	! cmp -s $< $@

# out_valid waits for a flop released a cycle after the clk_ctrl reset.
$(MUTANTS)/ctrl_late/aq_result_xfer.sv: $(RTL)
	@mkdir -p $(@D)
	sed -e 's/^    logic arrived;$$/    logic arrived;\n    logic ctrl_up;/' \
	    -e "s/if (!ctrl_rst_n) out_valid <= 1'b0;/if (!ctrl_rst_n) {out_valid, ctrl_up} <= 2'b00;/" \
	    -e "s/else             out_valid <= arrived;/else             {out_valid, ctrl_up} <= {arrived \&\& ctrl_up, 1'b1};/" \
	    $< > $@
	! cmp -s $< $@

# out_valid is reset on the clock edge instead of at once.
$(MUTANTS)/valid_sync_reset/aq_result_xfer.sv: $(RTL)
	@mkdir -p $(@D)
	sed 's/always_ff @(posedge ctrl_clk or negedge ctrl_rst_n)/always_ff @(posedge ctrl_clk)/' $< > $@
	! cmp -s $< $@

# The take toggles keep their value through a clk_core reset.
$(MUTANTS)/take_kept/aq_result_xfer.sv: $(RTL)
	@mkdir -p $(@D)
	sed "/            head_take  <= '0;/d" $< > $@
	! cmp -s $< $@

# The request toggle copies the synchronized acknowledge while clk_core is in reset.
$(MUTANTS)/toggle_copy/aq_result_xfer.sv: $(RTL)
	@mkdir -p $(@D)
	sed 's/^        if (send)$$/        if (!core_rst_n) send_toggle <= ack_sync;\n        else if (send)/' $< > $@
	! cmp -s $< $@

# The request crosses into clk_ctrl through one flop.
$(MUTANTS)/one_flop/aq_result_xfer.sv: $(RTL)
	@mkdir -p $(@D)
	sed 's/send_sync  <= send_meta;/send_sync  <= send_toggle;/' $< > $@
	! cmp -s $< $@

clean:
	rm -rf $(BUILD)
