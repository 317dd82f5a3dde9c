# Whole sign-off run

CHECKS := build/checks
CHECK_LOGS := $(CHECKS)/logs
CHECK_STATUS := $(CHECKS)/status
SIGNOFF_SLICE_OUT := build/signoff/hsd_slice
SIGNOFF_TOP_OUT := build/signoff/hsd_top
PYTHON ?= python3

# Own unzipped kit Liberty for the scripts
CHECK_KIT := $(CHECKS)/kit
CHECK_KIT_LIBS = $(foreach group,$(KIT_GROUPS),$(CHECK_KIT)/asap7sc7p5t_$(group).lib)

$(CHECK_KIT)/%.lib:
	@mkdir -p $(@D)
	@if [ -f $(KIT_DIR)/lib/NLDM/$*.lib.gz ]; then gunzip -c $(KIT_DIR)/lib/NLDM/$*.lib.gz > $@; \
	 else cp $(KIT_DIR)/lib/NLDM/$*.lib $@; fi

# Inputs that every check's stamp holds besides its own
# A step whose stamp matches keeps its last result, so a later session resumes the run where
# it stopped. The sign-off command's version and these rules are part of every stamp, and so is
# the list of open items, which decides between SIGNOFF OPEN and SIGNOFF FAIL.
SIGNOFF_COMMON_INPUTS = Makefile flow/signoff.mk signoff/pending $(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/models/*.v designs/*.json) \
  design.json

# Write a step's input hash to $(CHECK_STATUS)/NAME.new and keep its result when the stamp matches:
# $(call stamp,NAME,INPUTS,FLAGS)
define stamp
	mkdir -p $(CHECK_STATUS) $(CHECK_LOGS); \
	{ sha256sum $(2) $(SIGNOFF_COMMON_INPUTS) || echo missing; signoff --version 2>&1; echo '$(3)'; } 2>/dev/null | sha256sum \
	  > $(CHECK_STATUS)/$(1).new; \
	if cmp -s $(CHECK_STATUS)/$(1).new $(CHECK_STATUS)/$(1).hash && \
	   { [ -f $(CHECK_STATUS)/$(1).pass ] || [ -f $(CHECK_STATUS)/$(1).fail ]; }; then \
	  rm -f $(CHECK_STATUS)/$(1).new; \
	  echo "signoff: $(1) kept, inputs unchanged, last result $$(cd $(CHECK_STATUS) && ls $(1).pass $(1).fail 2>/dev/null | sed 's/.*\.//')"; \
	  exit 0; \
	fi; \
	rm -f $(CHECK_STATUS)/$(1).pass $(CHECK_STATUS)/$(1).fail $(CHECK_STATUS)/$(1).hash; \
	echo "signoff: $(1) reruns"
endef

# Run a check, log it and note its result without stopping the run: $(call record,NAME,COMMAND,INPUTS)
define record
	@$(call stamp,$(1),$(3)); \
	if $(2) > $(CHECK_LOGS)/$(1).log 2>&1; then touch $(CHECK_STATUS)/$(1).pass; echo "signoff: $(1) passed"; \
	 else touch $(CHECK_STATUS)/$(1).fail; echo "signoff: $(1) FAILED, last lines of $(CHECK_LOGS)/$(1).log:"; \
	 tail -n 8 $(CHECK_LOGS)/$(1).log; fi; \
	mv $(CHECK_STATUS)/$(1).new $(CHECK_STATUS)/$(1).hash
endef

# Run the sign-off command on a level; only a last line 'SIGNOFF PASS <level>: ...' passes:
# $(call verdict,NAME,CONFIG,OUT,INPUTS,FLAGS,CORES)
# FLAGS (--record, --release) are part of the step's stamp, since they change what it judges
# or writes. SIGNOFF_JOBS sets the command's cores, or SLICE_SIGNOFF_JOBS and TOP_SIGNOFF_JOBS a level's.
SIGNOFF_JOBS ?= 8
SLICE_SIGNOFF_JOBS ?= $(SIGNOFF_JOBS)
TOP_SIGNOFF_JOBS ?= $(SIGNOFF_JOBS)
SLICE_SIGNOFF_FLAGS ?=
TOP_SIGNOFF_FLAGS ?=
define verdict
	@$(call stamp,$(1),$(2) $(4),$(5)); \
	signoff run $(2) --out $(3) -j $(6) $(5) > $(CHECK_LOGS)/$(1).log 2>&1; \
	 if tail -n 1 $(CHECK_LOGS)/$(1).log | grep -q '^SIGNOFF PASS hsd_[a-z]*:'; then touch $(CHECK_STATUS)/$(1).pass; \
	   echo "signoff: $(1) passed"; \
	 else touch $(CHECK_STATUS)/$(1).fail; echo "signoff: $(1) FAILED: $$(tail -n 1 $(CHECK_LOGS)/$(1).log)"; fi; \
	mv $(CHECK_STATUS)/$(1).new $(CHECK_STATUS)/$(1).hash
endef

# Build both levels to GDS
# A failed build stops only the steps that need its layout, since make runs the steps with -k.
signoff-slice-build:
	@mkdir -p $(CHECK_STATUS)
	@rm -f $(CHECK_STATUS)/slice_build.pass
	$(MAKE) --no-print-directory gds views
	@touch $(CHECK_STATUS)/slice_build.pass

signoff-top-build: signoff-slice-build
	@rm -f $(CHECK_STATUS)/top_build.pass
	$(MAKE) --no-print-directory SLICE_VIEWS=real gds-top
	@touch $(CHECK_STATUS)/top_build.pass

# Sign-off command, one output folder a level
# The top's check of the levels reads the slice's run from its default folder, so each level
# keeps that folder.
SLICE_SIGNOFF_INPUTS = signoff/hsd_slice.limits.toml $(wildcard constraints/hsd_slice/*.sdc) $(SLICE)/synth.v \
  $(SLICE)/final.odb $(SLICE)/final.gds
TOP_SIGNOFF_INPUTS = signoff/hsd_top.limits.toml signoff/hsd_top_bumps.toml $(wildcard constraints/hsd_top/*.sdc) \
  $(TOP)/synth.v $(TOP)/final.odb $(TOP)/final.gds $(wildcard $(TOP)/views/*) $(SLICE)/final.gds \
  $(CHECK_STATUS)/slice_signoff.hash

signoff-slice-run: signoff-slice-build
	$(call verdict,slice_signoff,signoff/hsd_slice.toml,$(SIGNOFF_SLICE_OUT),$(SLICE_SIGNOFF_INPUTS),$(SLICE_SIGNOFF_FLAGS),$(SLICE_SIGNOFF_JOBS))

signoff-top-run: signoff-top-build signoff-slice-run
	$(call verdict,top_signoff,signoff/hsd_top.toml,$(SIGNOFF_TOP_OUT),$(TOP_SIGNOFF_INPUTS),$(TOP_SIGNOFF_FLAGS),$(TOP_SIGNOFF_JOBS))

# Own checks on the routed databases
signoff-slice-utilization: signoff-slice-build
	$(call record,slice_utilization,env LAYOUT=$(SLICE)/final.odb STAGE=routed $(OPENROAD) scripts/check_utilization.tcl,\
	  $(SLICE)/final.odb scripts/check_utilization.tcl flow/common/read_layout.tcl)

signoff-slice-slvt: signoff-slice-build
	$(call record,slice_slvt,tclsh scripts/check_slvt.tcl $(SLICE)/final.v,$(SLICE)/final.v scripts/check_slvt.tcl)

signoff-top-channels: signoff-top-build
	$(call record,top_channels,env CHANNELS_DB=$(TOP)/final.odb $(TOP_OPENROAD) scripts/check_channels.tcl,\
	  $(TOP)/final.odb scripts/check_channels.tcl)

signoff-top-slvt: signoff-top-build
	$(call record,top_slvt,tclsh scripts/check_slvt.tcl $(TOP)/final.v,$(TOP)/final.v scripts/check_slvt.tcl)

# Scan shift through every chain of each level's final netlist
SCAN_SHIFT = $(PYTHON) scripts/scan_shift.py --liberty '$(CHECK_KIT)/*_TT_*.lib' --model tb/models/fakeram_256x64.v \
  --hold scan_enable=1 --hold test_mode=1 --hold rst_n=1 --threads $(THREADS)

signoff-slice-scan: signoff-slice-build | $(CHECK_KIT_LIBS)
	$(call record,slice_scan,$(SCAN_SHIFT) --top hsd_slice --netlist $(SLICE)/final.v \
	  --order hsd_slice=$(SLICE)/scan_chains.txt --clock clk --work $(CHECKS)/slice_scan,\
	  scripts/scan_shift.py $(SLICE)/final.v $(SLICE)/scan_chains.txt)

signoff-top-scan: signoff-top-build | $(CHECK_KIT_LIBS)
	$(call record,top_scan,$(SCAN_SHIFT) --top hsd_top --netlist $(TOP)/final.v --netlist $(SLICE)/final.v \
	  --order hsd_slice=$(SLICE)/scan_chains.txt --order hsd_top=$(TOP)/scan_chains.txt \
	  --clock clk --clock axil_clk --hold axil_rst_n=1 --hold trst_n=0 --work $(CHECKS)/top_scan,\
	  scripts/scan_shift.py $(SLICE)/final.v $(SLICE)/scan_chains.txt $(TOP)/final.v $(TOP)/scan_chains.txt)

# Four-state run of the top after reset
# Icarus cannot elaborate a variable select of a multi-dimensional packed array (bank_xbar),
# so the slice is simulated as Yosys elaborates its RTL.
FOUR_STATE = $(PYTHON) scripts/four_state.py --model tb/models/fakeram_256x64.v \
  --liberty '$(CHECK_KIT)/asap7sc7p5t_SEQ_*_TT_*.lib'

signoff-four-state: | $(CHECK_KIT_LIBS)
	$(call record,four_state,$(FOUR_STATE) --design design.json --elaborate hsd_slice=designs/hsd_slice.json \
	  --work $(CHECKS)/four_state,\
	  scripts/four_state.py)

# Flat timing of the top with the slices' netlists, one session a mode and corner
FLAT_MODES := func bist shift
FLAT_CORNERS := ss ff
FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),signoff-flat-$(mode)-$(corner)))
FLAT_TIMING = env FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_REPORTS=$(CHECKS)/flat_timing KIT_LIB_DIR=$(CHECK_KIT) $(3) \
  sta -no_init -exit -threads $(THREADS) scripts/flat_timing.tcl

$(FLAT_RUNS): signoff-flat-%: signoff-slice-run signoff-top-run | $(CHECK_KIT_LIBS)
	$(call record,flat_$(subst -,_,$*),$(call FLAT_TIMING,$(word 1,$(subst -, ,$*)),$(if $(filter ss,$(word 2,$(subst -, ,$*))),SS,FF),\
	  FLAT_TOP_OUT=$(SIGNOFF_TOP_OUT) FLAT_BLOCK_OUT=$(SIGNOFF_SLICE_OUT)),\
	  scripts/flat_timing.tcl $(CHECK_STATUS)/slice_signoff.hash $(CHECK_STATUS)/top_signoff.hash)

# Each of these scripts on the inputs that it must fail
BAD_INPUTS := scan_broken_chain scan_stuck_enable scan_long_chain scan_mixed_clock four_state_x flat_timing_tight \
  flat_timing_open flat_timing_slew handoff_unlisted
BAD_scan_broken_chain = $(SCAN_SHIFT) --top scan_pair --netlist tests/cases/scan_broken_chain/netlist.v \
  --order scan_pair=tests/cases/scan_broken_chain/scan_chains.txt --clock clk --work $(CHECKS)/scan_broken_chain
BAD_scan_stuck_enable = $(SCAN_SHIFT) --top scan_pair --netlist tests/cases/scan_stuck_enable/netlist.v \
  --order scan_pair=tests/cases/scan_stuck_enable/scan_chains.txt --clock clk --work $(CHECKS)/scan_stuck_enable
BAD_scan_long_chain = $(SCAN_SHIFT) --top scan_long --netlist tests/cases/scan_long_chain/netlist.v --clock clk \
  --work $(CHECKS)/scan_long_chain
BAD_scan_mixed_clock = $(SCAN_SHIFT) --top scan_pair --netlist tests/cases/scan_mixed_clock/netlist.v \
  --order scan_pair=tests/cases/scan_mixed_clock/scan_chains.txt --clock clk --clock axil_clk \
  --work $(CHECKS)/scan_mixed_clock
BAD_four_state_x = $(FOUR_STATE) --design tests/cases/four_state_x/design.json --control start_ready \
  --control done_valid --work $(CHECKS)/four_state_x
BAD_flat_timing_tight = $(call FLAT_TIMING,func,SS,FLAT_TOP=tiny_top FLAT_BLOCK=tiny_block \
  FLAT_SDC=tests/cases/flat_timing_tight/func.sdc FLAT_TOP_OUT=tests/cases/flat_timing_tight/top \
  FLAT_BLOCK_OUT=tests/cases/flat_timing_tight/block FLAT_REPORTS=$(CHECKS)/flat_timing_tight)
BAD_flat_timing_open = $(call FLAT_TIMING,func,SS,FLAT_TOP=tiny_top FLAT_BLOCK=tiny_block \
  FLAT_SDC=tests/cases/flat_timing_open/func.sdc FLAT_TOP_OUT=tests/cases/flat_timing_open/top \
  FLAT_BLOCK_OUT=tests/cases/flat_timing_tight/block FLAT_REPORTS=$(CHECKS)/flat_timing_open)
BAD_flat_timing_slew = $(call FLAT_TIMING,func,SS,FLAT_TOP=tiny_top FLAT_BLOCK=tiny_block \
  FLAT_SDC=tests/cases/flat_timing_slew/func.sdc FLAT_TOP_OUT=tests/cases/flat_timing_slew/top \
  FLAT_BLOCK_OUT=tests/cases/flat_timing_tight/block FLAT_REPORTS=$(CHECKS)/flat_timing_slew)

BAD_handoff_unlisted = tclsh flow/handoff/manifest.tcl tests/cases/handoff_unlisted \
  tests/cases/handoff_unlisted/hsd_slice/hsd_slice.lef

# The failure that each bad input must give
EXPECT_scan_broken_chain := FAIL chain 1 is broken: the chain ends on the constant 0
EXPECT_scan_stuck_enable := FAIL chain 1: .* bits wrong
EXPECT_scan_long_chain := FAIL chain 0 holds 1001 flops, more than 1000
EXPECT_scan_mixed_clock := FAIL chain 0 mixes clocks: 3 flops on clk, 1 on axil_clk
EXPECT_four_state_x := FAIL done_valid unknown
EXPECT_flat_timing_tight := FAIL func_ss: setup slack
EXPECT_flat_timing_open := FAIL func_ss: 1 unconstrained endpoints
EXPECT_flat_timing_slew := FAIL func_ss: 2 pins over their slew limit, worst u_block_0/input1/A
EXPECT_handoff_unlisted := FAIL tests/cases/handoff_unlisted/hsd_slice/notes.txt is not a hand-off view

check-signoff-scripts: | $(CHECK_KIT_LIBS)
	@mkdir -p $(CHECK_LOGS)
	@rm -f $(CHECK_LOGS)/bad_inputs.missed
	@$(foreach case,$(BAD_INPUTS),echo "check-signoff-scripts: $(case)"; \
	  if $(BAD_$(case)) > $(CHECK_LOGS)/$(case).log 2>&1; then \
	    echo "check-signoff-scripts: $(case) passed a bad input"; touch $(CHECK_LOGS)/bad_inputs.missed; \
	  elif ! grep -q "$(EXPECT_$(case))" $(CHECK_LOGS)/$(case).log; then \
	    echo "check-signoff-scripts: $(case) failed without '$(EXPECT_$(case))'"; touch $(CHECK_LOGS)/bad_inputs.missed; \
	  else grep -m 1 "$(EXPECT_$(case))" $(CHECK_LOGS)/$(case).log; fi;)
	@if [ -f $(CHECK_LOGS)/bad_inputs.missed ]; then exit 1; fi
	@echo "check-signoff-scripts: every script failed on its bad inputs"

signoff-check-scripts: | $(CHECK_KIT_LIBS)
	$(call record,check_scripts,$(MAKE) --no-print-directory check-signoff-scripts,\
	  $(wildcard scripts/*) $(shell find tests/cases -type f 2>/dev/null))

# Every step, then the summary
SIGNOFF_STEPS = signoff-slice-run signoff-top-run signoff-slice-utilization signoff-slice-slvt signoff-top-channels \
  signoff-top-slvt signoff-slice-scan signoff-top-scan signoff-four-state $(FLAT_RUNS) signoff-check-scripts
SIGNOFF_RESULTS := slice_build top_build slice_signoff top_signoff slice_utilization slice_slvt top_channels top_slvt \
  slice_scan top_scan four_state $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat_$(mode)_$(corner))) \
  check_scripts

signoff-steps: $(SIGNOFF_STEPS)

signoff:
	-$(MAKE) --no-print-directory -k signoff-steps
	@failed=0; \
	for result in $(SIGNOFF_RESULTS); do \
	  if [ -f $(CHECK_STATUS)/$$result.pass ]; then echo "signoff: $$result PASS"; \
	  elif [ -f $(CHECK_STATUS)/$$result.fail ]; then echo "signoff: $$result FAIL"; failed=$$((failed + 1)); \
	  else echo "signoff: $$result FAIL, stopped or not run"; failed=$$((failed + 1)); fi; \
	done; \
	if [ $$failed -gt 0 ]; then echo "signoff: $$failed of $(words $(SIGNOFF_RESULTS)) steps failed"; exit 1; fi; \
	echo "signoff: every level and script passed"

.PHONY: signoff signoff-steps signoff-slice-build signoff-top-build signoff-slice-run signoff-top-run \
  signoff-slice-utilization signoff-slice-slvt signoff-top-channels signoff-top-slvt signoff-slice-scan \
  signoff-top-scan signoff-four-state $(FLAT_RUNS) check-signoff-scripts signoff-check-scripts
