# Quartzite-GXB build

# Settings
SHELL := /bin/bash
LEVEL ?= gxb_slice
NUM_THREADS ?= 8
# A level's tool runs take NUM_THREADS_<level> threads where that is set, and NUM_THREADS
# elsewhere. Each stage's record holds its level's count, since a run repeats exactly only at
# a fixed count; so every make that reads a level's stages, the levels that read its views
# included, gets the same count for it.
level_threads = $(or $(NUM_THREADS_$(1)),$(NUM_THREADS))
BUILD := build
# The final stage starts from the timing ECO's threshold swap round, or from its slew round
# where the level's eco_slew setting asks for one, or from the mend round after the slew round
# where its route_mend setting asks for that, or with FINAL_FROM=routed from the routed
# database when the ECO is left out. A level's eco_rounds setting gives the
# number of repair rounds, each routed again, before the swap round, which routes nothing
# (0 to 3; with none the swap round reads the routed database).
FINAL_FROM ?=
export NUM_THREADS
final_from = $(or $(FINAL_FROM),$(if $(filter 1,$(call setting,$(1),route_mend,0)),route_mended,$(if \
  $(filter 1,$(call setting,$(1),eco_slew,0)),eco_slewed,eco_swapped)))
swap_from = $(word $(shell expr $(call setting,$(1),eco_rounds) + 1),routed eco eco2 eco3)

ifeq ($(FLOW_HOME),)
$(error FLOW_HOME must point at the flow folder that holds platforms/asap7)
endif
export FLOW_HOME

# Keep every checkpoint, and drop a stage's output when its tool fails
.SECONDARY:
.DELETE_ON_ERROR:
.PHONY: FORCE synth floorplan global_place place route gds views all-placed all-gds clean-level

# Tool commands for a level ($*) and a stage
COMMON := flow/platform.tcl flow/load.tcl
setting = $(shell tclsh flow/setting.tcl $(1) $(2) $(3))
stamp = NUM_THREADS=$(call level_threads,$(stage_level)) flow/stamp.sh $@ $(filter-out FORCE,$^)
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
  { LEVEL=$(stage_level) NUM_THREADS=$(call level_threads,$(stage_level)) $(3) \
  openroad -exit -no_init -no_splash -threads $(call level_threads,$(stage_level)) \
  -log $(BUILD)/$(stage_level)/logs/$(1)$(2).log flow/$(1).tcl > /dev/null || \
  { tail -20 $(BUILD)/$(stage_level)/logs/$(1)$(2).log; exit 1; }; \
  ! grep -E '^\[WARNING STA-(0[0-9]+|[2-9][0-9]+)\] .* not found' $(BUILD)/$(stage_level)/logs/$(1)$(2).log || \
  { echo "flow: a constraint of $(stage_level) $(1) matches nothing"; exit 1; }; } && \
  echo "flow: $(stage_level) $(1)$(2) took $$((SECONDS - start)) s"

# Slice views that the top reads
SLICE_VIEWS := $(BUILD)/gxb_slice/views/gxb_slice.lef \
  $(foreach corner,SS TT FF,$(BUILD)/gxb_slice/views/gxb_slice_$(corner).lib)

# Targets of the level in LEVEL
synth: $(BUILD)/$(LEVEL)/synth.v
route: $(BUILD)/$(LEVEL)/routed.odb
gds: $(BUILD)/$(LEVEL)/final.gds $(BUILD)/$(LEVEL)/reports/final.png
floorplan: $(BUILD)/$(LEVEL)/floorplan.odb
global_place: $(BUILD)/$(LEVEL)/global_place.odb
place: $(BUILD)/$(LEVEL)/reports/place.png
views: $(SLICE_VIEWS)

# Both levels to GDS, slice first
all-gds: $(BUILD)/gxb_slice/final.gds $(BUILD)/gxb_slice/reports/final.png $(SLICE_VIEWS) \
  $(BUILD)/gxb_top/final.gds $(BUILD)/gxb_top/reports/final.png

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
$(BUILD)/%/stamps/global_place: flow/global_place.tcl flow/padding.tcl flow/config/%.tcl \
  constraints/%.sdc $(COMMON) $(BUILD)/%/pdn.odb FORCE
	@$(stamp)

$(BUILD)/%/global_place.odb: $(BUILD)/%/stamps/global_place
	$(call openroad_stage,global_place)

# Scan stitching by location
$(BUILD)/%/stamps/scan_stitch: flow/scan_stitch.tcl flow/config/%.tcl constraints/%.sdc \
  $(COMMON) $(BUILD)/%/global_place.odb FORCE
	@$(stamp)

$(BUILD)/%/stitched.odb: $(BUILD)/%/stamps/scan_stitch
	$(call openroad_stage,scan_stitch)

