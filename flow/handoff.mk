# Hand-off views

HANDOFF := build/handoff
HANDOFF_WORK := build/handoff_work
HANDOFF_LOGS := $(HANDOFF_WORK)/logs
HANDOFF_LEVELS := hsd_slice hsd_top
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func bist shift
HANDOFF_SESSION := flow/common/kit.tcl flow/handoff/session.tcl
HANDOFF_STA := sta -no_init -exit -threads $(THREADS)
HANDOFF_TIMED := /usr/bin/time -a -o $(HANDOFF_LOGS)/runtimes.txt -f

# Level settings, looked up by the level's name
HANDOFF_RUN_hsd_slice :=
HANDOFF_RUN_hsd_top := $(TOP_RUN)
HANDOFF_OPENROAD_hsd_slice := $(OPENROAD)
HANDOFF_OPENROAD_hsd_top := $(TOP_OPENROAD)
HANDOFF_CONFIG_hsd_slice := flow/slice/config.tcl
HANDOFF_CONFIG_hsd_top := flow/top/config.tcl
HANDOFF_INPUTS_hsd_slice := $(SLICE_SDC)
HANDOFF_INPUTS_hsd_top := $(TOP_SDC) $(foreach corner,$(HANDOFF_CORNERS),$(TOP)/views/hsd_slice_$(corner).lib \
  $(TOP)/views/hsd_slice_$(corner)_min.lib)

# Views of one level: $(call handoff_files,LEVEL,SUFFIXES)
handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),$(2))
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef)
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc)
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib)
HANDOFF_SLICE_LIBS := $(HANDOFF_LIBS) $(foreach corner,$(HANDOFF_CORNERS),_$(corner)_min.lib)
HANDOFF_VIEWS := $(call handoff_files,hsd_slice,.gds .v .lef $(HANDOFF_SLICE_LIBS) $(HANDOFF_SPEFS) $(HANDOFF_SDCS)) \
  $(call handoff_files,hsd_top,.gds .v .lef $(HANDOFF_LIBS) $(HANDOFF_SPEFS) $(HANDOFF_SDCS))
HANDOFF_READ_BACKS := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_WORK)/$(level)/$(level).read_back)

# Final databases and the slice's own views
# The hand-off takes them as they stand and builds one only when it is missing, so that it
# never starts a stage on a build area that holds its results. Run make eco gds views eco-top
# gds-top first to bring them up to date.
HANDOFF_SLICE_VIEWS := $(addprefix $(SLICE)/views/hsd_slice,.lef $(HANDOFF_SLICE_LIBS))
HANDOFF_FINALS := $(foreach level,$(SLICE) $(TOP),$(addprefix $(level)/final.,odb v gds)) $(HANDOFF_SLICE_VIEWS)
HANDOFF_MISSING := $(filter-out $(wildcard $(HANDOFF_FINALS)),$(HANDOFF_FINALS))

# Input stamps, by content as for the stages. In the pattern rules $* is LEVEL/LEVEL.
handoff_level = $(notdir $*)

$(HANDOFF_WORK)/%.copies.hash: FORCE | $(HANDOFF_MISSING)
	$(call input_hash,build/$(handoff_level)/final.gds build/$(handoff_level)/final.v)
$(HANDOFF_WORK)/%.parasitics.hash: FORCE | $(HANDOFF_MISSING)
	$(call input_hash,build/$(handoff_level)/final.odb flow/handoff/parasitics.tcl $(HANDOFF_SESSION) \
	  $(HANDOFF_CONFIG_$(handoff_level)))
$(HANDOFF_WORK)/%.constraints.hash: FORCE | $(HANDOFF_MISSING)
	$(call input_hash,build/$(handoff_level)/final.odb flow/handoff/constraints.tcl $(HANDOFF_SESSION) \
	  $(HANDOFF_CONFIG_$(handoff_level)) $(HANDOFF_INPUTS_$(handoff_level)))
