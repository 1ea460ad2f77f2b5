# Replay-age ECO on the slice's routed database

ECO_LEVEL := gxb_slice_eco
ECO_DIR := $(BUILD)/$(ECO_LEVEL)
ECO_FROZEN := $(BUILD)/gxb_slice
ECO_RTL ?= $(BUILD)/eco/rtl
ECO_RTL_TARGET ?= $(ECO_RTL)/gxb_bank.v

# The ECO's tool runs and records take the ECO level's thread count
ECO_THREADS = $(call level_threads,$(ECO_LEVEL))
eco_stamp = NUM_THREADS=$(ECO_THREADS) flow/stamp.sh $@ $(filter-out FORCE,$^)

.PHONY: eco-slice eco-synth

eco-synth: $(ECO_DIR)/synth.v
eco-slice: $(ECO_DIR)/final.gds $(ECO_DIR)/reports/final.rpt $(ECO_DIR)/reports/compare_def.txt

# Run tree
# The slice's own scripts name their files from the project's root, with the level's folder
# at build/gxb_slice. The ECO runs them unchanged in a tree of links whose rtl is the patched
# copy and whose build/gxb_slice is the ECO's folder. The tree stands beside that folder and
# not inside it, so that no link leads back into itself.
ECO_TREE := $(BUILD)/$(ECO_LEVEL).tree
eco_tree = mkdir -p $(ECO_TREE)/build $(ECO_DIR)/logs $(ECO_DIR)/reports && \
  ln -sfn $(CURDIR)/flow $(ECO_TREE)/flow && \
  ln -sfn $(CURDIR)/constraints $(ECO_TREE)/constraints && \
  ln -sfn $(abspath $(ECO_RTL)) $(ECO_TREE)/rtl && \
  ln -sfn $(abspath $(ECO_DIR)) $(ECO_TREE)/build/gxb_slice

# Tool commands in the run tree, each printing its log's last lines when it fails
eco_yosys = @echo "flow: $(ECO_LEVEL) $(1)" && $(eco_tree) && start=$$SECONDS && \
  { (cd $(ECO_TREE) && LEVEL=gxb_slice $(2) yosys -q -c flow/$(1).tcl \
  -l $(abspath $(ECO_DIR))/logs/$(1).log > /dev/null) || \
  { tail -20 $(ECO_DIR)/logs/$(1).log; exit 1; }; } && \
  echo "flow: $(ECO_LEVEL) $(1) took $$((SECONDS - start)) s"
eco_openroad = @echo "flow: $(ECO_LEVEL) $(1)$(2)" && $(eco_tree) && start=$$SECONDS && \
  { (cd $(ECO_TREE) && LEVEL=gxb_slice NUM_THREADS=$(ECO_THREADS) $(3) \
  openroad -exit -no_init -no_splash -threads $(ECO_THREADS) \
  -log $(abspath $(ECO_DIR))/logs/$(1)$(2).log flow/$(1).tcl > /dev/null) || \
  { tail -20 $(ECO_DIR)/logs/$(1)$(2).log; exit 1; }; \
  ! grep -E '^\[WARNING STA-(0[0-9]+|[2-9][0-9]+)\] .* not found' $(ECO_DIR)/logs/$(1)$(2).log || \
  { echo "flow: a constraint of $(ECO_LEVEL) $(1) matches nothing"; exit 1; }; } && \
  echo "flow: $(ECO_LEVEL) $(1)$(2) took $$((SECONDS - start)) s"

# Final database and netlist of the frozen slice
# The slice's own stages write to build/ whatever BUILD says, so in another build folder the
# frozen slice's files are taken as they are and only hashed into the stamp.
ECO_FROZEN_BUILT := $(if $(filter build,$(BUILD)),$(ECO_FROZEN)/final.odb)
ECO_FROZEN_HASHED := $(ECO_FROZEN)/synth.v $(if $(ECO_FROZEN_BUILT),,$(ECO_FROZEN)/final.odb)

