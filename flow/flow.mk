# Flow targets: synthesis in ORFS, then our own openroad stages.
# Each stage reruns only when the content of its inputs or the value of its settings changes.

include flow/config.mk

FLOW_DIR  = build/flow
FLOW_LOGS = $(FLOW_DIR)/logs
ORFS_RESULTS = $(WORK_HOME)/results/asap7/$(DESIGN_NICKNAME)/base
# Address randomisation off: the tools keep some sets ordered by address (insert_buffer's load pins,
# for one), and with random addresses two runs of one stage on one database can differ
OPENROAD_RUN = setarch $(shell uname -m) -R openroad -no_init -no_splash -exit -threads 8
STAGE = flow/stage.sh
export FLOW_DIR
HANDOFF_DIR = build/handoff
export HANDOFF_DIR

# The sign-off constraints of each mode
MODE_SDCS = constraints/merganser_oeq_wide.sdc constraints/merganser_oeq_narrow.sdc constraints/merganser_oeq_shift.sdc \
  constraints/merganser_oeq_common.tcl constraints/merganser_oeq_functional.tcl

# Settings that each stage depends on
SYNTH_SETTINGS = $(addprefix -v ,DESIGN_NAME VERILOG_FILES ADDITIONAL_LIBS ADDITIONAL_LEFS SYNTH_HDL_FRONTEND \
  CORNER ASAP7_USE_VT SYNTH_HIERARCHICAL SYNTH_MINIMUM_KEEP_SIZE SYNTH_ARGS ABC_AREA ADDER_MAP_FILE \
  DONT_USE_LIST SYNTH_DONT_USE GDS_ALLOW_EMPTY)
STAGE_SETTINGS = flow/common.tcl $(addprefix -v ,SLOW_LIB_FILES FAST_LIB_FILES DONT_USE_LIST \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER)
FLOORPLAN_SETTINGS = $(addprefix -v ,CORE_WIDTH CORE_HEIGHT CORE_MARGIN MACRO_HALO MACRO_PIN_CHANNEL)
POWER_SETTINGS = $(addprefix -v ,PDN_M5_PITCH PDN_M6_PITCH PDN_M7_PITCH PDN_M8_PITCH PDN_M9_PITCH \
  PDN_MACRO_M5_PITCH PDN_MACRO_M6_PITCH PDN_MACRO_M7_PITCH)

ORFS_SYNTH = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk NUM_CORES=8 \
  "DONT_USE_CELLS=$(DONT_USE_LIST) $(SYNTH_DONT_USE)" RTL_FILE_LIST=$(RTL_FILE_LIST) FLOW_SDC=$(FLOW_SDC) synth

.PHONY: synth outline floorplan global-place place scan cts route eco final gds handoff handoff-views final-images ci-flow ci-checks check-floorplan flow-images flow-ir flow-congestion flow-clean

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

scan: place
	@$(STAGE) $(FLOW_DIR)/4_1_scan.odb $(FLOW_LOGS)/4_1_scan.log $(STAGE_SETTINGS) \
	  $(FLOW_DIR)/3_place.odb flow/scan_chains.tcl -- \
	  $(OPENROAD_RUN) flow/scan_chains.tcl

cts: scan
	@$(STAGE) $(FLOW_DIR)/4_2_tree.odb $(FLOW_LOGS)/4_2_tree.log $(STAGE_SETTINGS) \
	  -v CTS_CLUSTER_DIAMETER -v CORE_LATENCY_GOAL -v TX_LATENCY_GOAL \
	  $(FLOW_DIR)/4_1_scan.odb $(FLOW_SDC) flow/cts.tcl flow/clock_tools.tcl -- \
	  $(OPENROAD_RUN) flow/cts.tcl
	@$(STAGE) $(FLOW_DIR)/4_3_macro_tree.odb $(FLOW_LOGS)/4_3_macro_tree.log $(STAGE_SETTINGS) -v MACRO_CLOCK_LEAD \
	  $(FLOW_DIR)/4_2_tree.odb $(FLOW_SDC) flow/macro_tree.tcl flow/clock_tools.tcl -- \
	  $(OPENROAD_RUN) flow/macro_tree.tcl
	@$(STAGE) $(FLOW_DIR)/4_cts.odb $(FLOW_LOGS)/4_4_cts_repair.log $(STAGE_SETTINGS) \
	  $(FLOW_DIR)/4_3_macro_tree.odb $(FLOW_SDC) constraints/merganser_oeq_common.tcl constraints/merganser_oeq_functional.tcl \
	  flow/cts_repair.tcl flow/clock_tools.tcl -- \
	  $(OPENROAD_RUN) flow/cts_repair.tcl

