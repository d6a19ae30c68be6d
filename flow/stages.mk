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
# They are taken from the folder that holds the top's own build folder.
ifeq ($(LEVEL),cbt)
PARTITION_ROOT ?= $(patsubst %/,%,$(dir $(BUILD_DIR)))
PARTITION_LEFS = $(PARTITION_ROOT)/cbt_way/cbt_way.lef $(PARTITION_ROOT)/cbt_lrn/cbt_lrn.lef
PARTITION_LIBS = $(PARTITION_ROOT)/cbt_way/cbt_way_ss.lib $(PARTITION_ROOT)/cbt_lrn/cbt_lrn_ss.lib
PARTITION_GDS = $(PARTITION_ROOT)/cbt_way/6_final.gds $(PARTITION_ROOT)/cbt_lrn/6_final.gds
export EXTRA_LEFS = $(PARTITION_LEFS)
export EXTRA_LIBS = $(PARTITION_LIBS)
endif

FLOW_COMMON = flow/stages.mk flow/platform.tcl flow/procs.tcl flow/levels/$(LEVEL).tcl $(PARTITION_LEFS) $(PARTITION_LIBS)
FLOORPLAN_INPUTS = $(NETLIST) $(FLOW_COMMON) flow/floorplan.tcl flow/macros.py flow/pins.py flow/scan.py flow/pdn.tcl
GPL_INPUTS = $(BUILD_DIR)/2_floorplan.odb $(SDC_FUNC) $(FLOW_COMMON) flow/place.tcl flow/scan.py
PLACE_INPUTS = $(BUILD_DIR)/3_1_gpl.odb $(SDC_FUNC) $(FLOW_COMMON) flow/place.tcl flow/picture.py
# The top's own clock steps sit in cts_top.tcl, so only the top's tree depends on it.
CTS_INPUTS = $(BUILD_DIR)/3_place.odb $(SDC_FUNC) $(FLOW_COMMON) flow/cts.tcl $(if $(filter cbt,$(LEVEL)),flow/cts_top.tcl)
ROUTE_INPUTS = $(BUILD_DIR)/4_cts.odb $(SDC_FUNC) $(FLOW_COMMON) flow/route.tcl
ECO_INPUTS = $(BUILD_DIR)/5_route.odb $(SDC_FUNC) $(FLOW_COMMON) flow/eco.tcl flow/extract.tcl
ECO2_INPUTS = $(BUILD_DIR)/5_eco.odb $(SDC_FUNC) $(FLOW_COMMON) flow/eco_incremental.tcl flow/eco_route.tcl flow/extract.tcl
ECO3_INPUTS = $(BUILD_DIR)/5_eco2.odb $(SDC_FUNC) $(FLOW_COMMON) flow/eco_incremental.tcl flow/eco_route.tcl flow/extract.tcl
CLEANUP_INPUTS = $(BUILD_DIR)/5_eco3.odb $(FLOW_COMMON) flow/eco_cleanup.tcl flow/eco_route.tcl
ECO4_INPUTS = $(BUILD_DIR)/5_clean.odb $(SDC_FUNC) $(FLOW_COMMON) flow/eco_incremental.tcl flow/eco_route.tcl flow/extract.tcl
CLEANUP2_INPUTS = $(BUILD_DIR)/5_eco4.odb $(FLOW_COMMON) flow/eco_cleanup.tcl flow/eco_route.tcl flow/extract.tcl
CLEANUP3_INPUTS = $(BUILD_DIR)/5_clean2.odb $(FLOW_COMMON) flow/eco_cleanup.tcl flow/eco_route.tcl flow/extract.tcl
CLEANUP4_INPUTS = $(BUILD_DIR)/5_clean3.odb $(FLOW_COMMON) flow/eco_cleanup.tcl flow/eco_route.tcl flow/extract.tcl
CLEANUP5_INPUTS = $(BUILD_DIR)/5_clean4.odb $(FLOW_COMMON) flow/eco_cleanup.tcl flow/eco_route.tcl flow/extract.tcl
# The final stage's database: the last cleanup's, or the one a level names. The WAY's ECO rounds
# route for hours each and have not converged (twelfth pass), so its final database is its
# route stage's, which repairs setup on the global routes before the detailed route. The top's
# first router cleanup, which routes again the nets of 189 drivers over the slew limit, had not
# finished its second router round after 45 minutes (thirteenth pass), so the top's final
# database is its ECO round's, as in the sixth pass. The LRN's final database is its second ECO
# round's, which repairs hold on the extracted routed database and routes the block afresh; its
# third round and the five router cleanups after it took about eight hours in the eighth to
# eleventh passes.
FINAL_FROM_cbt_way = 5_route
FINAL_FROM_cbt_lrn = 5_eco2
FINAL_FROM_cbt = 5_eco
FINAL_FROM = $(or $(FINAL_FROM_$(LEVEL)),5_clean5)
FINAL_INPUTS = $(BUILD_DIR)/$(FINAL_FROM).odb $(SDC_FUNC) $(FLOW_COMMON) flow/final.tcl