# Electrical repair
$(BUILD)/%/stamps/repair_design: flow/repair_design.tcl flow/config/%.tcl constraints/%.sdc \
  $(COMMON) $(BUILD)/%/stitched.odb FORCE
	@$(stamp)

$(BUILD)/%/repair_design.odb: $(BUILD)/%/stamps/repair_design
	$(call openroad_stage,repair_design)

# Detailed placement
$(BUILD)/%/stamps/detail_place: flow/detail_place.tcl flow/fences.tcl flow/padding.tcl \
  flow/config/%.tcl constraints/%.sdc $(COMMON) $(BUILD)/%/repair_design.odb FORCE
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

# Clock tree
$(BUILD)/%/stamps/cts: flow/cts.tcl flow/fences.tcl flow/reference.tcl flow/config/%.tcl constraints/%.sdc $(COMMON) \
  $(BUILD)/%/placed.odb FORCE
	@$(stamp)

$(BUILD)/%/cts.odb: $(BUILD)/%/stamps/cts
	$(call openroad_stage,cts)

# Timing repair at SS and FF
$(BUILD)/%/stamps/repair_timing: flow/repair_timing.tcl flow/fences.tcl flow/reference.tcl \
  flow/config/%.tcl constraints/%.sdc $(COMMON) $(BUILD)/%/cts.odb FORCE
	@$(stamp)

$(BUILD)/%/repaired.odb: $(BUILD)/%/stamps/repair_timing
	$(call openroad_stage,repair_timing,,CORNERS="SS FF")

# Global routing
$(BUILD)/%/stamps/global_route: flow/global_route.tcl flow/fences.tcl flow/reference.tcl \
  flow/config/%.tcl constraints/%.sdc $(COMMON) $(BUILD)/%/repaired.odb FORCE
	@$(stamp)

$(BUILD)/%/global_route.odb: $(BUILD)/%/stamps/global_route
	$(call openroad_stage,global_route,,CORNERS="SS FF")

# Detailed routing
$(BUILD)/%/stamps/detail_route: flow/detail_route.tcl flow/config/%.tcl constraints/%.sdc \
  $(COMMON) $(BUILD)/%/global_route.odb FORCE
	@$(stamp)

$(BUILD)/%/routed.odb: $(BUILD)/%/stamps/detail_route
	$(call openroad_stage,detail_route)

# Timing ECO on the extracted routed database
$(BUILD)/%/stamps/eco_timing: flow/eco_timing.tcl flow/fences.tcl flow/reference.tcl flow/config/%.tcl \
  constraints/%.sdc $(COMMON) $(BUILD)/%/routed.odb FORCE
	@$(stamp)

$(BUILD)/%/eco_repaired.odb: $(BUILD)/%/stamps/eco_timing
	$(call openroad_stage,eco_timing,,CORNERS="SS FF")

$(BUILD)/%/stamps/eco_route: flow/eco_route.tcl flow/config/%.tcl constraints/%.sdc $(COMMON) \
  $(BUILD)/%/eco_repaired.odb FORCE
	@$(stamp)

$(BUILD)/%/eco.odb: $(BUILD)/%/stamps/eco_route
	$(call openroad_stage,eco_route)

# A second round of the timing ECO on the first round's routed database
$(BUILD)/%/stamps/eco_timing2: flow/eco_timing.tcl flow/fences.tcl flow/reference.tcl flow/config/%.tcl \
  constraints/%.sdc $(COMMON) $(BUILD)/%/eco.odb FORCE
	@$(stamp)

$(BUILD)/%/eco2_repaired.odb: $(BUILD)/%/stamps/eco_timing2
	$(call openroad_stage,eco_timing,2,CORNERS="SS FF" ECO_ROUND=2)

$(BUILD)/%/stamps/eco_route2: flow/eco_route.tcl flow/config/%.tcl constraints/%.sdc $(COMMON) \
  $(BUILD)/%/eco2_repaired.odb FORCE
	@$(stamp)

$(BUILD)/%/eco2.odb: $(BUILD)/%/stamps/eco_route2
	$(call openroad_stage,eco_route,2,ECO_ROUND=2)

# A third round on the second round's routed database
$(BUILD)/%/stamps/eco_timing3: flow/eco_timing.tcl flow/fences.tcl flow/reference.tcl flow/config/%.tcl \
  constraints/%.sdc $(COMMON) $(BUILD)/%/eco2.odb FORCE
	@$(stamp)

$(BUILD)/%/eco3_repaired.odb: $(BUILD)/%/stamps/eco_timing3
	$(call openroad_stage,eco_timing,3,CORNERS="SS FF" ECO_ROUND=3)