route: cts
	@$(STAGE) $(FLOW_DIR)/5_1_grt.odb $(FLOW_LOGS)/5_1_global_route.log $(STAGE_SETTINGS) \
	  -v MIN_CLOCK_ROUTING_LAYER -v ROUTING_LAYER_ADJUSTMENT -v UPPER_LAYER_ADJUSTMENT \
	  $(FLOW_DIR)/4_cts.odb $(FLOW_SDC) flow/global_route.tcl -- \
	  $(OPENROAD_RUN) flow/global_route.tcl
	@$(STAGE) $(FLOW_DIR)/5_2_route.odb $(FLOW_LOGS)/5_2_detail_route.log $(STAGE_SETTINGS) \
	  $(FLOW_DIR)/5_1_grt.odb $(FLOW_SDC) flow/detail_route.tcl -- \
	  $(OPENROAD_RUN) flow/detail_route.tcl

eco: route
	@$(STAGE) $(FLOW_DIR)/5_3_eco.odb $(FLOW_LOGS)/5_3_eco.log $(STAGE_SETTINGS) \
	  $(FLOW_DIR)/5_2_route.odb $(FLOW_SDC) flow/eco.tcl flow/clock_tools.tcl -- \
	  $(OPENROAD_RUN) flow/eco.tcl
	@$(STAGE) $(FLOW_DIR)/5_3_hold.odb $(FLOW_LOGS)/5_3_hold.log $(STAGE_SETTINGS) \
	  $(FLOW_DIR)/5_3_eco.odb $(FLOW_SDC) flow/hold_fast.tcl flow/clock_tools.tcl -- \
	  $(OPENROAD_RUN) flow/hold_fast.tcl
	@$(STAGE) $(FLOW_DIR)/5_4_shift.odb $(FLOW_LOGS)/5_4_shift.log $(STAGE_SETTINGS) \
	  $(FLOW_DIR)/5_3_hold.odb constraints/merganser_oeq_shift.sdc constraints/merganser_oeq_common.tcl \
	  flow/shift_hold.tcl flow/clock_tools.tcl -- \
	  $(OPENROAD_RUN) flow/shift_hold.tcl
	@$(STAGE) $(FLOW_DIR)/5_5_reroute.odb $(FLOW_LOGS)/5_5_reroute.log $(STAGE_SETTINGS) \
	  $(FLOW_DIR)/5_4_shift.odb $(FLOW_SDC) flow/reroute.tcl -- \
	  $(OPENROAD_RUN) flow/reroute.tcl
	@$(STAGE) $(FLOW_DIR)/5_6_closure.odb $(FLOW_LOGS)/5_6_closure.log $(STAGE_SETTINGS) \
	  -v CLOSE_ROUNDS -v CLOSE_SETUP_MARGIN -v CLOSE_HOLD_MARGIN $(FLOW_DIR)/5_5_reroute.odb $(MODE_SDCS) \
	  flow/closure.sh flow/closure_lib.tcl flow/closure_session.tcl flow/closure_apply.tcl flow/closure_extract.tcl \
	  flow/clock_tools.tcl -- \
	  bash flow/closure.sh $(OPENROAD_RUN)

