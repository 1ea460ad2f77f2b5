# Hand-off views of the slice, the ECO slice and the top
# Each level's folder gets handoff/ with the GDS, the abstract, Liberty at SS and FF, the
# final netlist, SPEF for each corner and SDC for each mode.

.PHONY: handoff
HANDOFF_LEVELS := gxb_slice gxb_slice_eco gxb_top
HANDOFF_CORNERS := SS FF
HANDOFF_MODES := func scan_shift

# Design of a level's folder
handoff_design = $(if $(filter gxb_top,$(1)),gxb_top,gxb_slice)
handoff_files = $(addprefix $(BUILD)/$(1)/handoff/$(call handoff_design,$(1)),.gds .v .lef \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

handoff: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level)))

# One level's views, for make signoff, which makes each as soon as its level is built
.PHONY: $(addprefix handoff-,$(HANDOFF_LEVELS))
$(foreach level,$(HANDOFF_LEVELS),$(eval handoff-$(level): $(call handoff_files,$(level))))

# Run tree of a level
# The level's scripts find its folder at build/DESIGN, and the top finds the slice's views at
# build/gxb_slice. A tree of links gives them the ECO slice's folder there, so that both
# slices' views come from one script. It links level folders only, so that no link leads
# back into the build folder. The top's settings list its RTL files by a pattern, so the
# tree links rtl/ too (none of the views reads it).
handoff_tree = $(BUILD)/handoff.tree/$(1)
make_handoff_tree = mkdir -p $(call handoff_tree,$(1))/build && \
  ln -sfn $(CURDIR)/flow $(call handoff_tree,$(1))/flow && \
  ln -sfn $(CURDIR)/constraints $(call handoff_tree,$(1))/constraints && \
  ln -sfn $(CURDIR)/rtl $(call handoff_tree,$(1))/rtl && \
  ln -sfn $(abspath $(BUILD))/$(1) $(call handoff_tree,$(1))/build/$(call handoff_design,$(1)) \
  $(if $(filter gxb_top,$(1)),&& ln -sfn $(abspath $(BUILD))/gxb_slice $(call handoff_tree,$(1))/build/gxb_slice)

# One OpenROAD session of a level's views, which prints its log's last lines when it fails
handoff_openroad = @echo "handoff: $(1) $(2)" && $(call make_handoff_tree,$(1)) && \
  mkdir -p $(BUILD)/$(1)/logs && \
  { (cd $(call handoff_tree,$(1)) && LEVEL=$(call handoff_design,$(1)) \
  NUM_THREADS=$(call level_threads,$(1)) $(3) openroad -exit -no_init \
  -no_splash -threads $(call level_threads,$(1)) -log $(abspath $(BUILD))/$(1)/logs/handoff_$(2).log \
  flow/handoff.tcl > /dev/null) || { tail -20 $(BUILD)/$(1)/logs/handoff_$(2).log; exit 1; }; }

# Final files that a level's views are made from
# The slice's and the top's stages write to build/ whatever BUILD says, so in another build
# folder their final files are taken as they are and only hashed into the stamp. The netlist
# and the parasitics come with the final database.
handoff_built = $(if $(or $(filter gxb_slice_eco,$(1)),$(filter build,$(BUILD))),$(addprefix $(BUILD)/$(1)/final,.odb .gds))
handoff_hashed = $(addprefix $(BUILD)/$(1)/final,.v .spef $(if $(call handoff_built,$(1)),,.odb .gds))

# Rules of one level
define handoff_level
$(BUILD)/$(1)/handoff/stamp: flow/handoff.tcl flow/config/$(2).tcl constraints/$(2).sdc $(COMMON) \
  $(call handoff_built,$(1)) FORCE
	@NUM_THREADS=$(call level_threads,$(1)) flow/stamp.sh $$@ $$(filter-out FORCE,$$^) $(call handoff_hashed,$(1))

$(BUILD)/$(1)/handoff/$(2)_SS.lib $(BUILD)/$(1)/handoff/$(2).lef &: $(BUILD)/$(1)/handoff/stamp
	$$(call handoff_openroad,$(1),SS,CORNER=SS)

$(BUILD)/$(1)/handoff/$(2)_FF.lib: $(BUILD)/$(1)/handoff/stamp
	$$(call handoff_openroad,$(1),FF,CORNER=FF)

$(BUILD)/$(1)/handoff/$(2)_%.sdc: $(BUILD)/$(1)/handoff/stamp
	$$(call handoff_openroad,$(1),$$*,HANDOFF_MODE=$$*)

# ASAP7 has one set of extraction rules, so each corner takes the final parasitics
$(BUILD)/$(1)/handoff/$(2)_%.spef: $(BUILD)/$(1)/handoff/stamp
	cp $(BUILD)/$(1)/final.spef $$@

$(BUILD)/$(1)/handoff/$(2).gds: $(BUILD)/$(1)/handoff/stamp
	cp $(BUILD)/$(1)/final.gds $$@

$(BUILD)/$(1)/handoff/$(2).v: $(BUILD)/$(1)/handoff/stamp
	cp $(BUILD)/$(1)/final.v $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level),$(call handoff_design,$(level)))))

# The top reads the slice's views
$(BUILD)/gxb_top/handoff/stamp: $(if $(filter build,$(BUILD)),$(SLICE_VIEWS))