$(HANDOFF_WORK)/hsd_slice/views.hash: FORCE | $(HANDOFF_MISSING)
	$(call input_hash,$(HANDOFF_SLICE_VIEWS))
$(HANDOFF_WORK)/hsd_top/abstract.hash: FORCE | $(HANDOFF_MISSING)
	$(call input_hash,$(TOP)/final.odb flow/handoff/abstract.tcl $(HANDOFF_SESSION) $(HANDOFF_CONFIG_hsd_top))
$(HANDOFF_WORK)/hsd_top/timing_model.hash: FORCE | $(HANDOFF_MISSING)
	$(call input_hash,$(TOP)/final.odb flow/handoff/timing_model.tcl $(HANDOFF_SESSION) $(HANDOFF_CONFIG_hsd_top) \
	  $(HANDOFF_INPUTS_hsd_top))

.PRECIOUS: $(HANDOFF_WORK)/%.copies.hash $(HANDOFF_WORK)/%.parasitics.hash $(HANDOFF_WORK)/%.constraints.hash

# GDS and netlist, copied
$(HANDOFF)/%.gds: $(HANDOFF_WORK)/%.copies.hash
	@mkdir -p $(@D)
	cp build/$(handoff_level)/final.gds $@
	cp build/$(handoff_level)/final.v $(HANDOFF)/$*.v

# Slice abstract and timing views, copied from the slice flow, a late view for setup and an
# early one for hold at each corner
$(HANDOFF)/hsd_slice/hsd_slice.lef: $(HANDOFF_WORK)/hsd_slice/views.hash
	@mkdir -p $(@D)
	cp $(HANDOFF_SLICE_VIEWS) $(@D)/

# Top abstract
$(HANDOFF)/hsd_top/hsd_top.lef: $(HANDOFF_WORK)/hsd_top/abstract.hash
	@mkdir -p $(HANDOFF_LOGS)
	LEVEL=hsd_top $(TOP_RUN) $(HANDOFF_TIMED) "hsd_top abstract %e s %M kB" $(TOP_OPENROAD) \
	  -log $(HANDOFF_LOGS)/hsd_top_abstract.log flow/handoff/abstract.tcl > /dev/null
	@grep "^handoff:" $(HANDOFF_LOGS)/hsd_top_abstract.log

# Parasitics, one extraction written for each corner
$(HANDOFF)/%_ss.spef: $(HANDOFF_WORK)/%.parasitics.hash | $(KIT_LIBS) $(TOP_KIT_LIBS)
	@mkdir -p $(HANDOFF_LOGS)
	LEVEL=$(handoff_level) $(HANDOFF_RUN_$(handoff_level)) \
	  $(HANDOFF_TIMED) "$(handoff_level) parasitics %e s %M kB" $(HANDOFF_OPENROAD_$(handoff_level)) \
	  -log $(HANDOFF_LOGS)/$(handoff_level)_parasitics.log flow/handoff/parasitics.tcl > /dev/null
	@grep "^handoff:" $(HANDOFF_LOGS)/$(handoff_level)_parasitics.log

# Constraints, one session a mode with every corner loaded
$(HANDOFF)/%_func.sdc: $(HANDOFF_WORK)/%.constraints.hash $(HANDOFF)/%_ss.spef | $(KIT_LIBS) $(TOP_KIT_LIBS)
	@mkdir -p $(HANDOFF_LOGS)
	for mode in $(HANDOFF_MODES); do \
	  LEVEL=$(handoff_level) MODE=$$mode $(HANDOFF_RUN_$(handoff_level)) \
	    $(HANDOFF_TIMED) "$(handoff_level) $$mode %e s %M kB" $(HANDOFF_OPENROAD_$(handoff_level)) \
	    -log $(HANDOFF_LOGS)/$(handoff_level)_$$mode.log flow/handoff/constraints.tcl > /dev/null || exit 1; \
	  grep "^handoff:" $(HANDOFF_LOGS)/$(handoff_level)_$$mode.log; \
	done

