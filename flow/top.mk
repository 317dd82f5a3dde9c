# Top level

TOP := build/hsd_top
TOP_LOGS := $(TOP)/logs
TOP_OPENROAD := openroad -no_init -exit -threads 1
TOP_FLOW := flow/common/kit.tcl flow/top/config.tcl

# Top RTL: every file but the slice's own, since the top reads the slice as
# a black box from its timing view; the wrappers and the stream register are
# shared
TOP_SHARED := rtl/clock_gate.sv rtl/sync_2ff.sv rtl/reset_sync.sv rtl/stream_register.sv
TOP_RTL ?= $(sort $(filter-out $(SLICE_RTL),$(wildcard rtl/*.sv)) $(filter $(TOP_SHARED),$(wildcard rtl/*.sv)))
TOP_SDC := $(wildcard constraints/hsd_top/*.sdc)

# Slice views: the slice flow's own once it has written them, else
# provisional ones from the planned outline (make SLICE_VIEWS=provisional or
# real). Until the slice flow writes a typical view, the provisional one
# stands in for it.
SLICE_REAL_VIEWS := $(addprefix $(SLICE)/views/,hsd_slice.lef hsd_slice_ss.lib hsd_slice_ff.lib hsd_slice_ss_min.lib \
  hsd_slice_ff_min.lib)
SLICE_VIEWS ?= $(if $(filter-out $(wildcard $(SLICE_REAL_VIEWS)),$(SLICE_REAL_VIEWS)),provisional,real)
ifeq ($(SLICE_VIEWS),real)
TOP_VIEW_FILES := $(SLICE_REAL_VIEWS) $(firstword $(wildcard $(SLICE)/views/hsd_slice_tt.lib) $(TOP)/provisional/hsd_slice_tt.lib) \
  $(firstword $(wildcard $(SLICE)/views/hsd_slice_tt_min.lib) $(TOP)/provisional/hsd_slice_tt_min.lib)
else
TOP_VIEW_FILES := $(addprefix $(TOP)/provisional/,hsd_slice.lef hsd_slice_ss.lib hsd_slice_tt.lib hsd_slice_ff.lib \
  hsd_slice_ss_min.lib hsd_slice_tt_min.lib hsd_slice_ff_min.lib)
endif
TOP_VIEW_DEPS := $(filter $(TOP)/provisional/%,$(TOP_VIEW_FILES))
TOP_COPIES := $(addprefix $(TOP)/views/,hsd_slice.lef hsd_slice_ss.lib hsd_slice_tt.lib hsd_slice_ff.lib \
  hsd_slice_ss_min.lib hsd_slice_tt_min.lib hsd_slice_ff_min.lib)

# Own unzipped kit Liberty, so that cleaning the slice cannot remove it
# from under a top run
TOP_KIT := $(TOP)/kit
TOP_KIT_LIBS := $(foreach group,$(KIT_GROUPS),$(TOP_KIT)/asap7sc7p5t_$(group).lib)
TOP_RUN := SLICE_VIEWS_DIR=$(TOP)/views KIT_LIB_DIR=$(TOP_KIT)
# Each stage's wall time, appended to the top's runtimes.txt
TOP_TIMED = /usr/bin/time -f "$(@F) %e s" -a -o $(TOP_LOGS)/runtimes.txt

$(TOP_KIT)/%.lib:
	@mkdir -p $(@D)
	@if [ -f $(KIT_DIR)/lib/NLDM/$*.lib.gz ]; then gunzip -c $(KIT_DIR)/lib/NLDM/$*.lib.gz > $@; \
	 else cp $(KIT_DIR)/lib/NLDM/$*.lib $@; fi

$(TOP)/provisional/hsd_slice.lef: flow/top/slice_views.tcl
	tclsh flow/top/slice_views.tcl $(TOP)/provisional

$(TOP)/provisional/hsd_slice_ss.lib $(TOP)/provisional/hsd_slice_tt.lib $(TOP)/provisional/hsd_slice_ff.lib \
  $(TOP)/provisional/hsd_slice_ss_min.lib $(TOP)/provisional/hsd_slice_tt_min.lib \
  $(TOP)/provisional/hsd_slice_ff_min.lib: $(TOP)/provisional/hsd_slice.lef

# Copy the chosen views at synthesis, so that a slice rebuild during a top
# run cannot change them under a later stage. The copy of the abstract becomes
# the top's routing view: its obstructions on M2 to M6 are merged into the
# area that the top blocks over each slice anyway (flow/top/routing_view.py).
$(TOP)/views.hash: FORCE | $(TOP_VIEW_DEPS)
	$(call input_hash,$(TOP_VIEW_FILES) flow/top/routing_view.py flow/top/config.tcl,$(SLICE_VIEWS),$(TOP)/views/hsd_slice.lef)
$(TOP)/views/hsd_slice.lef: $(TOP)/views.hash
	@mkdir -p $(@D)
	cp $(TOP_VIEW_FILES) $(@D)/
	$(PYTHON_EXE) flow/top/routing_view.py $@ flow/top/config.tcl
	@echo "views-top: $(SLICE_VIEWS) slice views: $(TOP_VIEW_FILES)"

# Back-end settings and timing sessions of the stages after placement
TOP_BACK_END := flow/top/back_end.tcl flow/top/corners.tcl flow/common/corners.tcl

# The slice's own GDS when it exists; else the top streams the slice as a black box
TOP_SLICE_GDS := $(wildcard $(SLICE)/final.gds)

# Stage stamps
$(TOP)/synth.hash: $(TOP)/views/hsd_slice.lef FORCE
	$(call input_hash,$(TOP_RTL) flow/top/synth.tcl flow/common/synth.tcl $(TOP_FLOW) $(TOP_COPIES),$(TOP_RTL),$(TOP)/synth.v)
$(TOP)/floorplan.hash: $(TOP)/synth.v FORCE
	$(call input_hash,$(TOP)/synth.v flow/top/floorplan.tcl flow/top/corridors.tcl flow/top/pin_order.tcl doc/interface.rst $(TOP_FLOW) $(TOP_COPIES),,$(TOP)/floorplan.odb)
$(TOP)/pdn.hash: $(TOP)/floorplan.odb FORCE
	$(call input_hash,$(TOP)/floorplan.odb flow/top/pdn.tcl flow/top/grid.tcl flow/top/corridors.tcl $(TOP_FLOW),,$(TOP)/pdn.odb)
$(TOP)/hotspot.hash: $(TOP)/pdn.odb FORCE
	$(call input_hash,$(TOP)/pdn.odb flow/top/hotspot.tcl flow/top/grid_shapes.tcl flow/top/grid.tcl flow/top/corridors.tcl $(TOP_FLOW),,$(TOP)/hotspot.odb)
$(TOP)/place.hash: $(TOP)/hotspot.odb FORCE
	$(call input_hash,$(TOP)/hotspot.odb flow/top/place.tcl flow/common/place.tcl flow/top/global_router.tcl $(TOP_SDC) $(TOP_FLOW) $(TOP_COPIES),,$(TOP)/place.odb)
$(TOP)/scan.hash: $(TOP)/place.odb FORCE
	$(call input_hash,$(TOP)/place.odb flow/top/scan.tcl flow/common/scan.tcl $(TOP_SDC) $(TOP_FLOW) $(TOP_BACK_END) $(TOP_COPIES),,$(TOP)/scan.odb)
$(TOP)/cts.hash: $(TOP)/scan.odb FORCE
	$(call input_hash,$(TOP)/scan.odb flow/top/cts.tcl flow/top/clock_tree.tcl flow/common/cts.tcl $(TOP_SDC) $(TOP_FLOW) $(TOP_BACK_END) $(TOP_COPIES),,$(TOP)/cts.odb)
$(TOP)/global_route.hash: $(TOP)/cts.odb FORCE
	$(call input_hash,$(TOP)/cts.odb flow/top/global_route.tcl flow/common/global_route.tcl flow/top/global_router.tcl \
	  flow/top/moves.tcl flow/top/reconnect.tcl $(TOP_SDC) $(TOP_FLOW) \
	  $(TOP_BACK_END) $(TOP_COPIES),,$(TOP)/global_route.odb)
$(TOP)/route.hash: $(TOP)/global_route.odb FORCE
	$(call input_hash,$(TOP)/global_route.odb flow/top/route.tcl flow/common/route.tcl $(TOP_SDC) $(TOP_FLOW) $(TOP_BACK_END) $(TOP_COPIES),,$(TOP)/route.odb)
$(TOP)/eco.hash: $(TOP)/route.odb FORCE
	$(call input_hash,$(TOP)/route.odb $(TOP)/route.spef flow/top/eco.tcl flow/top/eco_session.tcl flow/top/eco_second.tcl \
	  flow/top/eco_vt.tcl flow/top/eco_list.tcl flow/top/clock_tree.tcl flow/top/vt_swap.tcl \
	  flow/top/corridor_drive.tcl flow/top/reconnect.tcl flow/top/global_router.tcl \
	  flow/common/route.tcl flow/common/eco.tcl $(TOP_SDC) $(TOP_FLOW) $(TOP_BACK_END) $(TOP_COPIES),,$(TOP)/final.odb)
$(TOP)/gds.hash: $(TOP)/final.def FORCE
	$(call input_hash,$(TOP)/final.def flow/common/gds.py $(KIT_DIR)/KLayout/asap7.lyt $(TOP_SLICE_GDS),$(TOP_SLICE_GDS),$(TOP)/final.gds)

# Synthesis. Each run gets a fresh temporary folder, because ABC crashes
# ("ABC failed with status B") on a merged Liberty that an earlier run
# cached there.
$(TOP)/synth.v: $(TOP)/synth.hash | $(TOP_KIT_LIBS)
	@mkdir -p $(TOP_LOGS)
	rm -rf $(TOP)/tmp && mkdir -p $(TOP)/tmp
	RTL_FILES="$(TOP_RTL)" $(TOP_RUN) TMPDIR=$(TOP)/tmp $(TOP_TIMED) yosys -c flow/top/synth.tcl -l $(TOP_LOGS)/synth.log > /dev/null
	@grep -A5 "design hierarchy" $(TOP)/reports/synth_stat.txt | tail -n 1
	@grep "Chip area for top module" $(TOP)/reports/synth_stat.txt

# Floorplan, pins and taps, then the power grid
$(TOP)/floorplan.odb: $(TOP)/floorplan.hash | $(TOP_KIT_LIBS)
	@mkdir -p $(TOP_LOGS)
	$(TOP_RUN) $(TOP_TIMED) $(TOP_OPENROAD) -log $(TOP_LOGS)/floorplan.log flow/top/floorplan.tcl > /dev/null
	@grep "^floorplan: die\|^pin_order: [0-9]" $(TOP_LOGS)/floorplan.log

$(TOP)/pdn.odb: $(TOP)/pdn.hash | $(TOP_KIT_LIBS)
	$(TOP_RUN) $(TOP_TIMED) $(TOP_OPENROAD) -log $(TOP_LOGS)/pdn.log flow/top/pdn.tcl > /dev/null
	@grep "^pdn:" $(TOP_LOGS)/pdn.log

# Hot-spot fixes on the grid, with the shapes that they add
$(TOP)/hotspot.odb: $(TOP)/hotspot.hash | $(TOP_KIT_LIBS)
	$(TOP_RUN) $(TOP_TIMED) $(TOP_OPENROAD) -log $(TOP_LOGS)/hotspot.log flow/top/hotspot.tcl > /dev/null
	@grep "^hotspot:" $(TOP_LOGS)/hotspot.log

$(TOP)/hotspot_shapes.txt: $(TOP)/hotspot.odb

# Bump feed points for sign-off
signoff/hsd_top_bumps.toml: $(TOP)/pdn.odb flow/top/bumps.tcl
	$(TOP_RUN) $(TOP_OPENROAD) -log $(TOP_LOGS)/bumps.log flow/top/bumps.tcl > /dev/null
	@grep "^bumps:" $(TOP_LOGS)/bumps.log
	signoff validate signoff/hsd_top.toml

# Placement and its picture
$(TOP)/place.odb: $(TOP)/place.hash | $(TOP_KIT_LIBS)
	$(TOP_RUN) $(TOP_TIMED) $(TOP_OPENROAD) -log $(TOP_LOGS)/place.log flow/top/place.tcl > /dev/null
	@cat $(TOP)/reports/place_summary.txt

$(TOP)/place.png: $(TOP)/place.odb flow/common/layout_image.py flow/common/picture.py
	$(PYTHON_EXE) flow/common/layout_image.py $(TOP)/reports/place_boxes.txt $@ 800

# Overflow picture of the placement's global route
$(TOP)/congestion.png: $(TOP)/place.odb flow/top/congestion_image.py flow/common/picture.py
	$(PYTHON_EXE) flow/top/congestion_image.py $(TOP)/reports/place_congestion.rpt $(TOP)/reports/place_boxes.txt \
	  $(TOP)/reports/floorplan.txt $@ 800

# Scan chains, clock tree and routing. Global routing writes its database only
# with no overflow and setup within the limit that detailed routing can recover.
$(TOP)/scan.odb: $(TOP)/scan.hash | $(TOP_KIT_LIBS)
	$(TOP_RUN) $(TOP_TIMED) $(TOP_OPENROAD) -log $(TOP_LOGS)/scan.log flow/top/scan.tcl > /dev/null
	@grep "^scan: chain\|^scan: wrote\|left off" $(TOP_LOGS)/scan.log

$(TOP)/cts.odb: $(TOP)/cts.hash | $(TOP_KIT_LIBS)
	$(TOP_RUN) $(TOP_TIMED) $(TOP_OPENROAD) -log $(TOP_LOGS)/cts.log flow/top/cts.tcl > /dev/null
	@grep "^cts: .* on \|latency" $(TOP_LOGS)/cts.log
	@cat $(TOP)/reports/cts_summary.txt

$(TOP)/global_route.odb: $(TOP)/global_route.hash | $(TOP_KIT_LIBS)
	$(TOP_RUN) $(TOP_TIMED) $(TOP_OPENROAD) -log $(TOP_LOGS)/global_route.log flow/top/global_route.tcl > /dev/null
	@cat $(TOP)/reports/global_route_summary.txt

$(TOP)/route.odb: $(TOP)/route.hash | $(TOP_KIT_LIBS)
	$(TOP_RUN) $(TOP_TIMED) $(TOP_OPENROAD) -log $(TOP_LOGS)/route.log flow/top/route.tcl > /dev/null
	@cat $(TOP)/reports/route_summary.txt

$(TOP)/route.spef: $(TOP)/route.odb

# Timing ECO on the routed database; it writes the hand-off layout, netlist and parasitics
# Three sessions, since none may write its layout after extracting (flow/top/eco_session.tcl)
$(TOP)/final.odb: $(TOP)/eco.hash | $(TOP_KIT_LIBS)
	$(TOP_RUN) $(TOP_TIMED) $(TOP_OPENROAD) -log $(TOP_LOGS)/eco.log flow/top/eco.tcl > /dev/null
	$(TOP_RUN) $(TOP_TIMED) $(TOP_OPENROAD) -log $(TOP_LOGS)/eco_second.log flow/top/eco_second.tcl > /dev/null
	$(TOP_RUN) $(TOP_TIMED) $(TOP_OPENROAD) -log $(TOP_LOGS)/eco_vt.log flow/top/eco_vt.tcl > /dev/null
	@cat $(TOP)/reports/eco_summary.txt

$(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef: $(TOP)/final.odb

# GDS, streamed from the DEF with the kit's cells, the slice merged from its own GDS and
# the banks inside it as black boxes
TOP_GDS_LEFS := $(GDS_LEFS) $(TOP)/views/hsd_slice.lef

$(TOP)/final.gds: $(TOP)/gds.hash
	$(TOP_TIMED) $(PYTHON_EXE) flow/common/gds.py hsd_top $(TOP)/final.def $@ $(KIT_DIR)/KLayout/asap7.lyt \
	  "$(TOP_GDS_LEFS)" "$(GDS_CELLS)" fakeram_256x64 hsd_slice $(SLICE)/final.gds > $(TOP_LOGS)/gds.log 2>&1
	@grep "^gds:" $(TOP_LOGS)/gds.log

runs/hsd_top_route.png: $(TOP)/final.gds flow/common/route_image.py
	$(PYTHON_EXE) flow/common/route_image.py $(TOP)/final.gds $@ 800 M2,M3,M4,M5,M6,M7 hsd_slice

# IR map of the top's sign-off run
runs/hsd_top_ir.png: build/signoff/hsd_top/ir/VDD.voltage.csv build/signoff/hsd_top/ir/VSS.voltage.csv \
  flow/common/ir_image.py
	$(PYTHON_EXE) flow/common/ir_image.py --vdd $(word 1,$^) --vss $(word 2,$^) --limit 2.0 --width 800 \
	  --title "hsd_top at 1.25 x virus power (sign-off drop x 1.25)" $@

# IR map before the hot-spot fixes: the final layout less the shapes that they added, through
# the sign-off command's power and IR checks alone (a partial run, not a sign-off). Its drop may
# break the limit; the map is made whenever the check writes its voltages.
SIGNOFF_TOP_BEFORE_HOTSPOT := build/signoff/hsd_top_before_hotspot
$(TOP)/before_hotspot.odb: $(TOP)/final.odb $(TOP)/hotspot_shapes.txt flow/top/before_hotspot.tcl flow/top/grid_shapes.tcl
	$(TOP_RUN) $(TOP_OPENROAD) -log $(TOP_LOGS)/before_hotspot.log flow/top/before_hotspot.tcl > /dev/null
	@grep "^before_hotspot:" $(TOP_LOGS)/before_hotspot.log

$(SIGNOFF_TOP_BEFORE_HOTSPOT)/ir/VDD.voltage.csv: $(TOP)/before_hotspot.odb
	-signoff run signoff/hsd_top.toml --only power,ir -D layout=before_hotspot --out $(SIGNOFF_TOP_BEFORE_HOTSPOT) \
	  -j $(TOP_SIGNOFF_JOBS) > $(TOP_LOGS)/ir_before_hotspot.log 2>&1
	@grep "drop/VDD\|drop/VSS" $(TOP_LOGS)/ir_before_hotspot.log
	@test -s $@ && test -s $(@D)/VSS.voltage.csv

runs/hsd_top_ir_before.png: $(SIGNOFF_TOP_BEFORE_HOTSPOT)/ir/VDD.voltage.csv flow/common/ir_image.py
	$(PYTHON_EXE) flow/common/ir_image.py --vdd $< --vss $(<D)/VSS.voltage.csv --limit 2.0 --width 800 \
	  --title "hsd_top before the hot-spot fixes, at 1.25 x virus power (drop x 1.25)" $@

synth-top: $(TOP)/synth.v
floorplan-top: $(TOP)/hotspot.odb
place-top: $(TOP)/place.odb $(TOP)/place.png $(TOP)/congestion.png
bumps-top: signoff/hsd_top_bumps.toml
views-top: $(TOP)/views/hsd_slice.lef
scan-top: $(TOP)/scan.odb
cts-top: $(TOP)/cts.odb
global-route-top: $(TOP)/global_route.odb
route-top: $(TOP)/route.odb
eco-top: $(TOP)/final.odb
gds-top: $(TOP)/final.gds runs/hsd_top_route.png
ir-image-top: runs/hsd_top_ir.png
ir-before-top: runs/hsd_top_ir_before.png

# Channel widths between the slices, on the placed top and on a bad case
check-channels: $(TOP)/place.odb
	CHANNELS_DB=$(TOP)/place.odb $(TOP_OPENROAD) scripts/check_channels.tcl

check-channels-bad:
	@mkdir -p $(TOP_LOGS)
	@if CHANNELS_DEF=tests/cases/bad_channels.def CHANNELS_LEF=tests/cases/bad_channels.lef \
	    $(TOP_OPENROAD) scripts/check_channels.tcl > $(TOP_LOGS)/check_channels_bad.log 2>&1; then \
	  echo "check-channels-bad: passed a bad floorplan"; exit 1; fi
	@tail -n 3 $(TOP_LOGS)/check_channels_bad.log
	@echo "check-channels-bad: failed as it should"

# Early sign-off on the placed top
early-top: $(TOP)/place.odb
	signoff run signoff/hsd_top.toml --early $(TOP)/place.odb

clean-top:
	rm -rf $(TOP)

.PHONY: synth-top floorplan-top place-top bumps-top views-top scan-top cts-top global-route-top route-top eco-top ir-image-top ir-before-top \
  gds-top check-channels check-channels-bad early-top clean-top
