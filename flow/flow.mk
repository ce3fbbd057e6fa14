# Flow targets: synthesis in ORFS, then our own openroad stages.
# Each stage reruns only when the content of its inputs or the value of its settings changes.

include flow/config.mk

FLOW_DIR  = build/flow
FLOW_LOGS = $(FLOW_DIR)/logs
ORFS_RESULTS = $(WORK_HOME)/results/asap7/$(DESIGN_NICKNAME)/base
OPENROAD_RUN = openroad -no_init -no_splash -exit -threads 8
STAGE = flow/stage.sh
export FLOW_DIR

# Settings that each stage depends on
SYNTH_SETTINGS = $(addprefix -v ,DESIGN_NAME VERILOG_FILES ADDITIONAL_LIBS ADDITIONAL_LEFS SYNTH_HDL_FRONTEND \
  CORNER ASAP7_USE_VT SYNTH_HIERARCHICAL SYNTH_MINIMUM_KEEP_SIZE SYNTH_ARGS ABC_AREA ADDER_MAP_FILE \
  DONT_USE_LIST SYNTH_DONT_USE GDS_ALLOW_EMPTY)
STAGE_SETTINGS = flow/common.tcl $(addprefix -v ,SLOW_LIB_FILES FAST_LIB_FILES DONT_USE_LIST \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER)
FLOORPLAN_SETTINGS = $(addprefix -v ,CORE_WIDTH CORE_HEIGHT CORE_MARGIN MACRO_HALO MACRO_PIN_CHANNEL)
POWER_SETTINGS = $(addprefix -v ,PDN_M5_PITCH PDN_M6_PITCH PDN_M7_PITCH PDN_M8_PITCH PDN_M9_PITCH)

ORFS_SYNTH = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk NUM_CORES=8 \
  "DONT_USE_CELLS=$(DONT_USE_LIST) $(SYNTH_DONT_USE)" RTL_FILE_LIST=$(RTL_FILE_LIST) FLOW_SDC=$(FLOW_SDC) synth

.PHONY: synth outline floorplan global-place place ci-flow ci-checks check-floorplan flow-images flow-ir flow-congestion flow-clean

synth:
	@$(STAGE) $(FLOW_DIR)/1_synth.odb $(FLOW_LOGS)/1_synth.log $(SYNTH_SETTINGS) \
	  flow/stage.sh $(RTL_FILE_LIST) $(VERILOG_FILES) $(FLOW_SDC) flow/synth_report.tcl -- \
	  sh -c 'rm -rf $(WORK_HOME) && mkdir -p $(FLOW_DIR)/reports && $(ORFS_SYNTH) && \
	    cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_DIR)/1_synth.v && \
	    cp $(ORFS_RESULTS)/1_synth.odb $(FLOW_DIR)/1_synth.odb && $(OPENROAD_RUN) flow/synth_report.tcl'

outline: synth
	$(OPENROAD_RUN) flow/outline.tcl

floorplan: synth
	@$(STAGE) $(FLOW_DIR)/2_1_floorplan.odb $(FLOW_LOGS)/2_1_floorplan.log $(STAGE_SETTINGS) $(FLOORPLAN_SETTINGS) \
	  $(FLOW_DIR)/1_synth.odb $(FLOW_SDC) flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl flow/pins.tcl -- \
	  $(OPENROAD_RUN) flow/floorplan.tcl
	@$(STAGE) $(FLOW_DIR)/2_2_power.odb $(FLOW_LOGS)/2_2_power.log $(STAGE_SETTINGS) $(POWER_SETTINGS) \
	  $(FLOW_DIR)/2_1_floorplan.odb $(FLOW_SDC) flow/power.tcl flow/tx_columns.tcl -- \
	  $(OPENROAD_RUN) flow/power.tcl

global-place: floorplan
	@$(STAGE) $(FLOW_DIR)/3_1_global_place.odb $(FLOW_LOGS)/3_1_global_place.log $(STAGE_SETTINGS) -v PLACE_DENSITY \
	  $(FLOW_DIR)/2_2_power.odb $(FLOW_SDC) flow/global_place.tcl -- \
	  $(OPENROAD_RUN) flow/global_place.tcl

place: global-place
	@$(STAGE) $(FLOW_DIR)/3_2_repair.odb $(FLOW_LOGS)/3_2_repair.log $(STAGE_SETTINGS) \
	  $(FLOW_DIR)/3_1_global_place.odb $(FLOW_SDC) flow/repair.tcl -- \
	  $(OPENROAD_RUN) flow/repair.tcl
	@$(STAGE) $(FLOW_DIR)/3_place.odb $(FLOW_LOGS)/3_3_detail_place.log $(STAGE_SETTINGS) \
	  $(FLOW_DIR)/3_2_repair.odb $(FLOW_SDC) flow/detail_place.tcl -- \
	  $(OPENROAD_RUN) flow/detail_place.tcl
	@$(MAKE) --no-print-directory flow-images IMAGE_STAGE=3_place

flow-images:
	QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) flow/images.tcl > $(FLOW_LOGS)/images_$(IMAGE_STAGE).log 2>&1

ci-flow: global-place
	@$(MAKE) --no-print-directory ci-checks

ci-checks:
	$(OPENROAD_RUN) flow/ci_checks.tcl

check-floorplan:
	$(OPENROAD_RUN) scripts/check_floorplan.tcl

flow-clean:
	rm -rf $(FLOW_DIR)/orfs $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.sha256

flow-ir:
	$(OPENROAD_RUN) flow/ir_drop.tcl 2>&1 | tee $(FLOW_LOGS)/ir_drop.log

flow-script:
	$(OPENROAD_RUN) $(SCRIPT)

flow-congestion:
	QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) flow/congestion.tcl > $(FLOW_LOGS)/congestion.log 2>&1