# Top timing models from the functional constraints, one session a corner. With several
# corners loaded, the fast view would get the slow clock-to-output.
$(HANDOFF)/hsd_top/hsd_top_ss.lib: $(HANDOFF_WORK)/hsd_top/timing_model.hash $(HANDOFF)/hsd_top/hsd_top_func.sdc \
  $(HANDOFF)/hsd_top/hsd_top_ss.spef | $(TOP_KIT_LIBS)
	@mkdir -p $(HANDOFF_LOGS)
	for corner in $(HANDOFF_CORNERS); do \
	  LEVEL=hsd_top CORNER=$${corner^^} $(TOP_RUN) $(HANDOFF_TIMED) "hsd_top $$corner %e s %M kB" $(TOP_OPENROAD) \
	    -log $(HANDOFF_LOGS)/hsd_top_$$corner.log flow/handoff/timing_model.tcl > /dev/null || exit 1; \
	  grep "^handoff:" $(HANDOFF_LOGS)/hsd_top_$$corner.log; \
	done

# Files that a rule writes after the first of its group
# Each group is made by a rule on its first file alone, because make 4.4 remakes the other
# targets of a pattern rule with several targets on every run.
$(call handoff_files,hsd_slice,.v): $(call handoff_files,hsd_slice,.gds)
$(call handoff_files,hsd_slice,$(HANDOFF_SLICE_LIBS)): $(call handoff_files,hsd_slice,.lef)
$(call handoff_files,hsd_slice,_tt.spef _ff.spef): $(call handoff_files,hsd_slice,_ss.spef)
$(call handoff_files,hsd_slice,_bist.sdc _shift.sdc): $(call handoff_files,hsd_slice,_func.sdc)
$(call handoff_files,hsd_top,.v): $(call handoff_files,hsd_top,.gds)
$(call handoff_files,hsd_top,_tt.spef _ff.spef): $(call handoff_files,hsd_top,_ss.spef)
$(call handoff_files,hsd_top,_bist.sdc _shift.sdc): $(call handoff_files,hsd_top,_func.sdc)
$(call handoff_files,hsd_top,_tt.lib _ff.lib): $(call handoff_files,hsd_top,_ss.lib)

HANDOFF_LATER := $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level),.v _tt.spef _ff.spef _bist.sdc \
  _shift.sdc)) $(call handoff_files,hsd_slice,$(HANDOFF_SLICE_LIBS)) $(call handoff_files,hsd_top,_tt.lib _ff.lib)

$(HANDOFF_LATER):
	@test -f $@ || { echo "handoff: $@ is missing, so remove $< to write its group again"; exit 1; }

# Read every SDC back in OpenSTA on its own, with the hand-off netlist, parasitics and Liberty
# of each corner
$(HANDOFF_WORK)/%.read_back: $(HANDOFF)/%_func.sdc $(HANDOFF)/%.v flow/handoff/read_back.tcl $(HANDOFF_SESSION) \
  | $(KIT_LIBS) $(TOP_KIT_LIBS)
	@mkdir -p $(HANDOFF_LOGS)
	@rm -f $@
	for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    log=$(HANDOFF_LOGS)/$(handoff_level)_read_back_$${mode}_$$corner.log; \
	    LEVEL=$(handoff_level) MODE=$$mode CORNER=$${corner^^} $(HANDOFF_RUN_$(handoff_level)) \
	      $(HANDOFF_STA) flow/handoff/read_back.tcl > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
	    grep "^read_back: hsd" $$log; \
	  done; \
	done
	@touch $@

# Manifest of every view, once each SDC has been read back
$(HANDOFF)/manifest.csv: $(HANDOFF_VIEWS) $(HANDOFF_READ_BACKS) flow/handoff/manifest.tcl
	tclsh flow/handoff/manifest.tcl $(HANDOFF) $(HANDOFF_VIEWS)

handoff: $(HANDOFF)/manifest.csv

clean-handoff:
	rm -rf $(HANDOFF) $(HANDOFF_WORK)

.PHONY: handoff clean-handoff
