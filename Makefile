# urc_lane build

SHELL := /bin/bash
CONFIG := signoff/urc_lane.toml
THREADS ?= 4
PYTHON ?= python3

.PHONY: all ci cases model-test bench early check-floorplan place-png signoff clean

all: place

-include flow/flow.mk

# regenerate the testbench cases from the reference model
cases:
	$(PYTHON) tests/gen_cases.py

model-test:
	$(PYTHON) tests/test_model.py

# function checks on the sources
bench:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/bench

# constraints and taps on the placed database
early: place
	signoff run $(CONFIG) --early build/urc_lane/4_place.odb

check-floorplan: place
	openroad -exit -no_init -python scripts/check_floorplan.py build/urc_lane/4_place.odb

# what CI runs on every landing
ci: model-test bench place early check-floorplan

# picture of the placed strip, committed as runs/layout.png
place-png: place
	openroad -exit -no_init <(echo "read_db build/urc_lane/4_place.odb; write_def build/urc_lane/4_place.def")
	$$PYTHON_EXE scripts/place_png.py build/urc_lane/4_place.def build/urc_lane/place.png

clean:
	rm -rf build/urc_lane build/signoff
