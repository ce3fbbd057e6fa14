# Sign-off: the flow from a clean checkout to GDS, the signoff command and our own checks

SIGNOFF_CONFIG ?= signoff/merganser_oeq.toml
FLOW_DIR ?= build/flow
OWN_DIR = build/own
OWN_RUN = openroad -no_init -no_splash -exit -threads 4
FINAL_DB = $(FLOW_DIR)/6_final.odb
FINAL_NETLIST = $(FLOW_DIR)/6_final.v

.PHONY: signoff correlation stage-checksums own-checks own-sims own-clock own-slvt own-scan own-floorplan own-xprop own-rate-switch

# The rebuild and sign-off of both releases. Every flow stage is keyed on the content of its inputs, its
# settings and its command line (flow/stage.sh), so in a clean clone with an empty build/ every stage is
# built, and a run that was stopped goes on from the last stage that it saved, in the same checkout path.
# final is followed by gds because sign-off reads the GDS, and by the hand-off views, which sign-off
# compares with the committed ones ([[rebuilt]]) and model-ports times against the block. Release 1.0's
# sign-off, own checks and simulations then run beside release 1.1's ECO (signoff-eco, in eco/eco.mk),
# which starts from release 1.0's final database; release 1.0's part writes build/signoff/release_1_0.log,
# which is printed at the end. Every check runs even when an earlier one fails, so one run lists all the
# next work.
signoff:
	rm -rf $(HANDOFF_DIR) build/signoff/full build/signoff/release_1_0.log $(OWN_DIR)
	$(MAKE) --no-print-directory final gds handoff
	@mkdir -p build/signoff
	status=0; \
	( part=0; \
	  signoff run $(SIGNOFF_CONFIG) --out build/signoff/full || part=1; \
	  $(MAKE) --no-print-directory -k own-checks own-sims correlation model-ports || part=1; \
	  exit $$part ) > build/signoff/release_1_0.log 2>&1 & release_1_0=$$!; \
	$(MAKE) --no-print-directory signoff-eco || status=1; \
	wait $$release_1_0 || status=1; \
	echo "signoff: release 1.0's sign-off and own checks (build/signoff/release_1_0.log):"; \
	cat build/signoff/release_1_0.log; \
	exit $$status

# Checks on the final database and netlist
own-checks: own-clock own-slvt own-scan own-floorplan

own-clock:
	@mkdir -p $(OWN_DIR)/clock
	@rm -f $(OWN_DIR)/clock/*.tsv $(OWN_DIR)/clock/*.spef
	@CLOCK_DB=$(FINAL_DB) CLOCK_OUT=$(OWN_DIR)/clock $(OWN_RUN) scripts/clock_extract.tcl > $(OWN_DIR)/clock/extract.log 2>&1 || \
	  echo "clock tree: the extraction failed, see $(OWN_DIR)/clock/extract.log"
	@for corner in slow typical fast; do \
	  for mode in wide narrow shift; do \
	    CLOCK_MODE=$$mode CLOCK_CORNER=$$corner CLOCK_DB=$(FINAL_DB) CLOCK_OUT=$(OWN_DIR)/clock $(OWN_RUN) scripts/clock_tree.tcl \
	      > $(OWN_DIR)/clock/$$mode.$$corner.log 2>&1 || \
	      echo "clock tree: the $$mode session at $$corner failed, see $(OWN_DIR)/clock/$$mode.$$corner.log" & \
	  done; \
	  wait; \
	done
	@CLOCK_OUT=$(OWN_DIR)/clock tclsh scripts/clock_tree_check.tcl > $(OWN_DIR)/clock/check.log; status=$$?; \
	  cat $(OWN_DIR)/clock/check.log; exit $$status

own-slvt:
	@mkdir -p $(OWN_DIR)
	@VT_DB=$(FINAL_DB) $(OWN_RUN) scripts/vt_share.tcl > $(OWN_DIR)/vt_share.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|OPEN)|failed$$|Error' $(OWN_DIR)/vt_share.log; exit $$status

# Utilization, outline and the floorplan targets on the final database
own-floorplan:
	@mkdir -p $(OWN_DIR)
	@CHECK_DB=$(FINAL_DB) $(OWN_RUN) scripts/check_floorplan.tcl > $(OWN_DIR)/floorplan.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|OPEN)|Error' $(OWN_DIR)/floorplan.log; exit $$status

own-scan:
	NETLIST=$(FINAL_NETLIST) bash tests/scan/run.sh

# The flow's final timing against sign-off's, endpoint by endpoint (not a sign-off check: it measures
# how far the flow's own repair targets can trust the flow's timer)
correlation:
	@mkdir -p $(OWN_DIR)
	python3 scripts/correlate.py --out $(OWN_DIR)/correlation.txt

# The ports timed through each Liberty view against the block's own sign-off, in every mode and corner
MODEL_VIEWS ?= $(HANDOFF_DIR)
MODEL_SIGNOFF ?= build/signoff/full
MODEL_PORTS_DIR ?= $(OWN_DIR)/model_ports
.PHONY: model-ports
model-ports:
	@mkdir -p $(MODEL_PORTS_DIR)
	python3 scripts/model_ports.py --views $(MODEL_VIEWS) --signoff $(MODEL_SIGNOFF) --out $(MODEL_PORTS_DIR)

# DEF checksums of every saved stage, to compare two builds
stage-checksums:
	bash scripts/stage_checksums.sh $(FLOW_DIR)

# Simulations of the RTL
own-sims: own-xprop own-rate-switch own-resets

own-xprop:
	bash tests/xprop/run.sh

own-rate-switch:
	bash tests/rate_switch/run.sh

.PHONY: own-resets
own-resets:
	bash tests/resets/run.sh
