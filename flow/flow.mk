FLOW_BUILD ?= build/flow
FLOW_THREADS ?= 6
FLOW_PYTHON ?= python3
export FLOW_BUILD FLOW_THREADS

LINK_PORT_DESIGN ?= designs/link_port.json
PERMUTER_DESIGN ?= design.json
LINK_PORT_SDC ?= constraints/link_port.sdc
PERMUTER_SDC ?= constraints/permuter.sdc

flow_asap7 := $(FLOW_HOME)/platforms/asap7
# scripts that every stage runs; a stage after placement also stamps its own
flow_stages := cts hold global_route route route_snapshot eco swap fill final abstract checks image cut_points clock_ndr
flow_common := flow/stage.sh flow/stamp.py flow/outline.tcl \
  $(filter-out $(foreach stage,$(flow_stages),flow/scripts/$(stage).tcl),$(wildcard flow/scripts/*.tcl))
flow_checks := flow/check.sh flow/scripts/checks.tcl scripts/check_floorplan.py
# what the route and repair stages run on a routed database
flow_cut_points := flow/scripts/cut_points.tcl flow/scripts/cut_points.py

# the platform sets DONT_USE_CELLS outright, so only the command line can add
# to it; DFFHQx4 has no scan twin
flow_dont_use := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# synthesis through OpenROAD-flow-scripts, one level at a time
flow_orfs = env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/$(FLOW_BUILD)/$(1)/orfs \
  NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(flow_dont_use)' \
  SYNTH_FILES="$$($(FLOW_PYTHON) flow/files.py $(2))" SYNTH_SDC=$(CURDIR)/$(3) \
  $(CURDIR)/$(FLOW_BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v

define flow_synth
	rm -rf $(FLOW_BUILD)/$(1)/orfs
	mkdir -p $(FLOW_BUILD)/$(1)/logs $(FLOW_BUILD)/$(1)/reports
	@echo "flow: $(1) synth"
	@start=$$(date +%s); \
	$(call flow_orfs,$(1),$(2),$(3)) > $(FLOW_BUILD)/$(1)/logs/synth.log 2>&1 \
	  || { tail -n 30 $(FLOW_BUILD)/$(1)/logs/synth.log; exit 1; }; \
	echo "$$(( $$(date +%s) - start ))" > $(FLOW_BUILD)/$(1)/logs/synth.seconds
	cp $(FLOW_BUILD)/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt $(FLOW_BUILD)/$(1)/reports/synth_stat.txt
	cp $(FLOW_BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v $(FLOW_BUILD)/$(1)/synth.v
endef

# overflow by layer from the global router's last table
define flow_overflow
	@sed -n '/Final congestion report/,/^Total/p' $(FLOW_BUILD)/$(1)/logs/global_route.log \
	  > $(FLOW_BUILD)/$(1)/reports/global_route.overflow.txt
endef

# partition
link_port_build := $(FLOW_BUILD)/link_port
link_port_env := FLOW_SDC=$(LINK_PORT_SDC) \
  FLOW_MACRO_LEFS="$(flow_asap7)/lef/fakeregfile_128x64.lef" \
  FLOW_MACRO_LIBS="$(flow_asap7)/lib/NLDM/fakeregfile_128x64.lib" \
  FLOW_BLOCK_LIBS_SLOW= FLOW_BLOCK_LIBS_FAST=

$(link_port_build)/synth.inputs: FORCE
	@$(FLOW_PYTHON) flow/stamp.py $@ --design $(LINK_PORT_DESIGN) $(LINK_PORT_SDC) flow/files.py \
	  $(wildcard constraints/link_port.*.sdc) flow/link_port/config.mk --setting "dont_use=$(flow_dont_use)"

$(link_port_build)/synth.v: $(link_port_build)/synth.inputs
	$(call flow_synth,link_port,$(LINK_PORT_DESIGN),$(LINK_PORT_SDC))

$(link_port_build)/%.inputs: FORCE
	@$(FLOW_PYTHON) flow/stamp.py $@ $(flow_common) $(wildcard flow/scripts/$*.tcl) $(LINK_PORT_SDC) \
	  $(wildcard constraints/link_port.*.sdc) flow/link_port/settings.tcl $(wildcard flow/link_port/$*.tcl) \
	  $(if $(filter checks,$*),$(flow_checks)) $(if $(filter route,$*),flow/scripts/fill.tcl $(flow_cut_points)) \
	  $(if $(filter cts route,$*),flow/scripts/clock_ndr.tcl)

$(link_port_build)/floorplan.odb: $(link_port_build)/synth.v $(link_port_build)/floorplan.inputs
	$(link_port_env) flow/stage.sh link_port floorplan flow/link_port/floorplan.tcl $<

$(link_port_build)/pdn.odb: $(link_port_build)/floorplan.odb $(link_port_build)/pdn.inputs
	$(link_port_env) flow/stage.sh link_port pdn flow/link_port/pdn.tcl $<

$(link_port_build)/global_place.odb: $(link_port_build)/pdn.odb $(link_port_build)/global_place.inputs
	$(link_port_env) flow/stage.sh link_port global_place flow/scripts/global_place.tcl $<

$(link_port_build)/place.odb: $(link_port_build)/global_place.odb $(link_port_build)/place.inputs
	$(link_port_env) flow/stage.sh link_port place flow/scripts/place.tcl $<

$(link_port_build)/cts.odb: $(link_port_build)/place.odb $(link_port_build)/cts.inputs
	$(link_port_env) flow/stage.sh link_port cts flow/scripts/cts.tcl $<

# removal and hold in shift mode alone, since the combined pass cuts hold from the resets
LINK_PORT_HOLD_SDC ?= constraints/link_port.common.sdc constraints/link_port.shift.sdc
$(link_port_build)/hold.odb: $(link_port_build)/cts.odb $(link_port_build)/hold.inputs
	$(link_port_env) FLOW_SDC="$(LINK_PORT_HOLD_SDC)" flow/stage.sh link_port hold flow/scripts/hold.tcl $<

$(link_port_build)/global_route.odb: $(link_port_build)/hold.odb $(link_port_build)/global_route.inputs
	$(link_port_env) flow/stage.sh link_port global_route flow/scripts/global_route.tcl $<
	$(call flow_overflow,link_port)

$(link_port_build)/route.odb: $(link_port_build)/global_route.odb $(link_port_build)/route.inputs
	$(link_port_env) flow/stage.sh link_port route flow/scripts/route.tcl $<

link_port_final := $(addprefix $(link_port_build)/final.,odb def v spef)
$(link_port_final) &: $(link_port_build)/route.odb $(link_port_build)/final.inputs
	$(link_port_env) flow/stage.sh link_port final flow/scripts/final.tcl $<

$(link_port_build)/final.gds: $(link_port_build)/final.def flow/stream.sh
	$(link_port_env) flow/stream.sh link_port

$(link_port_build)/%.png: $(link_port_build)/%.odb
	$(link_port_env) QT_QPA_PLATFORM=offscreen flow/stage.sh link_port image flow/scripts/image.tcl $<

.PHONY: synth-link_port floorplan-link_port pdn-link_port global_place-link_port place-link_port image-link_port
.PHONY: cts-link_port hold-link_port global_route-link_port route-link_port final-link_port
synth-link_port: $(link_port_build)/synth.v
floorplan-link_port: $(link_port_build)/floorplan.odb
pdn-link_port: $(link_port_build)/pdn.odb
global_place-link_port: $(link_port_build)/global_place.odb
place-link_port: $(link_port_build)/place.odb
cts-link_port: $(link_port_build)/cts.odb
hold-link_port: $(link_port_build)/hold.odb
global_route-link_port: $(link_port_build)/global_route.odb
route-link_port: $(link_port_build)/route.odb
final-link_port: $(link_port_final) $(link_port_build)/final.gds
image-link_port: $(link_port_build)/place.png $(link_port_build)/final.png

# top: the partition enters as the abstract and timing views of its placed database
permuter_build := $(FLOW_BUILD)/permuter
permuter_block_views := $(link_port_build)/link_port.lef $(link_port_build)/link_port_slow.lib \
  $(link_port_build)/link_port_fast.lib
permuter_env := FLOW_SDC=$(PERMUTER_SDC) \
  FLOW_MACRO_LEFS="$(flow_asap7)/lef/fakeregfile_64x64.lef $(link_port_build)/link_port.lef" \
  FLOW_MACRO_LIBS="$(flow_asap7)/lib/NLDM/fakeregfile_64x64.lib" \
  FLOW_BLOCK_LIBS_SLOW=$(link_port_build)/link_port_slow.lib \
  FLOW_BLOCK_LIBS_FAST=$(link_port_build)/link_port_fast.lib

# the views take the partition's own constraints without drivers or derates, and a
# session a corner, since with several loaded the fast view got the slow clock-to-output
link_port_views_sdc := constraints/link_port.views.sdc
$(permuter_block_views) $(link_port_build)/link_port_typ.lib &: $(link_port_build)/final.odb $(link_port_build)/final.spef \
    $(link_port_build)/abstract.inputs
	$(link_port_env) FLOW_SDC=$(link_port_views_sdc) FLOW_CORNERS=slow flow/stage.sh link_port abstract_slow flow/scripts/abstract.tcl $<
	$(link_port_env) FLOW_SDC=$(link_port_views_sdc) FLOW_CORNERS=fast flow/stage.sh link_port abstract_fast flow/scripts/abstract.tcl $<
	$(link_port_env) FLOW_SDC=$(link_port_views_sdc) FLOW_CORNERS=typ flow/stage.sh link_port abstract_typ flow/scripts/abstract.tcl $<

# the views' constraints are read only by the hand-off, so they leave the stages' stamps alone
permuter_stage_sdc := $(filter-out %.views.sdc,$(wildcard constraints/permuter.*.sdc))

$(permuter_build)/synth.inputs: FORCE
	@$(FLOW_PYTHON) flow/stamp.py $@ --design $(PERMUTER_DESIGN) $(PERMUTER_SDC) flow/files.py \
	  $(permuter_stage_sdc) flow/permuter/config.mk --setting "dont_use=$(flow_dont_use)"

$(permuter_build)/synth.v: $(permuter_build)/synth.inputs
	$(call flow_synth,permuter,$(PERMUTER_DESIGN),$(PERMUTER_SDC))

$(permuter_build)/%.inputs: FORCE
	@$(FLOW_PYTHON) flow/stamp.py $@ $(flow_common) $(wildcard flow/scripts/$*.tcl) $(PERMUTER_SDC) \
	  $(permuter_stage_sdc) flow/permuter/settings.tcl $(wildcard flow/permuter/$*.tcl) \
	  $(if $(filter checks,$*),$(flow_checks)) $(if $(filter route eco hold_%,$*),flow/scripts/fill.tcl $(flow_cut_points)) \
	  $(if $(filter hold_%,$*),flow/scripts/eco.tcl) $(if $(filter cts hold_shift,$*),flow/permuter/trunk.tcl) \
	  $(if $(filter cts route,$*),flow/scripts/clock_ndr.tcl) $(if $(filter swap,$*),flow/scripts/swap_apply.py)

$(permuter_build)/floorplan.odb: $(permuter_build)/synth.v $(permuter_block_views) $(permuter_build)/floorplan.inputs
	$(permuter_env) flow/stage.sh permuter floorplan flow/permuter/floorplan.tcl $<

$(permuter_build)/pdn.odb: $(permuter_build)/floorplan.odb $(permuter_build)/pdn.inputs
	$(permuter_env) flow/stage.sh permuter pdn flow/permuter/pdn.tcl $<

$(permuter_build)/global_place.odb: $(permuter_build)/pdn.odb $(permuter_build)/global_place.inputs
	$(permuter_env) flow/stage.sh permuter global_place flow/scripts/global_place.tcl $<

$(permuter_build)/place.odb: $(permuter_build)/global_place.odb $(permuter_build)/place.inputs
	$(permuter_env) flow/stage.sh permuter place flow/scripts/place.tcl $<

# from the tree on, the top's stages read the functional constraints alone: with
# scan_clk on the same tree the combined file stalled hold repair
PERMUTER_TREE_SDC ?= constraints/permuter.common.sdc constraints/permuter.func.sdc
permuter_tree_env := $(permuter_env) FLOW_SDC="$(PERMUTER_TREE_SDC)"

$(permuter_build)/cts.odb: $(permuter_build)/place.odb $(permuter_build)/cts.inputs
	$(permuter_tree_env) flow/stage.sh permuter cts flow/scripts/cts.tcl $<

# shift-mode hold on placement estimates, where the partitions' scan_clk pins
# also get their trunk; on the global routes, the incremental global route
# after its 2,316 buffers ran past three hours
PERMUTER_SHIFT_SDC ?= constraints/permuter.common.sdc constraints/permuter.shift.sdc
$(permuter_build)/hold_shift.odb: $(permuter_build)/cts.odb $(permuter_build)/hold_shift.inputs
	$(permuter_env) FLOW_SDC="$(PERMUTER_SHIFT_SDC)" flow/stage.sh permuter hold_shift flow/scripts/eco.tcl $<

$(permuter_build)/global_route.odb: $(permuter_build)/hold_shift.odb $(permuter_build)/global_route.inputs
	$(permuter_tree_env) flow/stage.sh permuter global_route flow/scripts/global_route.tcl $<
	$(call flow_overflow,permuter)

# a route that a stop cut short goes on from the database of its last pass:
# make build/flow/permuter/route.odb PERMUTER_ROUTE_FROM=build/flow/permuter/route_passes/drt_iterN.odb
$(permuter_build)/route.odb: $(permuter_build)/global_route.odb $(permuter_build)/route.inputs
	$(permuter_tree_env) flow/stage.sh permuter route flow/scripts/route.tcl $(or $(PERMUTER_ROUTE_FROM),$<)

# the M8 and M9 mesh of the grid stage, laid again on the routed database; a
# database routed on the same grid comes out unchanged
$(permuter_build)/mesh.odb: $(permuter_build)/route.odb $(permuter_build)/pdn.odb flow/permuter/mesh_eco.py
	openroad -python -no_splash flow/permuter/mesh_eco.py $(permuter_build)/route.odb $(permuter_build)/pdn.odb $@.part \
	  > $(permuter_build)/logs/mesh.log 2>&1 || { tail -5 $(permuter_build)/logs/mesh.log; exit 1; }
	mv $@.part $@

# setup and hold on the extraction of the routed top, mended by flavor swaps
# that keep every wire; the router cannot resume from a routed database, so
# no repair after routing adds cells (runs/top_closure.rst)
$(permuter_build)/swap.odb: $(permuter_build)/mesh.odb $(permuter_build)/swap.inputs
	$(permuter_tree_env) flow/stage.sh permuter swap flow/scripts/swap.tcl $<

permuter_final := $(addprefix $(permuter_build)/final.,odb def v spef)
$(permuter_final) &: $(permuter_build)/swap.odb $(permuter_build)/final.inputs
	$(permuter_tree_env) flow/stage.sh permuter final flow/scripts/final.tcl $<

# the partitions' layout goes in whole
$(permuter_build)/final.gds: $(permuter_build)/final.def $(link_port_build)/final.gds flow/stream.sh
	$(permuter_env) FLOW_STREAM_GDS=$(link_port_build)/final.gds flow/stream.sh permuter

$(permuter_build)/%.png: $(permuter_build)/%.odb
	$(permuter_env) QT_QPA_PLATFORM=offscreen flow/stage.sh permuter image flow/scripts/image.tcl $<

.PHONY: views-link_port
views-link_port: $(permuter_block_views) $(link_port_build)/link_port_typ.lib

.PHONY: synth-permuter floorplan-permuter pdn-permuter global_place-permuter place-permuter image-permuter
.PHONY: cts-permuter global_route-permuter hold_shift-permuter route-permuter swap-permuter final-permuter
synth-permuter: $(permuter_build)/synth.v
floorplan-permuter: $(permuter_build)/floorplan.odb
pdn-permuter: $(permuter_build)/pdn.odb
global_place-permuter: $(permuter_build)/global_place.odb
place-permuter: $(permuter_build)/place.odb
cts-permuter: $(permuter_build)/cts.odb
global_route-permuter: $(permuter_build)/global_route.odb
route-permuter: $(permuter_build)/route.odb
hold_shift-permuter: $(permuter_build)/hold_shift.odb
swap-permuter: $(permuter_build)/swap.odb
final-permuter: $(permuter_final) $(permuter_build)/final.gds
image-permuter: $(permuter_build)/place.png $(permuter_build)/final.png

# checks on a placed level
$(link_port_build)/checks.txt: $(link_port_build)/global_place.odb $(link_port_build)/checks.inputs
	$(link_port_env) flow/check.sh link_port global_place

$(permuter_build)/checks.txt: $(permuter_build)/global_place.odb $(permuter_build)/checks.inputs
	$(permuter_env) flow/check.sh permuter global_place

.PHONY: check-link_port check-permuter ci-flow
check-link_port: $(link_port_build)/checks.txt
check-permuter: $(permuter_build)/checks.txt

ci-flow: check-link_port

.PHONY: FORCE
FORCE:
