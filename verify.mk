# Verification targets: model, unit tests, the bench through signoff, our own simulations

SIGNOFF_CONFIG = signoff/merganser_oeq.toml
CI_DIR = build/ci

.PHONY: model-test vectors unit-test bench-check eco-bench-check taps4 early check-placed ci

model-test:
	python3 -m pytest -q -p no:cacheprovider model

vectors:
	python3 model/gen_vectors.py

unit-test:
	bash scripts/run_unit_tests.sh

bench-check:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench

# The same on release 1.1's patched copy
eco-bench-check: eco-src
	signoff run signoff/merganser_oeq_eco.toml --only lock,design,bench,coverage,mutants --out build/signoff/eco_bench

taps4:
	bash tests/taps4/run.sh

# Keep-outs hold only after legalization, so these checks read the detailed placement
early: place
	signoff run $(SIGNOFF_CONFIG) --early build/flow/3_place.odb --out build/signoff/early

# The floorplan and scan check reads the database after the chains are stitched
check-placed: scan
	CHECK_DB=build/flow/4_1_scan.odb $(OPENROAD_RUN) scripts/check_floorplan.tcl

ci:
	bash scripts/run_steps.sh $(CI_DIR) model-test unit-test bench-check taps4 own-xprop own-rate-switch own-resets \
	  eco-bench-check eco-resets ci-flow check-placed early
