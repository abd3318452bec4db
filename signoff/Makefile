SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

ROOT := $(abspath ..)
AQ_BUILD ?= $(ROOT)/build
export AQ_BUILD
BUILD := $(AQ_BUILD)/signoff
PYTHON ?= python3
JOBS ?= 3
CELLS := $(shell yosys-config --datdir)/ecp5
CASES := $(AQ_BUILD)/tb/cases
RTL = $(addprefix $(ROOT)/,$(shell sed -e '/^[-+]/d' -e 's/\/\/.*//' $(ROOT)/flow/files.f))
RTL_SIM := $(wildcard $(ROOT)/rtl/sim/*.sv)

.PHONY: all coverage models netlist-smoke four-state clean
all: coverage netlist-smoke four-state

# COVERAGE
# The benches are built again by their own rules, with line coverage and into our folder. The
# locate tests run on the top-level bench built with HEAD_KIND=1, so the lines that only the
# locate image elaborates are counted as well.
COV := $(BUILD)/coverage
COV_VERILATOR := verilator --coverage-line
TB_PRINT = $(shell MAKEFLAGS= $(MAKE) -s --no-print-directory -C $(ROOT)/tb \
             --eval 'print-tests: ; @echo $(1)' print-tests)
TB_TESTS = $(call TB_PRINT,$$(ENGINE_TESTS) $$(UNIT_TESTS) top_smoke $$(DIRECTED))
TB_LOCATE_TESTS = $(call TB_PRINT,$$(LOCATE_TESTS))

coverage:
	@mkdir -p $(COV)/obj
	$(MAKE) --no-print-directory -C $(ROOT)/tb cases
	$(MAKE) --no-print-directory -C $(ROOT)/tb OBJ=$(COV)/obj VERILATOR='$(COV_VERILATOR)' \
	  $(addprefix $(COV)/obj/,$(addsuffix /tb,engine engine_ref band host top top_locate))
	$(MAKE) --no-print-directory -C $(ROOT)/tb/hram OBJ=$(COV)/obj_hram VERILATOR='$(COV_VERILATOR)' \
	  $(COV)/obj_hram/hram/tb
	$(MAKE) --no-print-directory -C $(ROOT)/tb/i2c OBJ=$(COV)/obj_i2c VERILATOR='$(COV_VERILATOR)' \
	  $(COV)/obj_i2c/i2c_fast_classify/tb $(COV)/obj_i2c/i2c_standard_locate/tb
	$(PYTHON) coverage.py --out $(COV) --obj $(COV)/obj --jobs $(JOBS) --tests '$(TB_TESTS)' \
	  --locate-tests '$(TB_LOCATE_TESTS)' \
	  --unit $(ROOT)/tb/hram/tests.txt:$(COV)/obj_hram:hram \
	  --unit $(ROOT)/tb/i2c/tests.txt:$(COV)/obj_i2c:i2c_fast_classify,i2c_standard_locate

# PRIMITIVE MODELS
# Each reference design is compared with its own synth_ecp5 netlist on our models, and the
# engine's registered multiplier with its netlist. The planted copies swap the halves of a 36-bit
# read, drop the sign of a product and drop the multiplier's output register, and must fail.
MODELS := models/DP16KD.sv $(ROOT)/rtl/sim/MULT18X18D.sv models/TRELLIS_IO.sv
PLANTED := swap unsigned unregistered
MOD := $(BUILD)/models
MODEL_FLAGS := --binary --timing --build-jobs $(JOBS) -CFLAGS -O1 -Wno-fatal -Wno-lint -Wno-style \
               -Wno-SPECIFYIGN -Wno-MODDUP -I$(CELLS) --top-module tb_models

$(MOD)/gates.v: models/check/reference.sv $(ROOT)/rtl/engine/aq_mult.sv
	@mkdir -p $(@D)
	for design in sdp36 rw18 rw9 multiply; do \
	  yosys -q -p "read_verilog -sv $<; synth_ecp5 -top ref_$$design; rename ref_$$design gates_$$design; \
	    write_verilog -noattr $(MOD)/gates_$$design.v"; \
	done
	yosys -q -p "read_verilog -sv $(ROOT)/rtl/engine/aq_mult.sv; chparam -set A_BITS 18 -set B_BITS 17 aq_mult; \
	  synth_ecp5 -top aq_mult; rename aq_mult gates_mult_registered; write_verilog -noattr $(MOD)/gates_mult_registered.v"
	grep -q 'REG_OUTPUT_CLK("CLK0")' $(MOD)/gates_mult_registered.v
	cat $(addprefix $(MOD)/gates_,$(addsuffix .v,sdp36 rw18 rw9 multiply mult_registered)) > $@

$(MOD)/planted/swap/DP16KD.sv: models/DP16KD.sv
	@mkdir -p $(@D)
	sed 's/WIDE ? out_wide\[17:0\] : out_a/WIDE ? out_wide[35:18] : out_a/' $< > $@
	! cmp -s $< $@

$(MOD)/planted/unsigned/MULT18X18D.sv: $(ROOT)/rtl/sim/MULT18X18D.sv
	@mkdir -p $(@D)
	sed 's/{SIGNEDA & a\[17\], a}/{1'"'"'b0, a}/' $< > $@
	! cmp -s $< $@

$(MOD)/planted/unregistered/MULT18X18D.sv: $(ROOT)/rtl/sim/MULT18X18D.sv
	@mkdir -p $(@D)
	sed 's/= REGISTERED ? held : product\[35:0\];/= product[35:0];/' $< > $@
	! cmp -s $< $@

$(MOD)/%/tb: $(MOD)/gates.v models/check/tb_models.sv models/check/reference.sv $(MODELS)
	rm -rf $(@D)
	verilator $(MODEL_FLAGS) -Mdir $(@D) -o tb models/check/tb_models.sv models/check/reference.sv \
	  $(MOD)/gates.v $(foreach model,$(MODELS),$(if $(filter $(notdir $(model)),$(notdir $(wildcard $(MOD)/planted/$*/*.sv))),,$(model))) \
	  $(wildcard $(MOD)/planted/$*/*.sv) -v $(CELLS)/cells_sim.v > $(MOD)/$*.build.log 2>&1 \
	  || { tail -20 $(MOD)/$*.build.log; exit 1; }

models: $(MOD)/planted/swap/DP16KD.sv $(MOD)/planted/unsigned/MULT18X18D.sv \
        $(MOD)/planted/unregistered/MULT18X18D.sv
	$(MAKE) --no-print-directory $(MOD)/clean/tb $(addprefix $(MOD)/,$(addsuffix /tb,$(PLANTED)))
	$(MOD)/clean/tb > $(MOD)/clean.log 2>&1 || { tail -12 $(MOD)/clean.log; exit 1; }
	grep -q "TEST PASSED" $(MOD)/clean.log
	grep -m1 "cycles," $(MOD)/clean.log
	for planted in $(PLANTED); do \
	  if $(MOD)/$$planted/tb > $(MOD)/$$planted.log 2>&1; then \
	    echo "planted $$planted model was not caught"; exit 1; \
	  fi; \
	  echo "planted $$planted: $$(grep -m1 ERROR $(MOD)/$$planted.log)"; \
	done

# NETLIST SMOKE TEST
# Each image is synthesized with its own HEAD_KIND into its own folder and runs its own smoke test.
# The bench is taken from the committed tree, so work in progress under tb/ does not reach the
# netlist build. TB_REV= uses the working tree instead.
NET := $(BUILD)/netlist
IMAGES := classify locate
TB_REV ?= HEAD
BENCH = $(if $(TB_REV),$(NET)/$*/bench/tb,$(ROOT)/tb)
NET_FLAGS := --binary --timing --timescale 1ps/1ps --build-jobs $(JOBS) -CFLAGS -O1 -Wno-fatal \
             -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MODDUP
