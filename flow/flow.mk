# Flow from synthesis to GDS, included by the top Makefile

DESIGN_TOP ?= urc_lane
FLOW_DIR ?= flow
BUILD_DIR ?= build/$(DESIGN_TOP)
SDC_FILE ?= constraints/func.sdc
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Thread counts by stage
# Routed results repeat only at a fixed thread count, so these counts override any make variable.
# Synthesis takes no count: Yosys maps on one thread, and read_slang's parallel parse elaborates the same design.
override FLOORPLAN_THREADS := 8
override PDN_THREADS := 8
override PLACE_THREADS := 8
override CTS_THREADS := 8
override GRT_THREADS := 8
override ROUTE_THREADS := 12
override EXTRACT_THREADS := 8
override ECO_THREADS := 12
override VT_THREADS := 8
override PATCH_THREADS := 12
override VT2_THREADS := 8
override PORT_THREADS := 8
override FINAL_THREADS := 8
override HANDOFF_THREADS := 8

# Synthesis settings
SYNTH_VT ?= LVT
SYNTH_CLOCK_PS ?= 1000

# Floorplan settings
# The outline is frozen from the synthesis of e6b2887 (47%, 4:1). Clear CORE_WIDTH and CORE_HEIGHT to size the core
# from CORE_UTILIZATION and CORE_ASPECT again.
CORE_UTILIZATION ?= 47
CORE_ASPECT ?= 4
CORE_WIDTH ?= 438.912
CORE_HEIGHT ?= 110.160
CONTROL_BAND ?= 30
CONTEXT_BAND ?= 30
SOUTH_BAND ?= 16
PIN_SPAN_START ?= 80
PIN_SPAN_END ?= 290

# Placement settings
PLACE_DENSITY ?= 0.60
GATE_CLOCK_LEAD ?= 70
# Clock gates are split into clones of at most CLOCK_GATE_SPLIT registers on CLOCK_GATE_CELL, which drive their
# registers without a tree. Clones of 24 registers on ICGx2 reached 236 ps of clock slew with global-route
# parasitics (grt-3); eight on ICGx4 stay near the tree's own slew.
CLOCK_GATE_SPLIT ?= 8
CLOCK_GATE_CELL ?= ICGx4_ASAP7_75t_L

# Clock tree settings; 0 leaves the gated nets to the gates, without a tree
CTS_GATE_TREES ?= 0

# Global route settings; 0 skips timing repair
GRT_REPAIR ?= 1
# 1 balances the clocks again with global-route parasitics
GRT_CLOCK_PASS ?= 1

# Detailed route rounds of the first route, which only feeds the repair stage's extraction
FIRST_ROUTE_ROUNDS ?= 8

# Post-route timing margins, in ps
# The repair, patch, Vt and port stages aim setup and hold slack this far above zero. route-12q closed at +0.8 ps
# setup at SS and +0.06 ps hold at FF, which left nothing for a later change of wires or for hold timed flat in
# the chip.
SETUP_MARGIN_PS ?= 5
HOLD_MARGIN_PS ?= 5

export DESIGN_TOP FLOW_DIR BUILD_DIR SDC_FILE RTL_FILES SYNTH_VT SYNTH_CLOCK_PS
export CORE_UTILIZATION CORE_ASPECT CORE_WIDTH CORE_HEIGHT CONTROL_BAND CONTEXT_BAND SOUTH_BAND
export PIN_SPAN_START PIN_SPAN_END PLACE_DENSITY GATE_CLOCK_LEAD CLOCK_GATE_SPLIT CLOCK_GATE_CELL CTS_GATE_TREES GRT_REPAIR GRT_CLOCK_PASS
# Relief of the block where the first route leaves most of its violations: 10 um windows with HOT_MIN_MARKERS or more
# markers; logic cells within HOT_REACH_X and HOT_REACH_Y um of their centre are pushed apart by HOT_STRETCH, and
# logic cells within HOT_MARGIN um of them padded by HOT_PAD sites a side. 0 turns either off. The spread was run
# only with an incremental global route (route-9), so the padding of route-11 is the default.
HOT_MIN_MARKERS ?= 20
HOT_REACH_X ?= 40
HOT_REACH_Y ?= 24
HOT_STRETCH ?= 0
HOT_MARGIN ?= 5
HOT_PAD ?= 2

# Blockages around the markers that the patch stage's route leaves, in um, one fresh session each
CURE_KEEP_OUTS ?= 0.1 0.2 0.4

export FIRST_ROUTE_ROUNDS HOT_MIN_MARKERS HOT_REACH_X HOT_REACH_Y HOT_STRETCH HOT_MARGIN HOT_PAD
export SETUP_MARGIN_PS HOLD_MARGIN_PS

