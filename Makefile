# urc_lane build

SHELL := /bin/bash
CONFIG := signoff/urc_lane.toml
THREADS ?= 4
PYTHON ?= python3

.PHONY: all ci cases model-test bench formal early check-floorplan place-png signoff checks handoff check-handoff release clean

all: place

-include flow/flow.mk

# regenerate the testbench cases from the reference model
cases:
	$(PYTHON) tests/gen_cases.py

model-test:
	$(PYTHON) tests/test_model.py

# function checks on the sources
bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench

# k-induction proofs of the decode and segment stages, with their negative tasks
formal:
	tests/formal/run.sh

# constraints and taps on the placed database
early: place
	signoff run $(CONFIG) --early build/urc_lane/4_place.odb

check-floorplan: place
	openroad -exit -no_init -python scripts/check_floorplan.py build/urc_lane/4_place.odb

# what CI runs on every landing
ci: model-test bench formal place early check-floorplan

# picture of the placed strip, committed as runs/layout.png
place-png: place
	openroad -exit -no_init <(echo "read_db build/urc_lane/4_place.odb; write_def build/urc_lane/4_place.def")
	$$PYTHON_EXE scripts/place_png.py build/urc_lane/4_place.def build/urc_lane/place.png

# rebuild from an empty build folder to GDS, then the sign-off command and the project's checks
# The configuration reads build/urc_lane, so the rebuild goes there and empties it first. Each step keeps to a
# line of its own and notes a failure in a file, so that the later steps still run and make -n runs nothing.
SIGNOFF_FAILED = build/signoff/full.failed

signoff:
	@test "$(BUILD_DIR)" = build/urc_lane || { echo "signoff: $(CONFIG) reads build/urc_lane, not $(BUILD_DIR)"; exit 1; }
	rm -rf $(BUILD_DIR) $(SIGNOFF_FAILED)
	mkdir -p build/signoff
	$(MAKE) gds || echo "rebuild to GDS" >> $(SIGNOFF_FAILED)
	signoff run $(CONFIG) --out build/signoff/full || echo "signoff run, exit status $$?" >> $(SIGNOFF_FAILED)
	BUILD_DIR=$(BUILD_DIR) THREADS=$(THREADS) scripts/project_checks.sh || echo "project checks" >> $(SIGNOFF_FAILED)
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "make signoff fails: $$(paste -sd, $(SIGNOFF_FAILED))"; exit 1; fi
	@echo "make signoff passes"

# the project's checks alone, on the final database as built
checks:
	BUILD_DIR=$(BUILD_DIR) THREADS=$(THREADS) scripts/project_checks.sh

# hand-off views from the final database as built, one openroad session a corner
# The views are taken from the build folder as it stands and nothing is rebuilt, so run make gds (or make signoff)
# first. Both corners' SPEF are the final stage's extraction, because ASAP7 ships one set of extraction rules.
HANDOFF_DIR = $(BUILD_DIR)/handoff
FINAL_FILES = $(addprefix $(BUILD_DIR)/6_final.,odb gds v spef)
HANDOFF_VIEWS = urc_lane.gds urc_lane.lef urc_lane_slow.lib urc_lane_fast.lib urc_lane.v \
	urc_lane_slow.spef urc_lane_fast.spef urc_lane_func.sdc urc_lane_shift.sdc

handoff:
	@for file in $(FINAL_FILES); do test -s $$file || { echo "handoff: no $$file, run make gds first"; exit 1; }; done
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	HANDOFF_CORNER=slow $(OPENROAD) -threads $(HANDOFF_THREADS) -log $(HANDOFF_DIR)/slow.log $(FLOW_DIR)/handoff.tcl
	HANDOFF_CORNER=fast $(OPENROAD) -threads $(HANDOFF_THREADS) -log $(HANDOFF_DIR)/fast.log $(FLOW_DIR)/handoff.tcl
	cp $(BUILD_DIR)/6_final.gds $(HANDOFF_DIR)/urc_lane.gds
	cp $(BUILD_DIR)/6_final.v $(HANDOFF_DIR)/urc_lane.v
	cp $(BUILD_DIR)/6_final.spef $(HANDOFF_DIR)/urc_lane_slow.spef
	cp $(BUILD_DIR)/6_final.spef $(HANDOFF_DIR)/urc_lane_fast.spef
	cp constraints/func.sdc $(HANDOFF_DIR)/urc_lane_func.sdc
	cp constraints/shift.sdc $(HANDOFF_DIR)/urc_lane_shift.sdc
	@for view in $(HANDOFF_VIEWS); do test -s $(HANDOFF_DIR)/$$view || { echo "handoff: $$view was not written"; exit 1; }; done
	ls -l $(HANDOFF_DIR)

# checks of the hand-off views
check-handoff:
	@status=0; \
	$(PYTHON_EXE) scripts/check_lef.py $(HANDOFF_DIR)/urc_lane.lef $(HANDOFF_DIR)/urc_lane.gds || status=1; \
	$(PYTHON_EXE) scripts/check_liberty.py $(HANDOFF_DIR) || status=1; \
	exit $$status

# sign-off rebuild, then the hand-off views and their checks
# As in make signoff, a failed step is noted and the later steps still run, so that the views of the database at
# hand are built and checked even when sign-off fails. Any failed step fails the target.
RELEASE_FAILED = build/signoff/release.failed

release:
	mkdir -p build/signoff
	rm -f $(RELEASE_FAILED)
	$(MAKE) signoff || echo "make signoff" >> $(RELEASE_FAILED)
	$(MAKE) handoff || echo "make handoff" >> $(RELEASE_FAILED)
	$(MAKE) check-handoff || echo "view checks" >> $(RELEASE_FAILED)
	@if [ -s $(RELEASE_FAILED) ]; then echo "make release fails: $$(paste -sd, $(RELEASE_FAILED))"; exit 1; fi
	@echo "make release passes"

clean:
	rm -rf build/urc_lane build/signoff