SMOKE_TIMEOUT ?= 7200

HEAD_KIND_classify := 0
HEAD_KIND_locate := 1
SMOKE_TEST_classify := top_smoke
SMOKE_TEST_locate := top_locate_smoke
IMAGE_CASE_classify := test
IMAGE_CASE_locate := test_locate

$(addprefix $(NET)/,$(addsuffix /aq_top.v,$(IMAGES))): $(NET)/%/aq_top.v: $(RTL) $(ROOT)/flow/files.f \
    $(ROOT)/flow/primitives.sv netlist.tcl
	@mkdir -p $(@D)
	cd $(ROOT) && FILELIST=flow/files.f NETLIST=$@ PARAMETERS='-G HEAD_KIND=$(HEAD_KIND_$*)' \
	  SYNTH_FLAGS='-nowidelut' SLANG_FLAGS='--keep-hierarchy' \
	  yosys -q -l $(@D)/yosys.log -c signoff/netlist.tcl

$(NET)/%/aq_top_sim.v: $(NET)/%/aq_top.v sim_netlist.py
	$(PYTHON) sim_netlist.py $< $@ --blackboxes $(CELLS)/cells_bb.v \
	  $(addprefix --model $(ROOT)/rtl/sim/,EHXPLLL.sv IDDRX1F.sv ODDRX1F.sv DELAYF.sv)

.PHONY: $(addprefix netlist-smoke-,$(IMAGES))
netlist-smoke: $(addprefix netlist-smoke-,$(IMAGES))