$(BUILD)/%/stamps/eco_route3: flow/eco_route.tcl flow/config/%.tcl constraints/%.sdc $(COMMON) \
  $(BUILD)/%/eco3_repaired.odb FORCE
	@$(stamp)

$(BUILD)/%/eco3.odb: $(BUILD)/%/stamps/eco_route3
	$(call openroad_stage,eco_route,3,ECO_ROUND=3)

# Threshold swap round on the last repair round's routed database, from parasitics extracted
# in a session of their own
.SECONDEXPANSION:
$(BUILD)/%/stamps/eco_swap: flow/eco_swap.tcl flow/eco_extract.tcl flow/reference.tcl flow/config/%.tcl \
  constraints/%.sdc $(COMMON) $(BUILD)/%/$$(call swap_from,$$*).odb FORCE
	@$(stamp)

$(BUILD)/%/eco_swapped.odb: $(BUILD)/%/stamps/eco_swap
	$(call openroad_stage,eco_extract,,SWAP_FROM=$(call swap_from,$*))
	$(call openroad_stage,eco_swap,,CORNERS="SS FF" SWAP_FROM=$(call swap_from,$*) SWAP_OUT=eco_swapped)

# Slew round after the swap round, on the swap round's extracted wires, where the level's
# eco_slew setting asks for it: it sizes up in place the drivers of the nets that break the
# slew or capacitance limit, keeping every wire
$(BUILD)/%/stamps/eco_slew: flow/eco_slew.tcl flow/eco_slew_check.tcl flow/eco_swap_check.tcl \
  flow/reference.tcl flow/config/%.tcl constraints/%.sdc $(COMMON) $(BUILD)/%/eco_swapped.odb FORCE
	@$(stamp)

$(BUILD)/%/eco_slewed.odb: $(BUILD)/%/stamps/eco_slew
	$(call openroad_stage,eco_slew,,CORNERS="SS FF" SWAP_FROM=$(call swap_from,$*))

# Mend round on the routed wires after the slew round, where the level's route_mend setting
# asks for it (flow/route_mend.tcl): its clock part on the slew round's database and the swap
# round's extraction, then the hold part on the clock part's own extraction. Each part routes
# only the nets that it changes. A pin that the router finds without an access point stops a
# part (DRT-1231, on kept nets too): each such pin is listed, and the part runs again with its
# net's wires dropped, up to five tries. Any other failure stops the rule at once.
mend_part = @log=$(BUILD)/$*/logs/route_mend_$(1).log; \
  list=$(BUILD)/$*/reports/route_mend_$(1)_no_access.txt; rm -f $$list; \
  for attempt in 1 2 3 4 5; do \
  echo "flow: $* route_mend_$(1)"; start=$$SECONDS; \
  if LEVEL=$* NUM_THREADS=$(call level_threads,$*) CORNERS="SS TT FF" MEND_PART=$(1) MEND_FROM=$(2) \
    SWAP_FROM=$(3) MEND_OUT=$(4) MEND_NO_ACCESS=$$list openroad -exit -no_init -no_splash \
    -threads $(call level_threads,$*) -log $$log flow/route_mend.tcl > /dev/null; then \
    ! grep -E '^\[WARNING STA-(0[0-9]+|[2-9][0-9]+)\] .* not found' $$log || \
    { echo "flow: a constraint of $* route_mend_$(1) matches nothing"; exit 1; }; \
    echo "flow: $* route_mend_$(1) took $$((SECONDS - start)) s"; exit 0; fi; \
  grep -q 'DRT-1231\] Pin ' $$log || { tail -20 $$log; exit 1; }; \
  grep -o 'DRT-1231\] Pin [^ ]*' $$log | cut -d' ' -f3 >> $$list; \
  cp $$log $(BUILD)/$*/logs/route_mend_$(1)_try$$attempt.log; \
  echo "flow: $* route_mend_$(1) stopped on DRT-1231, $$(sort -u $$list | wc -l) pins so far"; \
  done; exit 1

$(BUILD)/%/stamps/route_mend: flow/route_mend.tcl flow/eco_mend_check.tcl flow/eco_extract.tcl \
  flow/fences.tcl flow/reference.tcl flow/config/%.tcl constraints/%.sdc $(COMMON) \
  $(BUILD)/%/eco_slewed.odb FORCE
	@$(stamp)

$(BUILD)/%/route_mended.odb: $(BUILD)/%/stamps/route_mend
	$(call mend_part,clock,eco_slewed,$(call swap_from,$*),route_mend_clock)
	$(call openroad_stage,eco_extract,_route_mend,SWAP_FROM=route_mend_clock)
	$(call mend_part,hold,route_mend_clock,route_mend_clock,route_mended)

