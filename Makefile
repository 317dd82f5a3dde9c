# Harmonic-sum detector implementation

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place

export FLOW_HOME ?= /opt/orfs/flow
KIT_DIR := $(FLOW_HOME)/platforms/asap7
THREADS := 6
OPENROAD := openroad -no_init -exit -threads $(THREADS)
PYTHON_EXE ?= python3
TIMED = /usr/bin/time -f "$(@F) %e s" -a -o $(LOGS)/runtimes.txt

# Slice build area
SLICE := build/hsd_slice
export KIT_LIB_DIR := $(SLICE)/kit
LOGS := $(SLICE)/logs

# Slice RTL, from the design description when it exists
SLICE_JSON := designs/hsd_slice.json
ifneq ($(wildcard $(SLICE_JSON)),)
SLICE_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(SLICE_JSON)"))["files"]))')
else
SLICE_RTL ?= rtl/clock_gate.sv rtl/bank_ram.sv rtl/addr_gen.sv rtl/bank_xbar.sv rtl/adder_tree.sv \
             rtl/norm_threshold.sv rtl/ranker.sv rtl/hsd_slice.sv
endif

SLICE_SDC := $(wildcard constraints/hsd_slice/*.sdc)
FLOW_COMMON := flow/common/kit.tcl flow/slice/config.tcl

# Kit Liberty, unzipped at run time
KIT_GROUPS := $(foreach vt,L R SL,$(foreach corner,SS FF TT,\
  INVBUF_$(vt)VT_$(corner)_nldm_220122 SIMPLE_$(vt)VT_$(corner)_nldm_211120 \
  AO_$(vt)VT_$(corner)_nldm_211120 OA_$(vt)VT_$(corner)_nldm_211120 SEQ_$(vt)VT_$(corner)_nldm_220123))
KIT_LIBS := $(foreach group,$(KIT_GROUPS),$(KIT_LIB_DIR)/asap7sc7p5t_$(group).lib)

$(KIT_LIB_DIR)/%.lib:
	@mkdir -p $(@D)
	@if [ -f $(KIT_DIR)/lib/NLDM/$*.lib.gz ]; then gunzip -c $(KIT_DIR)/lib/NLDM/$*.lib.gz > $@; \
	 else cp $(KIT_DIR)/lib/NLDM/$*.lib $@; fi

kit: $(KIT_LIBS)

# A stage's stamp holds the hash of its inputs, so its date moves only when their content changes.
# A stage whose inputs are unchanged but whose product is missing or older than its stamp was
# cut short last time: it reruns, and says so. A recipe that fails loses its product.
.DELETE_ON_ERROR:
define input_hash
	@mkdir -p $(@D)
	@{ sha256sum $(1) || echo missing; echo '$(2)'; } | sha256sum > $@.new
	@if ! cmp -s $@.new $@; then mv $@.new $@; echo "$(basename $@): reruns, inputs changed"; \
	 elif [ -z '$(3)' ] || [ '$(3)' -nt $@ ]; then rm -f $@.new; echo "$(basename $@): kept, inputs unchanged"; \
	 else rm -f $@.new; echo "$(basename $@): reruns, inputs unchanged but its last run did not finish"; fi
endef

SYNTH_INPUTS := $(SLICE_RTL) flow/slice/synth.tcl flow/common/synth.tcl $(FLOW_COMMON)
FLOORPLAN_INPUTS := $(SLICE)/synth.v flow/slice/floorplan.tcl flow/slice/macros.tcl flow/slice/pins.tcl $(FLOW_COMMON)
PDN_INPUTS := $(SLICE)/floorplan.odb flow/slice/pdn.tcl $(FLOW_COMMON)
GLOBAL_PLACE_INPUTS := $(SLICE)/pdn.odb flow/slice/global_place.tcl $(SLICE_SDC) $(FLOW_COMMON)
PLACE_INPUTS := $(SLICE)/global_place.odb flow/slice/place.tcl flow/common/place.tcl $(SLICE_SDC) $(FLOW_COMMON)
BACK_END := flow/slice/back_end.tcl flow/slice/corners.tcl flow/common/corners.tcl
SCAN_INPUTS := $(SLICE)/place.odb flow/slice/scan.tcl flow/common/scan.tcl $(SLICE_SDC) $(FLOW_COMMON) $(BACK_END)
CTS_INPUTS := $(SLICE)/scan.odb flow/slice/cts.tcl flow/common/cts.tcl $(SLICE_SDC) $(FLOW_COMMON) $(BACK_END)
GLOBAL_ROUTE_INPUTS := $(SLICE)/cts.odb flow/slice/global_route.tcl flow/common/global_route.tcl $(SLICE_SDC) \
  $(FLOW_COMMON) $(BACK_END)
ROUTE_INPUTS := $(SLICE)/global_route.odb flow/slice/route.tcl flow/common/route.tcl $(SLICE_SDC) $(FLOW_COMMON) $(BACK_END)
GDS_INPUTS := $(SLICE)/final.def flow/common/gds.py $(KIT_DIR)/KLayout/asap7.lyt
ABSTRACT_INPUTS := $(SLICE)/final.odb $(SLICE)/final.spef flow/slice/abstract.tcl flow/slice/timing_model.tcl \
  flow/slice/view_ocv.py \
  $(SLICE_SDC) $(FLOW_COMMON) $(BACK_END)
ECO_INPUTS := $(SLICE)/route.odb $(SLICE)/route.spef flow/slice/eco.tcl flow/slice/eco_list.tcl flow/common/route.tcl \
  flow/common/eco.tcl $(SLICE_SDC) $(FLOW_COMMON) $(BACK_END)

$(SLICE)/synth.hash: FORCE
	$(call input_hash,$(SYNTH_INPUTS),$(SLICE_RTL),$(SLICE)/synth.v)
$(SLICE)/floorplan.hash: $(FLOORPLAN_INPUTS) FORCE
	$(call input_hash,$(FLOORPLAN_INPUTS),,$(SLICE)/floorplan.odb)
$(SLICE)/pdn.hash: $(PDN_INPUTS) FORCE
	$(call input_hash,$(PDN_INPUTS),,$(SLICE)/pdn.odb)
$(SLICE)/global_place.hash: $(GLOBAL_PLACE_INPUTS) FORCE
	$(call input_hash,$(GLOBAL_PLACE_INPUTS),,$(SLICE)/global_place.odb)
$(SLICE)/place.hash: $(PLACE_INPUTS) FORCE
	$(call input_hash,$(PLACE_INPUTS),,$(SLICE)/place.odb)
$(SLICE)/scan.hash: $(SCAN_INPUTS) FORCE
	$(call input_hash,$(SCAN_INPUTS),,$(SLICE)/scan.odb)
$(SLICE)/cts.hash: $(CTS_INPUTS) FORCE
	$(call input_hash,$(CTS_INPUTS),,$(SLICE)/cts.odb)
$(SLICE)/global_route.hash: $(GLOBAL_ROUTE_INPUTS) FORCE
	$(call input_hash,$(GLOBAL_ROUTE_INPUTS),,$(SLICE)/global_route.odb)
$(SLICE)/route.hash: $(ROUTE_INPUTS) FORCE
	$(call input_hash,$(ROUTE_INPUTS),,$(SLICE)/route.odb)
$(SLICE)/gds.hash: $(GDS_INPUTS) FORCE
	$(call input_hash,$(GDS_INPUTS),,$(SLICE)/final.gds)
$(SLICE)/abstract.hash: $(ABSTRACT_INPUTS) FORCE
	$(call input_hash,$(ABSTRACT_INPUTS),,$(SLICE)/views/hsd_slice.lef)
$(SLICE)/eco.hash: $(ECO_INPUTS) FORCE
	$(call input_hash,$(ECO_INPUTS),,$(SLICE)/final.odb)

# Synthesis. ABC gets a fresh temporary folder each run, so that it never reuses a merged
# Liberty that another run left in its cache.
$(SLICE)/synth.v: $(SLICE)/synth.hash | $(KIT_LIBS)
	@mkdir -p $(LOGS)
	rm -rf $(SLICE)/tmp && mkdir -p $(SLICE)/tmp
	RTL_FILES="$(SLICE_RTL)" TMPDIR=$(SLICE)/tmp $(TIMED) yosys -c flow/slice/synth.tcl -l $(LOGS)/synth.log > /dev/null
	@tail -n 40 $(SLICE)/reports/synth_stat.txt

# Layout stages
$(SLICE)/floorplan.odb: $(SLICE)/floorplan.hash | $(KIT_LIBS)
	@mkdir -p $(LOGS)
	$(TIMED) $(OPENROAD) -log $(LOGS)/floorplan.log flow/slice/floorplan.tcl

$(SLICE)/pdn.odb: $(SLICE)/pdn.hash | $(KIT_LIBS)
	$(TIMED) $(OPENROAD) -log $(LOGS)/pdn.log flow/slice/pdn.tcl

$(SLICE)/global_place.odb: $(SLICE)/global_place.hash | $(KIT_LIBS)
	$(TIMED) $(OPENROAD) -log $(LOGS)/global_place.log flow/slice/global_place.tcl

$(SLICE)/place.odb: $(SLICE)/place.hash | $(KIT_LIBS)
	$(TIMED) $(OPENROAD) -log $(LOGS)/place.log flow/slice/place.tcl

# Scan, clock tree and routing. Global routing writes its database only when it has no
# overflow and setup is within the limit that detailed routing can recover.
$(SLICE)/scan.odb: $(SLICE)/scan.hash | $(KIT_LIBS)
	$(TIMED) $(OPENROAD) -log $(LOGS)/scan.log flow/slice/scan.tcl > /dev/null
	@grep "^scan: chain\|^scan: wrote" $(LOGS)/scan.log

$(SLICE)/cts.odb: $(SLICE)/cts.hash | $(KIT_LIBS)
	$(TIMED) $(OPENROAD) -log $(LOGS)/cts.log flow/slice/cts.tcl > /dev/null
	@cat $(SLICE)/reports/cts_summary.txt

$(SLICE)/global_route.odb: $(SLICE)/global_route.hash | $(KIT_LIBS)
	$(TIMED) $(OPENROAD) -log $(LOGS)/global_route.log flow/slice/global_route.tcl > /dev/null
	@cat $(SLICE)/reports/global_route_summary.txt

$(SLICE)/route.odb: $(SLICE)/route.hash | $(KIT_LIBS)
	$(TIMED) $(OPENROAD) -log $(LOGS)/route.log flow/slice/route.tcl > /dev/null
	@cat $(SLICE)/reports/route_summary.txt

$(SLICE)/route.def $(SLICE)/route.v $(SLICE)/route.spef: $(SLICE)/route.odb

# Timing ECO on the routed slice, which gives the hand-off database even when it has
# nothing to fix
$(SLICE)/final.odb: $(SLICE)/eco.hash | $(KIT_LIBS)
	$(TIMED) $(OPENROAD) -log $(LOGS)/eco.log flow/slice/eco.tcl > /dev/null
	@cat $(SLICE)/reports/eco_summary.txt

$(SLICE)/final.def $(SLICE)/final.v $(SLICE)/final.spef: $(SLICE)/final.odb

# GDS, streamed from the DEF with the kit's cells as instances and the bank as a black box
GDS_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(KIT_DIR)/lef/fakeram_256x64.lef
GDS_CELLS := $(foreach vt,L R SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(SLICE)/final.gds: $(SLICE)/gds.hash
	$(TIMED) $(PYTHON_EXE) flow/common/gds.py hsd_slice $(SLICE)/final.def $@ $(KIT_DIR)/KLayout/asap7.lyt \
	  "$(GDS_LEFS)" "$(GDS_CELLS)" fakeram_256x64 > $(LOGS)/gds.log 2>&1
	@grep "^gds:" $(LOGS)/gds.log

# Hand-off views from the final slice, one corner a session
$(SLICE)/views/hsd_slice.lef: $(SLICE)/abstract.hash | $(KIT_LIBS)
	$(TIMED) $(OPENROAD) -log $(LOGS)/abstract_lef.log flow/slice/abstract.tcl
	CORNER=SS $(TIMED) $(OPENROAD) -log $(LOGS)/abstract_ss.log flow/slice/timing_model.tcl
	CORNER=FF $(TIMED) $(OPENROAD) -log $(LOGS)/abstract_ff.log flow/slice/timing_model.tcl
	CORNER=TT $(TIMED) $(OPENROAD) -log $(LOGS)/abstract_tt.log flow/slice/timing_model.tcl

$(SLICE)/views/hsd_slice_ss.lib $(SLICE)/views/hsd_slice_tt.lib $(SLICE)/views/hsd_slice_ff.lib \
  $(SLICE)/views/hsd_slice_ss_min.lib $(SLICE)/views/hsd_slice_tt_min.lib $(SLICE)/views/hsd_slice_ff_min.lib: \
  $(SLICE)/views/hsd_slice.lef

# Routed picture from the GDS
runs/hsd_slice_route.png: $(SLICE)/final.gds flow/common/route_image.py
	$(PYTHON_EXE) flow/common/route_image.py $< $@ 480 M3,M4,M5,M6

# IR drop picture from the last whole sign-off run, VDD at the typical corner's 0.7 V
runs/hsd_slice_ir.png: build/signoff/hsd_slice/ir/VDD.voltage.csv build/signoff/hsd_slice/ir/VSS.voltage.csv \
  flow/common/ir_image.py
	$(PYTHON_EXE) flow/common/ir_image.py --vdd $(word 1,$^) --vss $(word 2,$^) --limit 1.0 --width 600 \
	  --title "hsd_slice at 1.25 x virus power (sign-off drop x 1.25)" $@

# Supply feed points where the top's via stacks land on the slice's M6 pins
power-sources: $(SLICE)/views/hsd_slice.lef | $(KIT_LIBS)
	$(OPENROAD) -log $(LOGS)/power_sources.log flow/slice/power_sources.tcl > /dev/null
	@grep "^power_sources:" $(LOGS)/power_sources.log

$(SLICE)/place.png: $(SLICE)/place.odb flow/common/layout_image.py flow/common/picture.py
	$(PYTHON_EXE) flow/common/layout_image.py $(SLICE)/reports/place_boxes.txt $@ 600

synth: $(SLICE)/synth.v
floorplan: $(SLICE)/floorplan.odb
pdn: $(SLICE)/pdn.odb
global-place: $(SLICE)/global_place.odb
place: $(SLICE)/place.odb $(SLICE)/place.png
scan: $(SLICE)/scan.odb
cts: $(SLICE)/cts.odb
global-route: $(SLICE)/global_route.odb
route: $(SLICE)/route.odb
gds: $(SLICE)/final.gds
route-image: runs/hsd_slice_route.png
ir-image: runs/hsd_slice_ir.png
views: $(SLICE)/views/hsd_slice.lef
abstract: views
eco: $(SLICE)/final.odb

# Own checks on the built slice
check-slice: $(SLICE)/place.odb
	tclsh scripts/check_slvt.tcl $(SLICE)/place.v
	LAYOUT=$(SLICE)/place.odb STAGE=placed $(OPENROAD) scripts/check_utilization.tcl
	LAYOUT=$(SLICE)/place.odb $(OPENROAD) scripts/check_floorplan.tcl

# Continuous integration: the slice through global placement
ci-slice: $(SLICE)/global_place.odb
	for mode in func bist shift; do \
	  MODE=$$mode $(OPENROAD) -log $(LOGS)/check_$$mode.log flow/slice/check_constraints.tcl || exit 1; \
	done
	$(OPENROAD) -log $(LOGS)/check_layout.log flow/slice/check_layout.tcl
	LAYOUT=$(SLICE)/floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl
	tclsh scripts/check_slvt.tcl $(SLICE)/synth.v

# Own checks, each on an input that must fail
check-scripts:
	@mkdir -p $(LOGS)
	@for run in "tclsh scripts/check_slvt.tcl tests/cases/bad_slvt/netlist.v" \
	            "env LAYOUT=tests/cases/bad_utilization/slice.def STAGE=placed $(OPENROAD) scripts/check_utilization.tcl" \
	            "env LAYOUT=tests/cases/bad_utilization_routed/slice.def STAGE=routed $(OPENROAD) scripts/check_utilization.tcl" \
	            "env LAYOUT=tests/cases/bad_floorplan/slice.def $(OPENROAD) scripts/check_floorplan.tcl"; do \
	  echo "check-scripts: $$run"; \
	  if $$run > $(LOGS)/check_scripts.log 2>&1; then echo "check-scripts: a bad input passed"; exit 1; fi; \
	  grep FAIL $(LOGS)/check_scripts.log | head -n 3; \
	done
	@echo "check-scripts: every check failed on its bad input"

# Early sign-off on the placed slice
early-slice: $(SLICE)/place.odb
	signoff run signoff/hsd_slice.toml --early $(SLICE)/place.odb --out $(SLICE)/early

clean-slice:
	rm -rf $(SLICE)

.PHONY: FORCE kit synth floorplan pdn global-place place scan cts global-route route eco gds views abstract \
  route-image ir-image power-sources check-slice ci-slice check-scripts early-slice clean-slice

-include flow/top.mk
-include flow/ci.mk
-include flow/signoff.mk
-include flow/handoff.mk
