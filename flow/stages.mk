LEVEL ?= cbt_way
THREADS ?= 4
BUILD_DIR ?= build/$(LEVEL)
LOG_DIR ?= $(BUILD_DIR)/logs
SDC_FUNC ?= constraints/$(LEVEL)_func.sdc
NETLIST ?= $(BUILD_DIR)/1_synth.v
OPENROAD ?= openroad
PYTHON ?= python3

STAGE_ENV = LEVEL=$(LEVEL) BUILD_DIR=$(BUILD_DIR) NETLIST=$(NETLIST) SDC=$(SDC_FUNC)
OPENROAD_TCL = $(OPENROAD) -exit -no_init -threads $(THREADS)
OPENROAD_PY = $(OPENROAD) -python -exit -threads $(THREADS)

# Run one tool step into its log, and show the end of the log when it fails.
define run_logged
	@mkdir -p $(LOG_DIR)
	@echo "$(LEVEL): $(2)"
	@$(1) > $(LOG_DIR)/$(2).log 2>&1 || { tail -30 $(LOG_DIR)/$(2).log; exit 1; }
endef

# The top reads each partition as a block, from the abstract and model of its placed database.
# Those come first, from make LEVEL=cbt_way abstract and make LEVEL=cbt_lrn abstract.
ifeq ($(LEVEL),cbt)
PARTITION_LEFS = build/cbt_way/cbt_way.lef build/cbt_lrn/cbt_lrn.lef
PARTITION_LIBS = build/cbt_way/cbt_way_ss.lib build/cbt_lrn/cbt_lrn_ss.lib
export EXTRA_LEFS = $(PARTITION_LEFS)
export EXTRA_LIBS = $(PARTITION_LIBS)
endif

FLOW_COMMON = flow/stages.mk flow/platform.tcl flow/levels/$(LEVEL).tcl $(PARTITION_LEFS) $(PARTITION_LIBS)
FLOORPLAN_INPUTS = $(NETLIST) $(FLOW_COMMON) flow/floorplan.tcl flow/macros.py flow/pins.py flow/scan.py flow/pdn.tcl
GPL_INPUTS = $(BUILD_DIR)/2_floorplan.odb $(SDC_FUNC) $(FLOW_COMMON) flow/place.tcl flow/scan.py
PLACE_INPUTS = $(BUILD_DIR)/3_1_gpl.odb $(SDC_FUNC) $(FLOW_COMMON) flow/place.tcl flow/picture.py

.PHONY: floorplan gpl place abstract check_floorplan check_floorplan_cases stage_force

floorplan: $(BUILD_DIR)/2_floorplan.odb
gpl: $(BUILD_DIR)/3_1_gpl.odb
place: $(BUILD_DIR)/3_place.odb

stage_force:

# STAMPS
# A stage runs again only when the content of one of its inputs changes: scripts/stamp.py rewrites
# a stamp only when the hash of the inputs differs, and the stage depends on its stamp.
$(BUILD_DIR)/floorplan.stamp: $(NETLIST) $(PARTITION_LEFS) stage_force
	@$(PYTHON) scripts/stamp.py $@ $(FLOORPLAN_INPUTS)

$(BUILD_DIR)/gpl.stamp: $(BUILD_DIR)/2_floorplan.odb stage_force
	@$(PYTHON) scripts/stamp.py $@ $(GPL_INPUTS)

$(BUILD_DIR)/place.stamp: $(BUILD_DIR)/3_1_gpl.odb stage_force
	@$(PYTHON) scripts/stamp.py $@ $(PLACE_INPUTS)

# FLOORPLAN
$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/floorplan.stamp
	$(call run_logged,$(STAGE_ENV) $(OPENROAD_TCL) flow/floorplan.tcl,2_1_floorplan)
	$(call run_logged,$(STAGE_ENV) $(OPENROAD_PY) flow/macros.py,2_2_macros)
	$(call run_logged,$(STAGE_ENV) $(OPENROAD_PY) flow/pins.py,2_3_pins)
	$(call run_logged,$(STAGE_ENV) $(OPENROAD_PY) flow/scan.py swap $(BUILD_DIR)/2_3_pins.odb $(BUILD_DIR)/2_4_scan.odb,2_4_scan)
	$(call run_logged,$(STAGE_ENV) $(OPENROAD_TCL) flow/pdn.tcl,2_5_pdn)
	@grep "^OUTLINE" $(LOG_DIR)/2_1_floorplan.log

# PLACEMENT
$(BUILD_DIR)/3_1_gpl.odb: $(BUILD_DIR)/gpl.stamp
	$(call run_logged,$(STAGE_ENV) STAGE=gpl $(OPENROAD_TCL) flow/place.tcl,3_1_gpl)
	$(call run_logged,$(STAGE_ENV) $(OPENROAD_PY) flow/scan.py stitch $(BUILD_DIR)/3_1_gpl.odb $(BUILD_DIR)/3_2_scan.odb,3_2_scan)
	@grep "^GPL took" $(LOG_DIR)/3_1_gpl.log
	@grep "^SCAN chain" $(LOG_DIR)/3_2_scan.log

$(BUILD_DIR)/3_place.odb: $(BUILD_DIR)/place.stamp
	$(call run_logged,$(STAGE_ENV) STAGE=place $(OPENROAD_TCL) flow/place.tcl,3_3_place)
	$(call run_logged,klayout -b -r flow/picture.py -rd def_file=$(BUILD_DIR)/3_place.def -rd png_file=$(BUILD_DIR)/3_place.png,3_4_picture)
	@grep "^PLACE\|^worst slack\|^tns" $(LOG_DIR)/3_3_place.log

# CHECKS
check_floorplan: $(BUILD_DIR)/3_1_gpl.odb
	$(OPENROAD_PY) scripts/check_floorplan.py --level $(LEVEL) --db $(BUILD_DIR)/3_2_scan.odb

# The check must fail on a wrong setting and on a wrong database.
check_floorplan_cases: $(BUILD_DIR)/3_1_gpl.odb
	@! $(OPENROAD_PY) scripts/check_floorplan.py --level $(LEVEL) --db $(BUILD_DIR)/3_2_scan.odb \
	  --settings tests/cases/check_floorplan_layers.tcl > $(LOG_DIR)/check_case_layers.log 2>&1 \
	  || { echo "check_floorplan passed a partition routed on M7"; exit 1; }
	@$(OPENROAD_PY) tests/cases/check_floorplan_flipped_macro.py $(BUILD_DIR)/3_2_scan.odb $(BUILD_DIR)/check_case_flipped.odb \
	  > $(LOG_DIR)/check_case_flip.log 2>&1
	@! $(OPENROAD_PY) scripts/check_floorplan.py --level $(LEVEL) --db $(BUILD_DIR)/check_case_flipped.odb \
	  >> $(LOG_DIR)/check_case_flip.log 2>&1 \
	  || { echo "check_floorplan passed a flipped macro"; exit 1; }
	@grep -h "^FAIL" $(LOG_DIR)/check_case_layers.log $(LOG_DIR)/check_case_flip.log
	@echo "check_floorplan failed on both wrong inputs, as it must"

# ABSTRACTS FOR THE TOP
# The views come from the placed database at the slow corner, one corner for each session.
abstract: $(BUILD_DIR)/$(LEVEL).lef

$(BUILD_DIR)/$(LEVEL).lef: $(BUILD_DIR)/3_place.odb flow/abstract.tcl
	$(call run_logged,$(STAGE_ENV) $(OPENROAD_TCL) flow/abstract.tcl,4_abstract)