$(addprefix netlist-smoke-,$(IMAGES)): netlist-smoke-%: $(NET)/%/aq_top_sim.v models
	rm -rf $(NET)/$*/bench $(NET)/$*/obj
	mkdir -p $(NET)/$*/bench
	$(if $(TB_REV),git -C $(ROOT) archive $(TB_REV) tb | tar -x -C $(NET)/$*/bench)
	$(MAKE) --no-print-directory -C $(ROOT)/tb $(CASES)/$(IMAGE_CASE_$*)/case.txt
	verilator $(NET_FLAGS) +define+AQ_NETLIST $(BENCH)/lint.vlt -I$(BENCH)/common -I$(BENCH)/top \
	  -I$(CELLS) \
	  --top-module tb_top -GHEAD_KIND=$(HEAD_KIND_$*) \
	  -Mdir $(NET)/$*/obj -o tb \
	  $$(MAKEFLAGS= make -s --no-print-directory -C $(BENCH) --eval 'print-tb: ; @echo $$(TOP_TB)' print-tb) \
	  $< $(MODELS) -v $(CELLS)/cells_sim.v -y $(ROOT)/rtl/sim \
	  > $(NET)/$*/build.log 2>&1 || { grep -m 20 "%Error" $(NET)/$*/build.log; exit 1; }
	cd $(ROOT) && timeout $(SMOKE_TIMEOUT) $(NET)/$*/obj/tb \
	  $$($(PYTHON) -c "import sys; sys.path.insert(0, '$(BENCH)'); import run; \
	      print(' '.join(a.replace(run.ROOT, '$(ROOT)') for a in run.TESTS['$(SMOKE_TEST_$*)'][1]))") \
	  > $(NET)/$*/smoke.log 2>&1 \
	  || { grep -m 10 -E "ERROR|FAILED|%Error" $(NET)/$*/smoke.log; tail -3 $(NET)/$*/smoke.log; exit 1; }
	grep -E "required frames|records read" $(NET)/$*/smoke.log
	grep -q "TEST PASSED" $(NET)/$*/smoke.log
	! grep -q "^ERROR" $(NET)/$*/smoke.log

# FOUR-STATE RUN
# Each image loads its own test case. The planted copy of aq_host_regs leaves wake_n without its
# reset value, and must fail before either image runs.
FOUR := $(BUILD)/four_state
FOUR_TIMEOUT ?= 3600
PLANTED_REGS := $(FOUR)/planted/aq_host_regs.sv

$(PLANTED_REGS): $(ROOT)/rtl/host/aq_host_regs.sv
	@mkdir -p $(@D)
	sed "/wake_n             <= 1'b1;/d" $< > $@
	! cmp -s $< $@

$(addprefix $(FOUR)/,$(addsuffix /tb.vvp,$(IMAGES))): $(FOUR)/%/tb.vvp: four_state/tb_four_state.sv \
    $(RTL) $(RTL_SIM)
	@mkdir -p $(@D)
	iverilog -g2012 -P tb_four_state.HEAD_KIND=$(HEAD_KIND_$*) -o $@ -s tb_four_state $< $(RTL) $(RTL_SIM) \
	  > $(@D)/build.log 2>&1 || { grep -v "sorry: constant selects" $(@D)/build.log | head -20; exit 1; }

$(FOUR)/planted/tb.vvp: four_state/tb_four_state.sv $(PLANTED_REGS) $(RTL) $(RTL_SIM)
	iverilog -g2012 -o $@ -s tb_four_state $< $(PLANTED_REGS) \
	  $(filter-out %/aq_host_regs.sv,$(RTL)) $(RTL_SIM) > $(@D)/build.log 2>&1 \
	  || { grep -v "sorry: constant selects" $(@D)/build.log | head -20; exit 1; }

.PHONY: four-state-planted four-state-build $(addprefix four-state-,$(IMAGES))
four-state: $(addprefix four-state-,$(IMAGES))

# Icarus elaborates the RTL more strictly than Verilator, so CI builds both images here.
four-state-build: $(addprefix $(FOUR)/,$(addsuffix /tb.vvp,$(IMAGES)))

# Relative $readmemh paths in the RTL need the runs to start at the top of the tree.
four-state-planted: $(FOUR)/planted/tb.vvp
	$(MAKE) --no-print-directory -C $(ROOT)/tb $(CASES)/test/case.txt
	cd $(ROOT) && ! timeout $(FOUR_TIMEOUT) vvp -n $< +image=$(CASES)/test/image.hex \
	  > $(FOUR)/planted/run.log 2>&1
	grep -m 1 "^ERROR: wake_n" $(FOUR)/planted/run.log

$(addprefix four-state-,$(IMAGES)): four-state-%: $(FOUR)/%/tb.vvp four-state-planted
	$(MAKE) --no-print-directory -C $(ROOT)/tb $(CASES)/$(IMAGE_CASE_$*)/case.txt
	cd $(ROOT) && timeout $(FOUR_TIMEOUT) vvp -n $< +image=$(CASES)/$(IMAGE_CASE_$*)/image.hex \
	  > $(FOUR)/$*/run.log 2>&1 || { grep -m 10 -E "ERROR|FAILED" $(FOUR)/$*/run.log; exit 1; }
	grep -E "^NOTE|known from|signals checked" $(FOUR)/$*/run.log
	grep -q "TEST PASSED" $(FOUR)/$*/run.log
	! grep -q "^ERROR" $(FOUR)/$*/run.log

clean:
	rm -rf $(BUILD)
