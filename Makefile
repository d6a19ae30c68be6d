LEVEL ?= cbt_way
THREADS ?= 4
LEVELS := cbt_way cbt_lrn cbt

export LEVEL THREADS
export BUILD_DIR := build/$(LEVEL)

.DEFAULT_GOAL := synth
.PHONY: synth synth-all ci signoff model reset-x clean-level FORCE
FORCE:

# PLATFORM
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
VT_TAGS := L R SL
export SC_LEFS := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
export SC_GDS := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
export MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export LIB_MACROS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# The kit ships most Liberty files gzipped, so yosys and ABC read unpacked copies in build/lib.
LIB_SOURCE := $(PLATFORM_DIR)/lib/NLDM
LIB_DIR := build/lib
logic_libs = $(foreach vt,$(2),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib)
flop_libs = $(foreach vt,$(2),$(LIB_SOURCE)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

# Flops and clock buffers are LVT. RVT and SLVT serve the logic.
VT_FLAVOURS := LVT RVT SLVT
export LIB_LOGIC := $(call logic_libs,SS,$(VT_FLAVOURS))
export LIB_FLOPS := $(call flop_libs,SS,LVT)
export LIB_SS := $(LIB_LOGIC) $(call flop_libs,SS,$(VT_FLAVOURS))
export LIB_TT := $(call logic_libs,TT,$(VT_FLAVOURS)) $(call flop_libs,TT,$(VT_FLAVOURS))
export LIB_FF := $(call logic_libs,FF,$(VT_FLAVOURS)) $(call flop_libs,FF,$(VT_FLAVOURS))
UNPACKED_LIBS := $(filter $(LIB_DIR)/%,$(LIB_SS) $(LIB_TT) $(LIB_FF))

$(LIB_DIR)/%.lib: $(LIB_SOURCE)/%.lib.gz
# Levels built side by side may unpack the same file, so each writes its own temporary copy.
	mkdir -p $(@D)
	gunzip -c $< > $@.$$$$.tmp && mv $@.$$$$.tmp $@

# The platform's own bars (tiny and fractional drives, scan flops, clock gates), plus every
# flop without a scan twin (DFFHQx4, the negative-edge and asynchronous ones) and latches.
export DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# SYNTHESIS
# A file list from the command line wins, one inherited from a calling make does not.
ifneq ($(origin RTL_FILES),command line)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(LEVEL).json"))["files"]))')
endif
export RTL_FILES
export SYNTH_BLACKBOXES := $(if $(filter cbt,$(LEVEL)),cbt_way cbt_lrn)
export CLOCK_PERIOD_PS := 833
export ABC_DRIVER := BUFx2_ASAP7_75t_L
export ABC_LOAD_FF := 3.898
export TIEHI := TIEHIx1_ASAP7_75t_L H
export TIELO := TIELOx1_ASAP7_75t_L L
export BUFFER := BUFx2_ASAP7_75t_L A Y

$(BUILD_DIR)/synth.stamp: FORCE
	@python3 scripts/stamp.py $@ $(RTL_FILES) flow/synth.tcl \
	  --value "LIB_LOGIC=$(LIB_LOGIC)" --value "LIB_FLOPS=$(LIB_FLOPS)" --value "DONT_USE=$(DONT_USE)" \
	  --value "BLACKBOXES=$(SYNTH_BLACKBOXES)" --value "PERIOD=$(CLOCK_PERIOD_PS)" \
	  --value "CELLS=$(ABC_DRIVER) $(ABC_LOAD_FF) $(TIEHI) $(TIELO) $(BUFFER)"

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/synth.stamp $(UNPACKED_LIBS)
	mkdir -p $(BUILD_DIR)
	yosys -q -l $(BUILD_DIR)/synth.log -c flow/synth.tcl
	cat $(BUILD_DIR)/synth_cells.txt

synth: $(BUILD_DIR)/1_synth.v

synth-all:
	for level in $(LEVELS); do $(MAKE) LEVEL=$$level synth || exit 1; done

# PHYSICAL STAGES
include flow/stages.mk

# CHECKS AND SIGN-OFF
ci:
	scripts/ci.sh

# The Murphi models take a few minutes each, so they stay out of CI.
model:
	$(MAKE) -C model/murphi model

reset-x:
	scripts/reset_x.sh

# Every level is built to GDS, the partitions first with their views, since the top reads them.
signoff:
	$(MAKE) LEVEL=cbt_way final abstract
	$(MAKE) LEVEL=cbt_lrn final abstract
	$(MAKE) LEVEL=cbt final
	scripts/signoff.sh

clean-level:
	rm -rf $(BUILD_DIR)