.PHONY: floorplan gpl place cts route eco eco2 eco3 cleanup eco4 cleanup2 cleanup3 cleanup4 cleanup5 final abstract check_floorplan check_floorplan_cases stage_force

floorplan: $(BUILD_DIR)/2_floorplan.odb
gpl: $(BUILD_DIR)/3_1_gpl.odb
place: $(BUILD_DIR)/3_place.odb
cts: $(BUILD_DIR)/4_cts.odb
route: $(BUILD_DIR)/5_route.odb
eco: $(BUILD_DIR)/5_eco.odb
eco2: $(BUILD_DIR)/5_eco2.odb
eco3: $(BUILD_DIR)/5_eco3.odb
cleanup: $(BUILD_DIR)/5_clean.odb
eco4: $(BUILD_DIR)/5_eco4.odb
cleanup2: $(BUILD_DIR)/5_clean2.odb
cleanup3: $(BUILD_DIR)/5_clean3.odb
cleanup4: $(BUILD_DIR)/5_clean4.odb
cleanup5: $(BUILD_DIR)/5_clean5.odb
final: $(BUILD_DIR)/6_final.gds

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

$(BUILD_DIR)/cts.stamp: $(BUILD_DIR)/3_place.odb stage_force
	@$(PYTHON) scripts/stamp.py $@ $(CTS_INPUTS)

$(BUILD_DIR)/route.stamp: $(BUILD_DIR)/4_cts.odb stage_force
	@$(PYTHON) scripts/stamp.py $@ $(ROUTE_INPUTS)

$(BUILD_DIR)/eco.stamp: $(BUILD_DIR)/5_route.odb stage_force
	@$(PYTHON) scripts/stamp.py $@ $(ECO_INPUTS)

$(BUILD_DIR)/eco2.stamp: $(BUILD_DIR)/5_eco.odb stage_force
	@$(PYTHON) scripts/stamp.py $@ $(ECO2_INPUTS)

$(BUILD_DIR)/eco3.stamp: $(BUILD_DIR)/5_eco2.odb stage_force
	@$(PYTHON) scripts/stamp.py $@ $(ECO3_INPUTS)

$(BUILD_DIR)/cleanup.stamp: $(BUILD_DIR)/5_eco3.odb stage_force
	@$(PYTHON) scripts/stamp.py $@ $(CLEANUP_INPUTS)

$(BUILD_DIR)/eco4.stamp: $(BUILD_DIR)/5_clean.odb stage_force
	@$(PYTHON) scripts/stamp.py $@ $(ECO4_INPUTS)

$(BUILD_DIR)/cleanup2.stamp: $(BUILD_DIR)/5_eco4.odb stage_force
	@$(PYTHON) scripts/stamp.py $@ $(CLEANUP2_INPUTS)

$(BUILD_DIR)/cleanup3.stamp: $(BUILD_DIR)/5_clean2.odb stage_force
	@$(PYTHON) scripts/stamp.py $@ $(CLEANUP3_INPUTS)

$(BUILD_DIR)/cleanup4.stamp: $(BUILD_DIR)/5_clean3.odb stage_force
	@$(PYTHON) scripts/stamp.py $@ $(CLEANUP4_INPUTS)

