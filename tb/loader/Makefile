ROOT := $(abspath ../..)
AQ_BUILD ?= $(ROOT)/build
BUILD := $(AQ_BUILD)/tbloader
OBJ := $(BUILD)/obj
IMAGES := $(BUILD)/images
PYTHON ?= python3
VERILATOR ?= verilator

# Three build jobs at most, and no host-specific code generation.
VFLAGS := --binary --timing --timescale 1ps/1ps --build-jobs 3 -CFLAGS -O1 -Wall -Wno-fatal \
          $(ROOT)/tb/lint.vlt -I$(ROOT)/tb/common

TB_PKG := $(ROOT)/tb/common/aq_tb_pkg.sv
MODEL := $(ROOT)/tb/models/aq_flash_model.sv
LOADER := $(ROOT)/rtl/shell/aq_loader.sv
SUPPORT := $(addprefix $(ROOT)/rtl/shell/,aq_crc32.sv aq_sync.sv aq_reset_sync.sv)
RTL_FILES := $(LOADER) $(SUPPORT)
MUTANTS := $(BUILD)/mutants
PLANTED := height_unchecked height_every_layer
RUN := $(PYTHON) $(ROOT)/tb/hram/run_tests.py --tests $(BUILD)/tests.txt --binaries $(OBJ) \
       --logs $(BUILD)/logs
TESTS := $(shell awk '!/^\#/ && NF {print $$1}' tests.txt)

.DELETE_ON_ERROR:
.PHONY: all bins images clean $(TESTS)

all: bins images $(BUILD)/tests.txt
	$(RUN)

bins: $(OBJ)/loader/tb
	-$(MAKE) --no-print-directory $(addprefix $(OBJ)/loader_,$(addsuffix /tb,$(PLANTED)))

$(TESTS): bins images $(BUILD)/tests.txt
	$(RUN) $@

# The test list names its images relative to the build folder.
$(BUILD)/tests.txt: tests.txt
	@mkdir -p $(BUILD)
	sed 's|@IMAGES@|$(IMAGES)|g' $< > $@

# IMAGES
# Both kinds of the test network, and one image for each of the loader's later bound checks.
images: $(IMAGES)/classify.hex $(IMAGES)/locate.hex $(IMAGES)/overlap.hex \
        $(IMAGES)/classify_full.hex $(IMAGES)/locate_full.hex $(IMAGES)/height60.hex

$(IMAGES)/classify.hex: $(wildcard $(ROOT)/model/*.py)
	@mkdir -p $(IMAGES)
	cd $(ROOT) && $(PYTHON) -m model image --network test --head classify --out $@

$(IMAGES)/locate.hex: $(wildcard $(ROOT)/model/*.py)
	@mkdir -p $(IMAGES)
	cd $(ROOT) && $(PYTHON) -m model image --network test --head locate --out $@

$(IMAGES)/%_full.hex: $(wildcard $(ROOT)/model/*.py)
	@mkdir -p $(IMAGES)
	cd $(ROOT) && $(PYTHON) -m model image --network $* --out $@

$(IMAGES)/overlap.hex: $(ROOT)/tb/make_case.py $(wildcard $(ROOT)/model/*.py)
	cd $(ROOT) && $(PYTHON) tb/make_case.py refused --out $(IMAGES)

# Input heights of 60, 8 and 120 for the store bound on H_in
$(IMAGES)/height60.hex: make_images.py $(wildcard $(ROOT)/model/*.py)
	$(PYTHON) make_images.py --out $(IMAGES)

# BUILD
# Arguments: binary name, loader source.
define build_bench
$(VERILATOR) $(VFLAGS) --top-module tb_loader -Mdir $(OBJ)/$(1) -o tb \
    $(TB_PKG) $(MODEL) $(2) $(SUPPORT) $(CURDIR)/tb_loader.sv > $(OBJ)/$(1).build.log 2>&1 \
    || (tail -30 $(OBJ)/$(1).build.log; false)
endef

$(OBJ)/loader/tb: $(TB_PKG) $(MODEL) tb_loader.sv $(RTL_FILES) $(ROOT)/tb/lint.vlt
	@mkdir -p $(OBJ)
	$(call build_bench,loader,$(LOADER))

# PLANTED FAULTS
# Each copy changes one line of the loader: the height bound dropped, and the bound applied to
# every layer's H_in rather than the input's.
define plant
@mkdir -p $(@D)
sed $(1) $< > $@
! cmp -s $< $@
endef

$(MUTANTS)/height_unchecked/aq_loader.sv: $(LOADER)
	$(call plant,"s/ \&\& height_in\[2:0\] == 3'd0//")

$(MUTANTS)/height_every_layer/aq_loader.sv: $(LOADER)
	$(call plant,"s/height_in == prev_height\$$/height_in == prev_height \&\& height_in[2:0] == 3'd0/")

$(OBJ)/loader_%/tb: $(MUTANTS)/%/aq_loader.sv $(TB_PKG) $(MODEL) tb_loader.sv $(SUPPORT) $(ROOT)/tb/lint.vlt
	@mkdir -p $(OBJ)
	$(call build_bench,loader_$*,$<)

clean:
	rm -rf $(BUILD)
