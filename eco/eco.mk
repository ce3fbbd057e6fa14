# Release 1.1: a functional ECO on the routed database of release 1.0.
# The patches in eco/ go onto a copy of the sources, and the frozen design stays as it is.

ECO_DIR = build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_FLOW = $(ECO_DIR)/flow
ECO_PATCHES = $(sort $(wildcard eco/*.patch))

.PHONY: eco-src

# Patched copy. The file lists, the design description and the constraints' source lines are pointed
# at the copy, because they name their files from the project's root.
eco-src:
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tb model tests sim constraints scripts design.json $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --fuzz=0 --no-backup-if-mismatch --quiet < $$patch || \
	    { echo "eco-src: $$patch does not apply"; exit 1; }; \
	done
	@sed -i -e 's:^rtl/:$(ECO_SRC)/rtl/:' $(ECO_SRC)/rtl/files.f
	@sed -i -e 's:"rtl/:"$(ECO_SRC)/rtl/:' -e 's:"tb/:"$(ECO_SRC)/tb/:' -e 's:"sim/:"$(ECO_SRC)/sim/:' \
	  -e 's:"tb":"$(ECO_SRC)/tb":' $(ECO_SRC)/design.json
	@sed -i -e 's:^source constraints/:source $(ECO_SRC)/constraints/:' $(ECO_SRC)/constraints/*.sdc $(ECO_SRC)/constraints/*.tcl
	@echo "eco-src: $(words $(ECO_PATCHES)) patches applied in $(ECO_SRC)"

# Work folder of the ECO's stages. Release 1.0's stage scripts run there unchanged, and there build/flow
# is the ECO's flow folder and constraints/ the patched constraints.
ECO_RUN = $(ECO_DIR)/run
ECO_START = build/flow/6_final.odb
ECO_IN_RUN = cd $(ECO_RUN) && FLOW_DIR=build/flow
ECO_SDCS = $(addprefix $(ECO_SRC)/,$(MODE_SDCS))

.PHONY: eco-run-dir eco-synth eco-cones eco-apply eco-repair eco-closure eco-final eco-gds eco-handoff eco-images

eco-run-dir: eco-src
	@rm -rf $(ECO_RUN)
	@mkdir -p $(ECO_RUN)/build $(ECO_FLOW)/logs $(ECO_FLOW)/reports
	@ln -s $(CURDIR)/Makefile $(CURDIR)/verify.mk $(CURDIR)/signoff.mk $(CURDIR)/flow $(CURDIR)/scripts $(CURDIR)/eco \
	  $(CURDIR)/tests $(CURDIR)/sim $(CURDIR)/signoff $(ECO_RUN)/
	@ln -s $(CURDIR)/$(ECO_SRC)/constraints $(CURDIR)/$(ECO_SRC)/rtl $(ECO_RUN)/
	@ln -s $(CURDIR)/$(ECO_FLOW) $(ECO_RUN)/build/flow
	@ln -s $(CURDIR)/$(ECO_DIR) $(ECO_RUN)/build/eco

# The patched RTL with release 1.0's synthesis settings
eco-synth: eco-run-dir
	@$(MAKE) --no-print-directory -C $(ECO_RUN) -f $(CURDIR)/flow/flow.mk synth FLOW_DIR=build/flow \
	  WORK_HOME=./build/flow/orfs RTL_FILE_LIST=rtl/files.f FLOW_SDC=constraints/merganser_oeq_flow.sdc

# Changed registers and outputs, and their new logic
eco-cones: eco-synth
	@$(STAGE) $(ECO_FLOW)/eco_signatures_1_0.tsv $(ECO_FLOW)/logs/eco_signatures.log -v SLOW_LIB_FILES \
	  $(FLOW_DIR)/1_synth.odb eco/eco_cones.tcl -- \
	  sh -c 'ECO_NETLIST=$(FLOW_DIR)/1_synth.odb ECO_SIGNATURES=$(ECO_FLOW)/eco_signatures_1_0.tsv \
	    ECO_GOLD=$(ECO_FLOW)/eco_gold.v $(OPENROAD_RUN) eco/eco_cones.tcl'
	@$(STAGE) $(ECO_FLOW)/eco_cones.txt $(ECO_FLOW)/logs/eco_cones.log -v SLOW_LIB_FILES \
	  $(ECO_FLOW)/eco_signatures_1_0.tsv $(ECO_FLOW)/1_synth.odb eco/eco_cones.tcl -- \
	  sh -c 'ECO_NETLIST=$(ECO_FLOW)/1_synth.odb ECO_SIGNATURES=$(ECO_FLOW)/eco_signatures_1_1.tsv \
	    ECO_REFERENCE=$(ECO_FLOW)/eco_signatures_1_0.tsv ECO_GOLD=$(ECO_FLOW)/eco_gold.v ECO_CONES=$(ECO_FLOW)/eco_cones.txt \
	    $(OPENROAD_RUN) eco/eco_cones.tcl'
	@grep '^eco_cones:' $(ECO_FLOW)/logs/eco_cones.log

# The patch on release 1.0's final database: placed (eco_apply.tcl), then its nets routed in the patched
# database (eco_reroute.tcl)
eco-apply: eco-cones
	@$(STAGE) $(ECO_FLOW)/5_5_reroute.odb $(ECO_FLOW)/logs/eco_apply.log $(STAGE_SETTINGS) \
	  -v MIN_CLOCK_ROUTING_LAYER -v ROUTING_LAYER_ADJUSTMENT -v UPPER_LAYER_ADJUSTMENT \
	  $(ECO_START) $(ECO_FLOW)/eco_cones.txt $(ECO_SRC)/constraints/merganser_oeq_flow.sdc \
	  $(ECO_SRC)/constraints/merganser_oeq_common.tcl $(ECO_SRC)/constraints/merganser_oeq_functional.tcl \
	  eco/eco_apply.tcl eco/eco_reroute.tcl -- \
	  sh -c '$(ECO_IN_RUN) ECO_START=$(CURDIR)/$(ECO_START) ECO_CONES=build/flow/eco_cones.txt $(OPENROAD_RUN) eco/eco_apply.tcl && \
	    $(OPENROAD_RUN) eco/eco_reroute.tcl'
	@grep '^eco:\|^eco_reroute:' $(ECO_FLOW)/logs/eco_apply.log

# The nets at the markers that the detailed route leaves, and their neighbours, routed again in a session
# of their own (eco_repair.tcl): a round takes the wires within ECO_REPAIR_REACH um of a marker times the
# round's number, up to ECO_REPAIR_ROUNDS rounds
export ECO_REPAIR_REACH = 1.0
export ECO_REPAIR_ROUNDS = 3
eco-repair: eco-apply
	@$(STAGE) $(ECO_FLOW)/5_5_repair.odb $(ECO_FLOW)/logs/eco_repair.log $(STAGE_SETTINGS) \
	  -v ECO_REPAIR_REACH -v ECO_REPAIR_ROUNDS \
	  $(ECO_FLOW)/5_5_reroute.odb $(ECO_FLOW)/reports/eco_drc.rpt eco/eco_repair.sh eco/eco_repair.tcl -- \
	  sh -c '$(ECO_IN_RUN) bash eco/eco_repair.sh $(OPENROAD_RUN)'
	@grep '^eco_repair:' $(ECO_FLOW)/logs/eco_repair.log

# Release 1.0's closure, fill, reports and stream on the patched database. The closure stage starts from
# the repaired database, so its script is run from a copy whose start line names that database.
ECO_CLOSURE = $(ECO_DIR)/closure_eco.sh
eco-closure: eco-repair
	@sed 's:^db=$$flow_dir/5_5_reroute.odb$$:db=$$flow_dir/5_5_repair.odb:' flow/closure.sh > $(ECO_CLOSURE)
	@test "$$(grep -c '5_5_' $(ECO_CLOSURE))" = 1 && grep -q '^db=$$flow_dir/5_5_repair.odb$$' $(ECO_CLOSURE) || \
	  { echo "eco-closure: flow/closure.sh does not start from one line db=\$$flow_dir/5_5_reroute.odb"; exit 1; }
	@$(STAGE) $(ECO_FLOW)/5_6_closure.odb $(ECO_FLOW)/logs/5_6_closure.log $(STAGE_SETTINGS) \
	  -v CLOSE_ROUNDS -v CLOSE_SETUP_MARGIN -v CLOSE_HOLD_MARGIN $(ECO_FLOW)/5_5_repair.odb $(ECO_SDCS) \
	  $(ECO_CLOSURE) flow/closure_lib.tcl flow/closure_session.tcl flow/closure_apply.tcl flow/closure_extract.tcl \
	  flow/clock_tools.tcl -- \
	  sh -c '$(ECO_IN_RUN) bash $(CURDIR)/$(ECO_CLOSURE) $(OPENROAD_RUN)'

eco-final: eco-closure
	@$(STAGE) $(ECO_FLOW)/6_final.odb $(ECO_FLOW)/logs/6_fill.log $(STAGE_SETTINGS) -v FILL_CELLS \
	  $(ECO_FLOW)/5_6_closure.odb flow/fill.tcl flow/clock_tools.tcl -- \
	  sh -c '$(ECO_IN_RUN) $(OPENROAD_RUN) flow/fill.tcl'
	@cd $(ECO_RUN) && FLOW_DIR=build/flow STAGE_INPUTS="$(STAGE_SETTINGS) build/flow/6_final.odb build/flow/6_final.spef \
	  $(MODE_SDCS) flow/final_report.tcl flow/final_reports.sh flow/closure_lib.tcl flow/clock_tools.tcl" \
	  bash flow/final_reports.sh $(OPENROAD_RUN) flow/final_report.tcl

eco-gds: eco-final
	@$(STAGE) $(ECO_FLOW)/6_final.gds $(ECO_FLOW)/logs/6_gds.log -v GDS_ALLOW_EMPTY -v ADDITIONAL_LEFS \
	  $(ECO_FLOW)/6_final.def flow/gds.sh -- \
	  sh -c 'FLOW_DIR=$(ECO_FLOW) bash flow/gds.sh'

# The ECO's layout with its new cells and rerouted nets marked
eco-images:
	cd $(ECO_RUN) && FLOW_DIR=build/flow QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) eco/eco_images.tcl > build/flow/logs/eco_images.log 2>&1
	convert $(ECO_FLOW)/6_final_eco.png -resize 900x -colors 128 $(ECO_FLOW)/6_final_eco_small.png
	convert $(ECO_FLOW)/6_final_eco_region.png -resize 900x -colors 128 $(ECO_FLOW)/6_final_eco_region_small.png

# Hand-off views of the ECO's layout, by release 1.0's writer
eco-handoff: eco-gds
	@$(MAKE) --no-print-directory -C $(ECO_RUN) -f $(CURDIR)/Makefile handoff-views FLOW_DIR=build/flow HANDOFF_DIR=build/eco/handoff

# Our own simulations of the patched RTL, each from the patched copy with its file list made absolute
ECO_RTL_FILES = $$(sed 's:^:$(CURDIR)/:' $(ECO_SRC)/rtl/files.f)

.PHONY: eco-sims eco-xprop eco-rate-switch eco-resets eco-checks eco-model-ports eco-signoff

eco-sims: eco-xprop eco-rate-switch eco-resets

eco-xprop: eco-src
	@RTL_FILES="$(ECO_RTL_FILES)" BUILD=$(CURDIR)/$(ECO_DIR)/own/xprop bash $(ECO_SRC)/tests/xprop/run.sh

eco-rate-switch: eco-src
	@RTL_FILES="$(ECO_RTL_FILES)" BUILD=$(CURDIR)/$(ECO_DIR)/own/rate_switch bash $(ECO_SRC)/tests/rate_switch/run.sh

eco-resets: eco-src
	@RTL_FILES="$(ECO_RTL_FILES)" BUILD=$(CURDIR)/$(ECO_DIR)/own/resets bash $(ECO_SRC)/tests/resets/run.sh

# Our own checks of the ECO's final database, as for release 1.0
eco-checks:
	@$(MAKE) --no-print-directory -C $(ECO_RUN) -f $(CURDIR)/Makefile -k own-checks FLOW_DIR=build/flow OWN_DIR=build/eco/own

eco-model-ports:
	@$(MAKE) --no-print-directory model-ports MODEL_VIEWS=$(ECO_DIR)/handoff MODEL_SIGNOFF=build/signoff/eco \
	  MODEL_PORTS_DIR=$(ECO_DIR)/own/model_ports

eco-signoff: eco-handoff
	signoff run signoff/merganser_oeq_eco.toml --out build/signoff/eco

# The [frozen] exceptions of the ECO's configuration, from the ECO's reports
.PHONY: eco-frozen-except
eco-frozen-except:
	python3 scripts/eco_frozen_except.py $(ECO_FLOW) signoff/merganser_oeq_eco.toml

# Release 1.1 in make signoff, after release 1.0's flow: the ECO's stages (each keyed on the content of its
# inputs, as release 1.0's) and views from release 1.0's final database, its sign-off, and our own checks
# and simulations of it
.PHONY: signoff-eco
signoff-eco:
	rm -rf $(ECO_DIR)/handoff $(ECO_DIR)/own build/signoff/eco
	$(MAKE) --no-print-directory eco-handoff
	status=0; \
	python3 scripts/eco_frozen_except.py --check $(ECO_FLOW) signoff/merganser_oeq_eco.toml || status=1; \
	signoff run signoff/merganser_oeq_eco.toml --out build/signoff/eco || status=1; \
	$(MAKE) --no-print-directory -k eco-checks eco-sims eco-model-ports || status=1; \
	exit $$status
