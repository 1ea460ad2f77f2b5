# Quartzite-GXB build

# Settings
SHELL := /bin/bash
LEVEL ?= gxb_slice
NUM_THREADS ?= 8
BUILD := build
export NUM_THREADS

ifeq ($(FLOW_HOME),)
$(error FLOW_HOME must point at the flow folder that holds platforms/asap7)
endif
export FLOW_HOME

# Keep every checkpoint, and drop a stage's output when its tool fails
.SECONDARY:
.DELETE_ON_ERROR:
.PHONY: FORCE synth floorplan global_place place views all-placed clean-level

# Tool commands for a level ($*) and a stage
COMMON := flow/platform.tcl flow/load.tcl
setting = $(shell tclsh flow/setting.tcl $(1) $(2))
stamp = flow/stamp.sh $@ $(filter-out FORCE,$^)
# The level is the pattern's stem unless a rule sets one.
stage_level = $(or $(level),$*)
# Each prints its log's last lines when it fails.
yosys_stage = @echo "flow: $(stage_level) $(1)" && mkdir -p $(BUILD)/$(stage_level)/logs && \
  start=$$SECONDS && \
  { LEVEL=$(stage_level) yosys -q -c flow/$(1).tcl -l $(BUILD)/$(stage_level)/logs/$(1).log > /dev/null || \
  { tail -20 $(BUILD)/$(stage_level)/logs/$(1).log; exit 1; }; } && \
  echo "flow: $(stage_level) $(1) took $$((SECONDS - start)) s"
openroad_stage = @echo "flow: $(stage_level) $(1)$(2)" && mkdir -p $(BUILD)/$(stage_level)/logs && \
  start=$$SECONDS && \
  { LEVEL=$(stage_level) $(3) openroad -exit -no_init -no_splash -threads $(NUM_THREADS) \
  -log $(BUILD)/$(stage_level)/logs/$(1)$(2).log flow/$(1).tcl > /dev/null || \
  { tail -20 $(BUILD)/$(stage_level)/logs/$(1)$(2).log; exit 1; }; \
  ! grep -E '^\[WARNING STA-[0-9]+\] .* not found' $(BUILD)/$(stage_level)/logs/$(1)$(2).log || \
  { echo "flow: a constraint of $(stage_level) $(1) matches nothing"; exit 1; }; } && \
  echo "flow: $(stage_level) $(1)$(2) took $$((SECONDS - start)) s"

# Slice views that the top reads
SLICE_VIEWS := $(BUILD)/gxb_slice/views/gxb_slice.lef \
  $(foreach corner,SS TT FF,$(BUILD)/gxb_slice/views/gxb_slice_$(corner).lib)

# Targets of the level in LEVEL
synth: $(BUILD)/$(LEVEL)/synth.v
floorplan: $(BUILD)/$(LEVEL)/floorplan.odb
global_place: $(BUILD)/$(LEVEL)/global_place.odb
place: $(BUILD)/$(LEVEL)/reports/place.png
views: $(SLICE_VIEWS)

# Both levels, slice first
all-placed: $(BUILD)/gxb_slice/reports/place.png $(SLICE_VIEWS) $(BUILD)/gxb_top/reports/place.png

# Synthesis
$(BUILD)/%/stamps/synth: flow/synth.tcl flow/platform.tcl flow/config/%.tcl FORCE
	@$(stamp) $(call setting,$*,rtl_files)

$(BUILD)/%/synth.v: $(BUILD)/%/stamps/synth
	$(call yosys_stage,synth)

# Floorplan: outline, macros, pins and taps
$(BUILD)/%/stamps/floorplan: flow/floorplan.tcl flow/floorplan_%.tcl flow/config/%.tcl \
  constraints/%.sdc $(COMMON) $(BUILD)/%/synth.v FORCE
	@$(stamp)

$(BUILD)/%/floorplan.odb: $(BUILD)/%/stamps/floorplan
	$(call openroad_stage,floorplan)