PYTHON_EXE ?= python3

# Each stage gives its own -threads
override OPENROAD := openroad -no_init -no_splash -exit

.PHONY: synth floorplan pdn place cts grt route eco vt patch vt2 port final gds layout-png FORCE

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
place: $(BUILD_DIR)/4_place.odb
cts: $(BUILD_DIR)/5_1_cts.odb
grt: $(BUILD_DIR)/5_2_grt.odb
route: $(BUILD_DIR)/5_3_route.odb
eco: $(BUILD_DIR)/5_4_eco.odb
vt: $(BUILD_DIR)/5_5_vt.odb
patch: $(BUILD_DIR)/5_6_patch.odb
vt2: $(BUILD_DIR)/5_7_vt.odb
port: $(BUILD_DIR)/5_8_port.odb
final: $(BUILD_DIR)/6_final.odb
gds: $(BUILD_DIR)/6_final.gds
layout-png: $(BUILD_DIR)/layout.png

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
	$(call content_stamp,$(BUILD_DIR)/1_synth.v $(FLOW_DIR)/platform.tcl $(FLOW_DIR)/2_floorplan.tcl $(FLOW_DIR)/scan.tcl $(SDC_FILE),$(CORE_UTILIZATION) $(CORE_ASPECT) $(CORE_WIDTH) $(CORE_HEIGHT) $(CONTROL_BAND) $(CONTEXT_BAND) $(SOUTH_BAND) $(PIN_SPAN_START) $(PIN_SPAN_END) $(FLOORPLAN_THREADS))

$(BUILD_DIR)/3_pdn.stamp: $(BUILD_DIR)/2_floorplan.odb FORCE
	$(call content_stamp,$(BUILD_DIR)/2_floorplan.odb $(FLOW_DIR)/platform.tcl $(FLOW_DIR)/3_pdn.tcl,$(PDN_THREADS))

$(BUILD_DIR)/4_place.stamp: $(BUILD_DIR)/3_pdn.odb FORCE
	$(call content_stamp,$(BUILD_DIR)/3_pdn.odb $(FLOW_DIR)/platform.tcl $(FLOW_DIR)/4_place.tcl $(FLOW_DIR)/scan.tcl $(FLOW_DIR)/clock_gate_split.tcl $(SDC_FILE),$(PLACE_DENSITY) $(GATE_CLOCK_LEAD) $(CLOCK_GATE_SPLIT) $(CLOCK_GATE_CELL) $(PLACE_THREADS))

$(BUILD_DIR)/5_1_cts.stamp: $(BUILD_DIR)/4_place.odb FORCE
	$(call content_stamp,$(BUILD_DIR)/4_place.odb $(FLOW_DIR)/platform.tcl $(FLOW_DIR)/5_1_cts.tcl $(FLOW_DIR)/clock_skew.tcl scripts/clock_balance.tcl $(SDC_FILE),$(CTS_GATE_TREES) $(CTS_THREADS))

$(BUILD_DIR)/5_2_grt.stamp: $(BUILD_DIR)/5_1_cts.odb FORCE
	$(call content_stamp,$(BUILD_DIR)/5_1_cts.odb $(FLOW_DIR)/platform.tcl $(FLOW_DIR)/5_2_grt.tcl $(FLOW_DIR)/clock_skew.tcl scripts/clock_balance.tcl $(SDC_FILE),$(GRT_REPAIR) $(GRT_CLOCK_PASS) $(GRT_THREADS))

$(BUILD_DIR)/5_3_route.stamp: $(BUILD_DIR)/5_2_grt.odb FORCE
	$(call content_stamp,$(BUILD_DIR)/5_2_grt.odb $(FLOW_DIR)/platform.tcl $(FLOW_DIR)/5_3_route.tcl,$(FIRST_ROUTE_ROUNDS) $(ROUTE_THREADS))

$(BUILD_DIR)/5_4_eco.stamp: $(BUILD_DIR)/5_3_route.odb FORCE
	$(call content_stamp,$(BUILD_DIR)/5_3_route.odb $(FLOW_DIR)/platform.tcl $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/5_4_eco.tcl $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/clock_skew.tcl scripts/clock_balance.tcl $(SDC_FILE),$(HOT_MIN_MARKERS) $(HOT_REACH_X) $(HOT_REACH_Y) $(HOT_STRETCH) $(HOT_MARGIN) $(HOT_PAD) $(SETUP_MARGIN_PS) $(HOLD_MARGIN_PS) $(EXTRACT_THREADS) $(ECO_THREADS))