final: eco
	@$(STAGE) $(FLOW_DIR)/6_final.odb $(FLOW_LOGS)/6_fill.log $(STAGE_SETTINGS) -v FILL_CELLS \
	  $(FLOW_DIR)/5_6_closure.odb flow/fill.tcl flow/clock_tools.tcl -- \
	  $(OPENROAD_RUN) flow/fill.tcl
	@STAGE_INPUTS="$(STAGE_SETTINGS) $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.spef $(MODE_SDCS) \
	  flow/final_report.tcl flow/final_reports.sh flow/closure_lib.tcl flow/clock_tools.tcl" \
	  bash flow/final_reports.sh $(OPENROAD_RUN) flow/final_report.tcl

gds: final
	@$(STAGE) $(FLOW_DIR)/6_final.gds $(FLOW_LOGS)/6_gds.log -v GDS_ALLOW_EMPTY -v ADDITIONAL_LEFS \
	  $(FLOW_DIR)/6_final.def flow/gds.sh -- \
	  bash flow/gds.sh

# Hand-off views: GDS, abstract, netlist, parasitics, constraints and timing views by mode, pin order.
# handoff-views writes them from whatever final database FLOW_DIR holds, the ECO's too.
handoff: gds
	@$(MAKE) --no-print-directory handoff-views

handoff-views:
	@mkdir -p $(HANDOFF_DIR)
	cp $(FLOW_DIR)/6_final.gds $(HANDOFF_DIR)/merganser_oeq.gds
	cp $(FLOW_DIR)/6_final.v $(HANDOFF_DIR)/merganser_oeq.v
	cp $(FLOW_DIR)/6_final.spef $(HANDOFF_DIR)/merganser_oeq.spef
	$(OPENROAD_RUN) flow/handoff.tcl > $(FLOW_LOGS)/handoff.log 2>&1
	@for corner in SS TT FF; do \
	  for mode in wide narrow shift; do \
	    VIEW_MODE=$$mode VIEW_CORNER=$$corner openroad -no_init -no_splash -exit -threads 2 flow/handoff_views.tcl \
	      > $(FLOW_LOGS)/handoff_$${mode}_$$corner.log 2>&1 & \
	  done; \
	  wait; \
	done
	@for mode in wide narrow shift; do for corner in SS TT FF; do \
	  test -s $(HANDOFF_DIR)/merganser_oeq_$${mode}_$$corner.lib || \
	    { echo "handoff: no timing view for $$mode at $$corner, see $(FLOW_LOGS)/handoff_$${mode}_$$corner.log"; exit 1; }; \
	done; done
	bash flow/view_headers.sh $(HANDOFF_DIR)
	@ls $(HANDOFF_DIR)

final-images: final
	QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) flow/layout_images.tcl > $(FLOW_LOGS)/images_6_final.log 2>&1
	convert $(FLOW_DIR)/6_final.png -resize 900x -colors 128 $(FLOW_DIR)/6_final_small.png
	convert $(FLOW_DIR)/6_final_floorplan.png -resize 900x -colors 64 $(FLOW_DIR)/6_final_floorplan_small.png

flow-images:
	QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) flow/images.tcl > $(FLOW_LOGS)/images_$(IMAGE_STAGE).log 2>&1

ci-flow: global-place
	@$(MAKE) --no-print-directory ci-checks

ci-checks:
	$(OPENROAD_RUN) flow/ci_checks.tcl

check-floorplan:
	CHECK_DB=$(FLOW_DIR)/4_1_scan.odb $(OPENROAD_RUN) scripts/check_floorplan.tcl

flow-clean:
	rm -rf $(FLOW_DIR)/orfs $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.sha256

flow-ir:
	$(OPENROAD_RUN) flow/ir_drop.tcl 2>&1 | tee $(FLOW_LOGS)/ir_drop.log

flow-script:
	$(OPENROAD_RUN) $(SCRIPT)

flow-congestion:
	QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) flow/congestion.tcl > $(FLOW_LOGS)/congestion.log 2>&1