$(BUILD_DIR)/cleanup5.stamp: $(BUILD_DIR)/5_clean4.odb stage_force
	@$(PYTHON) scripts/stamp.py $@ $(CLEANUP5_INPUTS)

$(BUILD_DIR)/final.stamp: $(BUILD_DIR)/$(FINAL_FROM).odb stage_force
	@$(PYTHON) scripts/stamp.py $@ $(FINAL_INPUTS)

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

# CLOCK TREE
$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/cts.stamp
	$(call run_logged,$(STAGE_ENV) $(OPENROAD_TCL) flow/cts.tcl,4_1_cts)
	$(call run_logged,klayout -b -r flow/picture.py -rd def_file=$(BUILD_DIR)/4_cts.def -rd png_file=$(BUILD_DIR)/4_cts.png,4_2_picture)
	@grep "^CTS" $(LOG_DIR)/4_1_cts.log

# ROUTING
$(BUILD_DIR)/5_route.odb: $(BUILD_DIR)/route.stamp
	$(call run_logged,$(STAGE_ENV) $(OPENROAD_TCL) flow/route.tcl,5_1_route)
	@grep "^ROUTE" $(LOG_DIR)/5_1_route.log

# ECO
# Repair on the routed database with extracted parasitics: slew, setup and hold, and the cells
# that follow their register. Only the nets of changed cells are routed again.
$(BUILD_DIR)/5_eco.odb: $(BUILD_DIR)/eco.stamp
	$(call run_logged,$(STAGE_ENV) $(OPENROAD_TCL) flow/eco.tcl,5_2_eco)
	@grep "^ECO" $(LOG_DIR)/5_2_eco.log

# A second round repairs on the new extraction and routes again only what it changed.
$(BUILD_DIR)/5_eco2.odb: $(BUILD_DIR)/eco2.stamp
	$(call run_logged,$(STAGE_ENV) $(OPENROAD_TCL) flow/eco_incremental.tcl,5_3_eco2)
	@grep "^ECO2" $(LOG_DIR)/5_3_eco2.log
# A third round, with every unchanged wire kept, mends what the second round's route left.
$(BUILD_DIR)/5_eco3.odb: $(BUILD_DIR)/eco3.stamp
	$(call run_logged,$(STAGE_ENV) ECO_ROUND=3 $(OPENROAD_TCL) flow/eco_incremental.tcl,5_4_eco3)
	@grep "^ECO3" $(LOG_DIR)/5_4_eco3.log

# The nets of the cells in the last round's router violations are routed again, the rest kept.
$(BUILD_DIR)/5_clean.odb: $(BUILD_DIR)/cleanup.stamp
	$(call run_logged,$(STAGE_ENV) ECO_ROUTE_MODE=kept $(OPENROAD_TCL) flow/eco_cleanup.tcl,5_5_cleanup)
	@grep "^CLEANUP\|^ECO_ROUTE" $(LOG_DIR)/5_5_cleanup.log

# A fourth round repairs the cleanup's database with small margins, and a second cleanup pass
# routes again what its router left.
$(BUILD_DIR)/5_eco4.odb: $(BUILD_DIR)/eco4.stamp
	$(call run_logged,$(STAGE_ENV) ECO_ROUND=4 $(OPENROAD_TCL) flow/eco_incremental.tcl,5_6_eco4)
	@grep "^ECO4" $(LOG_DIR)/5_6_eco4.log

$(BUILD_DIR)/5_clean2.odb: $(BUILD_DIR)/cleanup2.stamp
	$(call run_logged,$(STAGE_ENV) ECO_ROUTE_MODE=kept CLEANUP_IN=5_eco4 CLEANUP_OUT=5_clean2 $(OPENROAD_TCL) flow/eco_cleanup.tcl,5_7_cleanup2)
	@grep "^CLEANUP\|^ECO_ROUTE" $(LOG_DIR)/5_7_cleanup2.log

$(BUILD_DIR)/5_clean3.odb: $(BUILD_DIR)/cleanup3.stamp
	$(call run_logged,$(STAGE_ENV) ECO_ROUTE_MODE=kept CLEANUP_IN=5_clean2 CLEANUP_OUT=5_clean3 CLEANUP_SLEW=swap $(OPENROAD_TCL) flow/eco_cleanup.tcl,5_8_cleanup3)
	@grep "^CLEANUP\|^ECO_ROUTE" $(LOG_DIR)/5_8_cleanup3.log