$(BUILD_DIR)/5_5_vt.stamp: $(BUILD_DIR)/5_4_eco.odb FORCE
	$(call content_stamp,$(BUILD_DIR)/5_4_eco.odb $(FLOW_DIR)/platform.tcl $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/5_5_vt.tcl $(FLOW_DIR)/eco.tcl $(SDC_FILE),$(SETUP_MARGIN_PS) $(HOLD_MARGIN_PS) $(EXTRACT_THREADS) $(VT_THREADS))

# The repair stage's SPEF, which the patch stage also reads, stays out of the stamp: its header carries the time of
# extraction, and it follows from the repair stage's database.
$(BUILD_DIR)/5_6_patch.stamp: $(BUILD_DIR)/5_5_vt.odb FORCE
	$(call content_stamp,$(BUILD_DIR)/5_5_vt.odb $(FLOW_DIR)/platform.tcl $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/rename.tcl $(FLOW_DIR)/5_6_patch.tcl $(FLOW_DIR)/markers.tcl $(FLOW_DIR)/5_6_cure.tcl $(SDC_FILE),$(SETUP_MARGIN_PS) $(HOLD_MARGIN_PS) $(CURE_KEEP_OUTS) $(PATCH_THREADS))

$(BUILD_DIR)/5_7_vt.stamp: $(BUILD_DIR)/5_6_patch.odb FORCE
	$(call content_stamp,$(BUILD_DIR)/5_6_patch.odb $(FLOW_DIR)/platform.tcl $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/5_5_vt.tcl $(FLOW_DIR)/eco.tcl $(SDC_FILE),$(SETUP_MARGIN_PS) $(HOLD_MARGIN_PS) $(EXTRACT_THREADS) $(VT2_THREADS))

# The second Vt pass changes no wire, so the port stage reads the patch stage's SPEF, left out of the stamp as above.
# The port stage changes no wire either.
$(BUILD_DIR)/5_8_port.stamp: $(BUILD_DIR)/5_7_vt.odb FORCE
	$(call content_stamp,$(BUILD_DIR)/5_7_vt.odb $(FLOW_DIR)/platform.tcl $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/port_window.tcl $(FLOW_DIR)/5_8_port.tcl scripts/clock_balance.tcl $(SDC_FILE),$(SETUP_MARGIN_PS) $(HOLD_MARGIN_PS) $(PORT_THREADS))

# The patch stage buffers slow clock sinks and splits slow signal nets on the routed database and routes the lane
# again, and a second Vt pass follows on its wires (route-12p). An earlier patch stage, with repeaters, gate splits
# and 57 slew buffers, stalled in the router (route-5c, route-5d). The port stage then swaps to SLVT the clock
# buffers above any register on a port path that lies near the edge of the port window, with no change of wire
# (route-12q).
$(BUILD_DIR)/6_final.stamp: $(BUILD_DIR)/5_8_port.odb FORCE
	$(call content_stamp,$(BUILD_DIR)/5_8_port.odb $(FLOW_DIR)/platform.tcl $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/rename.tcl $(FLOW_DIR)/6_final.tcl $(SDC_FILE),$(FINAL_THREADS))

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/1_synth.stamp
	@mkdir -p $(BUILD_DIR)/tmp
	TMPDIR=$(abspath $(BUILD_DIR)/tmp) yosys -q -l $(BUILD_DIR)/1_synth.log -c $(FLOW_DIR)/1_synth.tcl
	$(FLOW_DIR)/synth_report.py $(BUILD_DIR)/1_synth_stat.txt | tee $(BUILD_DIR)/1_synth_cells.txt

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/2_floorplan.stamp
	$(OPENROAD) -threads $(FLOORPLAN_THREADS) -log $(BUILD_DIR)/2_floorplan.log $(FLOW_DIR)/2_floorplan.tcl

$(BUILD_DIR)/3_pdn.odb: $(BUILD_DIR)/3_pdn.stamp
	$(OPENROAD) -threads $(PDN_THREADS) -log $(BUILD_DIR)/3_pdn.log $(FLOW_DIR)/3_pdn.tcl

$(BUILD_DIR)/4_place.odb: $(BUILD_DIR)/4_place.stamp
	$(OPENROAD) -threads $(PLACE_THREADS) -log $(BUILD_DIR)/4_place.log $(FLOW_DIR)/4_place.tcl

$(BUILD_DIR)/5_1_cts.odb: $(BUILD_DIR)/5_1_cts.stamp
	$(OPENROAD) -threads $(CTS_THREADS) -log $(BUILD_DIR)/5_1_cts.log $(FLOW_DIR)/5_1_cts.tcl

$(BUILD_DIR)/5_2_grt.odb: $(BUILD_DIR)/5_2_grt.stamp
	$(OPENROAD) -threads $(GRT_THREADS) -log $(BUILD_DIR)/5_2_grt.log $(FLOW_DIR)/5_2_grt.tcl