# Synthesis of the patched RTL with the slice's script and settings
$(ECO_DIR)/stamps/synth: flow/synth.tcl flow/platform.tcl flow/config/gxb_slice.tcl \
  $(ECO_RTL_TARGET) FORCE
	@$(eco_stamp) $(ECO_RTL)/*.v

$(ECO_DIR)/synth.v: $(ECO_DIR)/stamps/synth
	$(call eco_yosys,synth)

# Both netlists as BLIF, and the patch applied to the routed database
$(ECO_DIR)/stamps/eco_age: flow/eco_age.tcl flow/eco_age_blif.tcl flow/eco_age_netlist.tcl \
  flow/fences.tcl flow/config/gxb_slice.tcl constraints/gxb_slice.sdc $(COMMON) \
  $(ECO_DIR)/synth.v $(ECO_FROZEN_BUILT) FORCE
	@$(eco_stamp) $(ECO_FROZEN_HASHED)

$(ECO_DIR)/eco_placed.odb: $(ECO_DIR)/stamps/eco_age
	$(call eco_yosys,eco_age_blif,ECO_NETLISTS="$(abspath $(ECO_FROZEN))/synth.v build/gxb_slice/frozen.blif build/gxb_slice/synth.v build/gxb_slice/synth.blif")
	$(call eco_openroad,eco_age,,CORNERS="SS FF" ECO_FROZEN=$(abspath $(ECO_FROZEN)))

# Detailed routing of the patched placement
$(ECO_DIR)/stamps/eco_age_route: flow/eco_age_route.tcl flow/eco_age_wires.tcl flow/config/gxb_slice.tcl \
  constraints/gxb_slice.sdc $(COMMON) $(ECO_DIR)/eco_placed.odb FORCE
	@$(eco_stamp)

# A pin that the router finds without an access point stops it (DRT-1231), on nets that the
# ECO kept too. Each such pin is listed, and the stage runs again with its net's wires dropped.
# Any other failure stops the rule at once.
ECO_NO_ACCESS := $(ECO_DIR)/reports/eco_age_no_access.txt
$(ECO_DIR)/eco_age_routed.odb: $(ECO_DIR)/stamps/eco_age_route
	@rm -f $(ECO_NO_ACCESS)
	@for attempt in 1 2 3 4 5; do \
	  $(MAKE) --no-print-directory eco-age-route-try && exit 0; \
	  grep -q 'DRT-1231\] Pin ' $(ECO_DIR)/logs/eco_age_route.log || exit 1; \
	  grep -o 'DRT-1231\] Pin [^ ]*' $(ECO_DIR)/logs/eco_age_route.log | cut -d' ' -f3 >> $(ECO_NO_ACCESS); \
	  cp $(ECO_DIR)/logs/eco_age_route.log $(ECO_DIR)/logs/eco_age_route_try$$attempt.log; \
	  echo "flow: $(ECO_LEVEL) eco_age_route stopped on DRT-1231, $$(sort -u $(ECO_NO_ACCESS) | wc -l) pins so far"; \
	done; exit 1

.PHONY: eco-age-route-try
eco-age-route-try:
	$(call eco_openroad,eco_age_route,,CORNERS="SS FF")

# A repair round on the routed wires, routed again in a session of its own
# A second detailed route in the session of the first wrote no minimum-area patches (A6).
$(ECO_DIR)/stamps/eco_age_repair1: flow/eco_age_repair.tcl flow/eco_age_wires.tcl flow/fences.tcl \
  flow/config/gxb_slice.tcl constraints/gxb_slice.sdc $(COMMON) $(ECO_DIR)/eco_age_routed.odb FORCE
	@$(eco_stamp) $(ECO_DIR)/reports/eco_age_cells.txt

$(ECO_DIR)/eco_age_repair1.odb: $(ECO_DIR)/stamps/eco_age_repair1
	$(call eco_openroad,eco_age_repair,1,CORNERS="SS FF" ECO_ROUND=1)

$(ECO_DIR)/stamps/eco_age_reroute1: flow/eco_age_reroute.tcl flow/eco_age_wires.tcl \
  flow/config/gxb_slice.tcl constraints/gxb_slice.sdc $(COMMON) $(ECO_DIR)/eco_age_repair1.odb FORCE
	@$(eco_stamp)

$(ECO_DIR)/eco_age_routed1.odb: $(ECO_DIR)/stamps/eco_age_reroute1
	$(call eco_openroad,eco_age_reroute,1,CORNERS="SS FF" ECO_ROUND=1)

# The threshold swap round on the first round's route, which routes nothing
# (flow/eco_swap.tcl). A second repair round, routed again, took setup from -10.7 to -26.7 ps
# (A10), and on the first round's wires threshold swaps alone mend setup.
$(ECO_DIR)/stamps/eco_age_swap: flow/eco_swap.tcl flow/eco_extract.tcl flow/reference.tcl flow/config/gxb_slice.tcl \
  constraints/gxb_slice.sdc $(COMMON) $(ECO_DIR)/eco_age_routed1.odb FORCE
	@$(eco_stamp)

$(ECO_DIR)/eco.odb: $(ECO_DIR)/stamps/eco_age_swap
	$(call eco_openroad,eco_extract,,SWAP_FROM=eco_age_routed1)
	$(call eco_openroad,eco_swap,,CORNERS="SS FF" SWAP_FROM=eco_age_routed1 SWAP_OUT=eco)

# The mend round on the swap round's database (flow/eco_mend.tcl), into eco2.odb: the nets
# over the slew or capacitance limit split among buffers and routed again beside the kept
# wires, and the frozen slice's wires given back to the last route's markers' nets whose pins
# are all the frozen slice's
$(ECO_DIR)/stamps/eco_mend: flow/eco_mend.tcl flow/eco_mend_check.tcl flow/fences.tcl \
  flow/config/gxb_slice.tcl constraints/gxb_slice.sdc $(COMMON) $(ECO_DIR)/eco.odb \
  $(ECO_FROZEN_BUILT) FORCE
	@$(eco_stamp) $(ECO_DIR)/eco_age_routed1.spef $(if $(ECO_FROZEN_BUILT),,$(ECO_FROZEN)/final.odb) \
	  $(ECO_FROZEN)/final.def

$(ECO_DIR)/eco2.odb: $(ECO_DIR)/stamps/eco_mend
	$(call eco_openroad,eco_mend,,CORNERS="SS FF" ECO_FROZEN=$(abspath $(ECO_FROZEN)))

# Fill, final database, DEF, netlist and parasitics, by the slice's final stage
$(ECO_DIR)/stamps/final: flow/final.tcl flow/config/gxb_slice.tcl constraints/gxb_slice.sdc \
  $(COMMON) $(ECO_DIR)/eco2.odb FORCE
	@$(eco_stamp)

$(ECO_DIR)/final.odb: $(ECO_DIR)/stamps/final
	$(call eco_openroad,final,,FINAL_FROM=eco2)

$(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/final.spef: $(ECO_DIR)/final.odb
	@test -f $@

# Final timing and area report at SS and FF
$(ECO_DIR)/stamps/final_report: flow/final_report.tcl flow/config/gxb_slice.tcl \
  constraints/gxb_slice.sdc $(COMMON) $(ECO_DIR)/final.odb FORCE
	@$(eco_stamp)

$(ECO_DIR)/reports/final.rpt: $(ECO_DIR)/stamps/final_report
	$(call eco_openroad,final_report)

# GDS, merged from the DEF and the cell layouts
$(ECO_DIR)/final.gds: $(ECO_DIR)/reports/final.rpt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $(ECO_DIR)/klayout.lyt \
	  --lef-files $$(cat $(ECO_DIR)/final.lefs) --reference-dir $(ECO_DIR)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=gxb_slice -rd in_def=$(ECO_DIR)/final.def \
	  -rd in_files="$(call setting,gxb_slice,gds_files)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(ECO_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_DIR)/logs/gds.log 2>&1 || \
	  { tail -20 $(ECO_DIR)/logs/gds.log; rm -f $@; exit 1; }

# Outline and pins against the frozen slice
$(ECO_DIR)/reports/compare_def.txt: scripts/compare_def.py $(ECO_DIR)/final.def
	$(or $(PYTHON_EXE),python3) scripts/compare_def.py $(ECO_FROZEN)/final.def $(ECO_DIR)/final.def > $@.tmp || \
	  { cat $@.tmp; rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@ && tail -1 $@

# Swept cells and added registers as the ECO level's frozen-table exceptions
# The list follows the frozen database, so it is written again after each run of the ECO on a
# rebuilt slice and committed with the configuration.
.PHONY: eco-frozen-except
eco-frozen-except: $(ECO_DIR)/eco_placed.odb
	tclsh flow/eco_age_except.tcl $(ECO_DIR)/reports/eco_age_frozen.toml signoff/gxb_slice_eco.toml
