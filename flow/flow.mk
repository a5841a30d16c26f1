# Flow through placement, included by the top Makefile

THREADS ?= 4
DESIGN_TOP ?= urc_lane
FLOW_DIR ?= flow
BUILD_DIR ?= build/$(DESIGN_TOP)
SDC_FILE ?= constraints/func.sdc
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Synthesis settings
SYNTH_VT ?= LVT
SYNTH_CLOCK_PS ?= 1000

# Floorplan settings; set CORE_WIDTH and CORE_HEIGHT in um to freeze the outline
CORE_UTILIZATION ?= 47
CORE_ASPECT ?= 4
CORE_WIDTH ?=
CORE_HEIGHT ?=
CONTROL_BAND ?= 30
CONTEXT_BAND ?= 30
SOUTH_BAND ?= 16
PIN_SPAN_START ?= 80
PIN_SPAN_END ?= 290

# Placement settings
PLACE_DENSITY ?= 0.60

export THREADS DESIGN_TOP FLOW_DIR BUILD_DIR SDC_FILE RTL_FILES SYNTH_VT SYNTH_CLOCK_PS
export CORE_UTILIZATION CORE_ASPECT CORE_WIDTH CORE_HEIGHT CONTROL_BAND CONTEXT_BAND SOUTH_BAND
export PIN_SPAN_START PIN_SPAN_END PLACE_DENSITY

OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit

.PHONY: synth floorplan pdn place FORCE

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
place: $(BUILD_DIR)/4_place.odb

# Rewrite a stage's stamp only when the content of its inputs or settings changes,
# so that a touched but unchanged file rebuilds nothing.
define content_stamp
	@mkdir -p $(@D)
	@{ cat $(1); echo '$(2)'; } | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $(@F) changed"; fi
endef

$(BUILD_DIR)/1_synth.stamp: FORCE
	$(call content_stamp,$(RTL_FILES) $(FLOW_DIR)/1_synth.tcl,$(DESIGN_TOP) $(SYNTH_VT) $(SYNTH_CLOCK_PS))

$(BUILD_DIR)/2_floorplan.stamp: $(BUILD_DIR)/1_synth.v FORCE
	$(call content_stamp,$(BUILD_DIR)/1_synth.v $(FLOW_DIR)/platform.tcl $(FLOW_DIR)/2_floorplan.tcl $(SDC_FILE),$(CORE_UTILIZATION) $(CORE_ASPECT) $(CORE_WIDTH) $(CORE_HEIGHT) $(CONTROL_BAND) $(CONTEXT_BAND) $(SOUTH_BAND) $(PIN_SPAN_START) $(PIN_SPAN_END))

$(BUILD_DIR)/3_pdn.stamp: $(BUILD_DIR)/2_floorplan.odb FORCE
	$(call content_stamp,$(BUILD_DIR)/2_floorplan.odb $(FLOW_DIR)/platform.tcl $(FLOW_DIR)/3_pdn.tcl,)

$(BUILD_DIR)/4_place.stamp: $(BUILD_DIR)/3_pdn.odb FORCE
	$(call content_stamp,$(BUILD_DIR)/3_pdn.odb $(FLOW_DIR)/platform.tcl $(FLOW_DIR)/4_place.tcl $(SDC_FILE),$(PLACE_DENSITY))

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/1_synth.stamp
	@mkdir -p $(BUILD_DIR)/tmp
	TMPDIR=$(abspath $(BUILD_DIR)/tmp) yosys -q -l $(BUILD_DIR)/1_synth.log -c $(FLOW_DIR)/1_synth.tcl
	$(FLOW_DIR)/synth_report.py $(BUILD_DIR)/1_synth_stat.txt | tee $(BUILD_DIR)/1_synth_cells.txt

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/2_floorplan.stamp
	$(OPENROAD) -log $(BUILD_DIR)/2_floorplan.log $(FLOW_DIR)/2_floorplan.tcl

$(BUILD_DIR)/3_pdn.odb: $(BUILD_DIR)/3_pdn.stamp
	$(OPENROAD) -log $(BUILD_DIR)/3_pdn.log $(FLOW_DIR)/3_pdn.tcl

$(BUILD_DIR)/4_place.odb: $(BUILD_DIR)/4_place.stamp
	$(OPENROAD) -log $(BUILD_DIR)/4_place.log $(FLOW_DIR)/4_place.tcl