$(BUILD_DIR)/5_3_route.odb: $(BUILD_DIR)/5_3_route.stamp
	$(OPENROAD) -threads $(ROUTE_THREADS) -log $(BUILD_DIR)/5_3_route.log $(FLOW_DIR)/5_3_route.tcl

$(BUILD_DIR)/5_4_eco.odb: $(BUILD_DIR)/5_4_eco.stamp
	EXTRACT_DB=$(BUILD_DIR)/5_3_route.odb EXTRACT_SPEF=$(BUILD_DIR)/5_3_route.spef \
		$(OPENROAD) -threads $(EXTRACT_THREADS) -log $(BUILD_DIR)/5_3_route_extract.log $(FLOW_DIR)/extract.tcl
	$(OPENROAD) -threads $(ECO_THREADS) -log $(BUILD_DIR)/5_4_eco.log $(FLOW_DIR)/5_4_eco.tcl

$(BUILD_DIR)/5_5_vt.odb: $(BUILD_DIR)/5_5_vt.stamp
	EXTRACT_DB=$(BUILD_DIR)/5_4_eco.odb EXTRACT_SPEF=$(BUILD_DIR)/5_4_eco.spef \
		$(OPENROAD) -threads $(EXTRACT_THREADS) -log $(BUILD_DIR)/5_4_eco_extract.log $(FLOW_DIR)/extract.tcl
	$(OPENROAD) -threads $(VT_THREADS) -log $(BUILD_DIR)/5_5_vt.log $(FLOW_DIR)/5_5_vt.tcl

# The patch stage writes its database when its route ends clean, and otherwise leaves the markers to cure sessions,
# each of which writes the database once its own route is clean.
$(BUILD_DIR)/5_6_patch.odb: $(BUILD_DIR)/5_6_patch.stamp
	rm -f $@ $(BUILD_DIR)/5_6_patch_markers.odb $(BUILD_DIR)/5_6_patch_cure_*.odb
	$(OPENROAD) -threads $(PATCH_THREADS) -log $(BUILD_DIR)/5_6_patch.log $(FLOW_DIR)/5_6_patch.tcl
	@source=$(BUILD_DIR)/5_6_patch_markers.odb; attempt=0; \
	for keep_out in $(CURE_KEEP_OUTS); do \
		test -f $@ && break; \
		attempt=$$((attempt + 1)); \
		echo "Marker cure $$attempt: blockages of $$keep_out um on $$source"; \
		CURE_SOURCE=$$source CURE_TARGET=$(BUILD_DIR)/5_6_patch_cure_$$attempt.odb CURE_KEEP_OUT=$$keep_out \
			$(OPENROAD) -threads $(PATCH_THREADS) -log $(BUILD_DIR)/5_6_cure_$$attempt.log $(FLOW_DIR)/5_6_cure.tcl || exit 1; \
		source=$(BUILD_DIR)/5_6_patch_cure_$$attempt.odb; \
	done; \
	test -f $@ || { echo "5_6_patch: markers are left after $$attempt cure sessions"; exit 1; }

$(BUILD_DIR)/5_7_vt.odb: $(BUILD_DIR)/5_7_vt.stamp
	EXTRACT_DB=$(BUILD_DIR)/5_6_patch.odb EXTRACT_SPEF=$(BUILD_DIR)/5_6_patch.spef \
		$(OPENROAD) -threads $(EXTRACT_THREADS) -log $(BUILD_DIR)/5_6_patch_extract.log $(FLOW_DIR)/extract.tcl
	VT_INPUT=5_6_patch VT_OUTPUT=5_7_vt $(OPENROAD) -threads $(VT2_THREADS) -log $(BUILD_DIR)/5_7_vt.log $(FLOW_DIR)/5_5_vt.tcl

$(BUILD_DIR)/5_8_port.odb: $(BUILD_DIR)/5_8_port.stamp
	$(OPENROAD) -threads $(PORT_THREADS) -log $(BUILD_DIR)/5_8_port.log $(FLOW_DIR)/5_8_port.tcl

# The final stage writes the DEF and netlist beside its database
$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/6_final.stamp
	$(OPENROAD) -threads $(FINAL_THREADS) -log $(BUILD_DIR)/6_final.log $(FLOW_DIR)/6_final.tcl

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.odb $(FLOW_DIR)/6_gds.py
	set -o pipefail; $(PYTHON_EXE) $(FLOW_DIR)/6_gds.py $(BUILD_DIR)/6_final.def $@ 2>&1 | tee $(BUILD_DIR)/6_gds.log

$(BUILD_DIR)/layout.png: $(BUILD_DIR)/6_final.gds scripts/layout_png.py
	$(PYTHON_EXE) scripts/layout_png.py $< $@