# Fill, final database, DEF, netlist and parasitics
$(BUILD)/%/stamps/final: flow/final.tcl flow/config/%.tcl constraints/%.sdc $(COMMON) \
  $(BUILD)/%/$$(call final_from,$$*).odb FORCE
	@$(stamp)

$(BUILD)/%/final.odb: $(BUILD)/%/stamps/final
	$(call openroad_stage,final,,FINAL_FROM=$(call final_from,$*))

# Final timing and area report at SS and FF
$(BUILD)/%/stamps/final_report: flow/final_report.tcl flow/config/%.tcl constraints/%.sdc \
  $(COMMON) $(BUILD)/%/final.odb FORCE
	@$(stamp)

$(BUILD)/%/reports/final.rpt: $(BUILD)/%/stamps/final_report
	$(call openroad_stage,final_report)

# Reference register check: every timed session's port budget reference against the final
# timing's, where the level records them (sdc_after_parasitics)
$(BUILD)/%/stamps/reference_check: flow/reference_check.tcl flow/reference.tcl flow/config/%.tcl \
  constraints/%.sdc $(COMMON) $(BUILD)/%/reports/final.rpt FORCE
	@$(stamp)

$(BUILD)/%/reports/reference_check.rpt: $(BUILD)/%/stamps/reference_check
	$(call openroad_stage,reference_check)

.PHONY: reference-check
reference-check: $(BUILD)/$(LEVEL)/reports/reference_check.rpt

# GDS, merged from the DEF, the cell layouts and the hardened blocks
# The fakeram and fakeregfile macros have no layout, so their cells stay empty.
$(BUILD)/%/final.gds: $(BUILD)/%/reports/final.rpt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $(BUILD)/$*/klayout.lyt \
	  --lef-files $$(cat $(BUILD)/$*/final.lefs) --reference-dir $(BUILD)/$*
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$* -rd in_def=$(BUILD)/$*/final.def \
	  -rd in_files="$(call setting,$*,gds_files)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(BUILD)/$*/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/$*/logs/gds.log 2>&1 || \
	  { tail -20 $(BUILD)/$*/logs/gds.log; rm -f $@; exit 1; }

# Final picture
$(BUILD)/%/reports/final.png: $(BUILD)/%/final.gds
	klayout -zz -r flow/layout_image.py -rd def_file=$(BUILD)/$*/final.def \
	  -rd lefs="$$(cat $(BUILD)/$*/final.lefs)" -rd image=$@

# Abstract and timing views of the slice, one corner to a session
$(BUILD)/%/stamps/views: flow/views.tcl flow/config/%.tcl constraints/%.sdc $(COMMON) \
  $(BUILD)/%/final.odb FORCE
	@$(stamp)

$(SLICE_VIEWS): level := gxb_slice
$(SLICE_VIEWS) &: $(BUILD)/gxb_slice/stamps/views
	$(call openroad_stage,views,_SS,CORNER=SS)
	$(call openroad_stage,views,_TT,CORNER=TT)
	$(call openroad_stage,views,_FF,CORNER=FF)

# The top floorplan reads the engine pin order, every top stage reads the slice views, and
# the top's chains pass the slice's
$(BUILD)/gxb_top/stamps/floorplan: flow/engine_pins.tcl
$(foreach stage,floorplan scan pdn global_place scan_stitch repair_design detail_place \
  place_report cts repair_timing global_route detail_route eco_timing eco_route eco_swap eco_slew \
  route_mend final \
  final_report reference_check,\
  $(BUILD)/gxb_top/stamps/$(stage)): $(SLICE_VIEWS)
$(BUILD)/gxb_top/stamps/scan_stitch: $(BUILD)/gxb_slice/reports/scan_chains.tsv
$(BUILD)/gxb_slice/reports/scan_chains.tsv: $(BUILD)/gxb_slice/stitched.odb
	@test -f $@
$(BUILD)/gxb_top/final.gds: $(BUILD)/gxb_slice/final.gds

# Engine edge pin order, generated from the list that the top floorplan reads
doc/pin_order.rst: flow/write_pin_order.tcl flow/engine_pins.tcl
	tclsh flow/write_pin_order.tcl $@

# Remove one level's build
clean-level:
	rm -rf $(BUILD)/$(LEVEL)

FORCE:

# Protocol models, outside CI
.PHONY: model bench unit ci
model:
	$(MAKE) -C model

# Top-level testbench on the RTL
bench:
	tb/run_bench.sh

# Unit bench of the APB crossing, with the reset splits
unit:
	tb/unit/run_apb.sh

# Landing checks, the test command of the README
ci:
	scripts/ci.sh

# Both levels to GDS, signoff at each level and the project's own scripts, outside CI
.PHONY: signoff
signoff:
	scripts/signoff.sh

# Replay-age ECO
include eco/eco.mk
include eco/flow.mk
include flow/handoff.mk