# The fourth pass moves cells whose pins stand under a supply strap beside a supply short.
$(BUILD_DIR)/5_clean4.odb: $(BUILD_DIR)/cleanup4.stamp
	$(call run_logged,$(STAGE_ENV) ECO_ROUTE_MODE=kept CLEANUP_IN=5_clean3 CLEANUP_OUT=5_clean4 CLEANUP_SLEW=swap CLEANUP_SUPPLY=move $(OPENROAD_TCL) flow/eco_cleanup.tcl,5_9_cleanup4)
	@grep "^CLEANUP\|^ECO_ROUTE" $(LOG_DIR)/5_9_cleanup4.log

# A fifth pass, as the fourth, mends what the fourth pass's router leaves.
$(BUILD_DIR)/5_clean5.odb: $(BUILD_DIR)/cleanup5.stamp
	$(call run_logged,$(STAGE_ENV) ECO_ROUTE_MODE=kept CLEANUP_IN=5_clean4 CLEANUP_OUT=5_clean5 CLEANUP_SLEW=swap CLEANUP_SUPPLY=move $(OPENROAD_TCL) flow/eco_cleanup.tcl,5_10_cleanup5)
	@grep "^CLEANUP\|^ECO_ROUTE" $(LOG_DIR)/5_10_cleanup5.log

# FINAL DATABASE AND GDS
# The platform's layer file names its LEFs relative to the DEF, so the stream step reads a copy
# that names them by full path. Without them the GDS loses its vias with only a warning.
# The SRAM models have no layout, so their cells stay empty in the GDS.
STREAM_LEFS = $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) $(PARTITION_LEFS)
STREAM_GDS = $(SC_GDS) $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SRAM_220121a.gds

$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/final.stamp
	$(call run_logged,$(STAGE_ENV) ECO_DB=$(FINAL_FROM) $(OPENROAD_TCL) flow/final.tcl,6_1_final)
	@grep "^FINAL" $(LOG_DIR)/6_1_final.log

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.odb
	sed -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(abspath $(STREAM_LEFS)),<lef-files>$(lef)</lef-files>)|' \
	  $(PLATFORM_DIR)/KLayout/asap7.lyt > $(BUILD_DIR)/klayout.lyt
	$(call run_logged,GDS_ALLOW_EMPTY='fakeram.*|fakeregfile.*' klayout -zz -rd design_name=$(LEVEL) -rd in_def=$(BUILD_DIR)/6_final.def \
	  -rd in_files="$(STREAM_GDS) $(PARTITION_GDS)" -rd seal_file= -rd layer_map= \
	  -rd out_file=$(BUILD_DIR)/6_final.gds -rd tech_file=$(BUILD_DIR)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py,6_2_gds)
	@grep -h "ERROR\|WARN" $(LOG_DIR)/6_2_gds.log | sort | uniq -c | head -20
	$(call run_logged,klayout -b -r flow/picture.py -rd def_file=$(BUILD_DIR)/6_final.def -rd png_file=$(BUILD_DIR)/6_final.png,6_3_picture)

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
# The views come from the routed database, one corner for each session.
# ABSTRACT_SOURCE = 3_place or 4_cts takes them from an earlier stage, for a first trial of the top.
ABSTRACT_SOURCE ?= 6_final
abstract: $(BUILD_DIR)/$(LEVEL).lef

$(BUILD_DIR)/$(LEVEL).lef: $(BUILD_DIR)/$(ABSTRACT_SOURCE).odb flow/abstract.tcl
	$(call run_logged,$(STAGE_ENV) ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) VIEW_CORNER=slow $(OPENROAD_TCL) flow/abstract.tcl,4_abstract_slow)
	$(call run_logged,$(STAGE_ENV) ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) VIEW_CORNER=typical $(OPENROAD_TCL) flow/abstract.tcl,4_abstract_typical)
	$(call run_logged,$(STAGE_ENV) ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) VIEW_CORNER=fast $(OPENROAD_TCL) flow/abstract.tcl,4_abstract_fast)