# Scan flip-flop swap
$(BUILD)/%/stamps/scan: flow/scan_swap.tcl flow/config/%.tcl constraints/%.sdc $(COMMON) \
  $(BUILD)/%/floorplan.odb FORCE
	@$(stamp)

$(BUILD)/%/scan.odb: $(BUILD)/%/stamps/scan
	$(call openroad_stage,scan_swap)

# Power grid
$(BUILD)/%/stamps/pdn: flow/pdn.tcl flow/pdn_%.tcl flow/config/%.tcl constraints/%.sdc \
  $(COMMON) $(BUILD)/%/scan.odb FORCE
	@$(stamp)

$(BUILD)/%/pdn.odb: $(BUILD)/%/stamps/pdn
	$(call openroad_stage,pdn)

# Global placement, timing driven
$(BUILD)/%/stamps/global_place: flow/global_place.tcl flow/config/%.tcl constraints/%.sdc \
  $(COMMON) $(BUILD)/%/pdn.odb FORCE
	@$(stamp)

$(BUILD)/%/global_place.odb: $(BUILD)/%/stamps/global_place
	$(call openroad_stage,global_place)

# Electrical repair
$(BUILD)/%/stamps/repair_design: flow/repair_design.tcl flow/config/%.tcl constraints/%.sdc \
  $(COMMON) $(BUILD)/%/global_place.odb FORCE
	@$(stamp)

$(BUILD)/%/repair_design.odb: $(BUILD)/%/stamps/repair_design
	$(call openroad_stage,repair_design)

# Detailed placement
$(BUILD)/%/stamps/detail_place: flow/detail_place.tcl flow/config/%.tcl constraints/%.sdc \
  $(COMMON) $(BUILD)/%/repair_design.odb FORCE
	@$(stamp)

$(BUILD)/%/placed.odb: $(BUILD)/%/stamps/detail_place
	$(call openroad_stage,detail_place)

# Placement report and picture
$(BUILD)/%/stamps/place_report: flow/place_report.tcl flow/layout_image.py flow/config/%.tcl \
  constraints/%.sdc $(COMMON) $(BUILD)/%/placed.odb FORCE
	@$(stamp)

$(BUILD)/%/reports/place.rpt: $(BUILD)/%/stamps/place_report
	$(call openroad_stage,place_report)

$(BUILD)/%/reports/place.png: $(BUILD)/%/reports/place.rpt
	klayout -zz -r flow/layout_image.py -rd def_file=$(BUILD)/$*/placed.def \
	  -rd lefs="$$(cat $(BUILD)/$*/placed.lefs)" -rd image=$@

# Abstract and timing views of the slice, one corner to a session
$(BUILD)/%/stamps/views: flow/views.tcl flow/config/%.tcl constraints/%.sdc $(COMMON) \
  $(BUILD)/%/placed.odb FORCE
	@$(stamp)

$(SLICE_VIEWS): level := gxb_slice
$(SLICE_VIEWS) &: $(BUILD)/gxb_slice/stamps/views
	$(call openroad_stage,views,_SS,CORNER=SS)
	$(call openroad_stage,views,_TT,CORNER=TT)
	$(call openroad_stage,views,_FF,CORNER=FF)

# The top floorplan reads the engine pin order, and every top stage reads the slice views
$(BUILD)/gxb_top/stamps/floorplan: flow/engine_pins.tcl
$(foreach stage,floorplan scan pdn global_place repair_design detail_place place_report,\
  $(BUILD)/gxb_top/stamps/$(stage)): $(SLICE_VIEWS)

# Engine edge pin order, generated from the list that the top floorplan reads
doc/pin_order.rst: flow/write_pin_order.tcl flow/engine_pins.tcl
	tclsh flow/write_pin_order.tcl $@

# Remove one level's build
clean-level:
	rm -rf $(BUILD)/$(LEVEL)

FORCE:

# Protocol models, outside CI
.PHONY: model bench ci
model:
	$(MAKE) -C model

# Top-level testbench on the RTL
bench:
	tb/run_bench.sh

# Landing checks, the test command of the README
ci:
	scripts/ci.sh
