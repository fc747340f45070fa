# Rata-WGE build

FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
RTL_DIR ?= $(CURDIR)/rtl

STAGE := $(CURDIR)/flow/scripts/stage.sh
OPENROAD := openroad -exit -no_init -no_splash -threads $(THREADS)

# Cells that no stage may use.
# DFFHQx4 has no scan twin, so synthesis maps to the DFFHQN flops, which scan swaps for SDFH.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*

# Synthesis also leaves out scan flops, clock gates and SLVT. SLVT is left to timing
# repair, because ABC mapped over a third of the cells to it, above the 32% limit.
SYNTH_DONT_USE := $(DONT_USE) SDF* ICG* *_ASAP7_75t_SL

.PHONY: all ci
all: part-check

# Test command of the repository
ci:
	THREADS=$(THREADS) scripts/ci.sh

# Formal proofs: the broadcast encoder, and the sequencer under the top's beat order
.PHONY: formal
formal:
	mkdir -p build/formal
	cd formal && sby -f -d $(CURDIR)/build/formal/bus_invert bus_invert.sby
	cd formal && sby -f --prefix $(CURDIR)/build/formal/top_sequencer top_sequencer.sby

# Views of both levels
.PHONY: views
views: top-views

# Sign-off of both levels
# Builds each level to GDS and its views, runs signoff on the partition and then the
# top, runs the own checks and collects the hand-off set last.
.PHONY: signoff
signoff: views
	signoff run signoff/wge_part.toml
	signoff run signoff/rata_wge.toml
	scripts/own_checks.sh
	$(MAKE) --no-print-directory handoff

# Partition wge_part

PART_BUILD := $(CURDIR)/build/wge_part
PART_FLOW := $(CURDIR)/flow/wge_part
PART_SDC := $(CURDIR)/constraints/wge_part_func.sdc
PART_RTL := $(sort $(wildcard $(RTL_DIR)/part/*.v)) $(sort $(wildcard $(RTL_DIR)/common/*.v)) \
            $(RTL_DIR)/wge_config.vh
PART_SESSION := $(PART_FLOW)/settings.tcl $(CURDIR)/flow/scripts/session.tcl $(PART_SDC) \
                $(PART_BUILD)/1_synth.platform.tcl

part-%: export FLOW_BUILD := $(PART_BUILD)
part-%: export FLOW_SETTINGS := $(PART_FLOW)/settings.tcl
part-%: export FLOW_SDC := $(PART_SDC)
part-%: export FLOW_THREADS := $(THREADS)
part-%: export FLOW_DONT_USE := $(DONT_USE)
part-%: export FLOW_HOME := $(FLOW_HOME)

.PHONY: part-synth part-floorplan part-place part-check

part-synth:
	@$(STAGE) synth $(PART_BUILD)/1_synth.stamp \
	    $(foreach f,$(PART_RTL) $(PART_SDC) $(PART_FLOW)/config.mk $(PART_FLOW)/synth_canonicalize.tcl \
	        $(CURDIR)/flow/scripts/synth.sh,-i $(f)) \
	    -o $(PART_BUILD)/1_synth.v -o $(PART_BUILD)/1_synth.platform.tcl -- \
	    $(CURDIR)/flow/scripts/synth.sh $(PART_FLOW)/config.mk $(PART_BUILD) "$(SYNTH_DONT_USE)" \
	    PROJECT_ROOT=$(CURDIR) RTL_DIR=$(RTL_DIR) NUM_CORES=$(THREADS)

part-floorplan: part-synth
	@$(STAGE) floorplan $(PART_BUILD)/2_1_floorplan.stamp \
	    $(foreach f,$(PART_SESSION) $(PART_FLOW)/floorplan.tcl $(PART_BUILD)/1_synth.v,-i $(f)) \
	    -o $(PART_BUILD)/2_1_floorplan.odb -- $(OPENROAD) $(PART_FLOW)/floorplan.tcl
	@$(STAGE) tapcell $(PART_BUILD)/2_2_tapcell.stamp \
	    $(foreach f,$(PART_SESSION) $(PART_FLOW)/tapcell.tcl $(PART_BUILD)/2_1_floorplan.odb,-i $(f)) \
	    -o $(PART_BUILD)/2_2_tapcell.odb -- $(OPENROAD) $(PART_FLOW)/tapcell.tcl
	@$(STAGE) pdn $(PART_BUILD)/2_3_pdn.stamp \
	    $(foreach f,$(PART_SESSION) $(PART_FLOW)/pdn.tcl $(PART_BUILD)/2_2_tapcell.odb,-i $(f)) \
	    -o $(PART_BUILD)/2_3_pdn.odb -- $(OPENROAD) $(PART_FLOW)/pdn.tcl

part-place: part-floorplan
	@$(STAGE) scan $(PART_BUILD)/3_1_scan.stamp \
	    $(foreach f,$(PART_SESSION) $(PART_FLOW)/scan.tcl $(CURDIR)/flow/scripts/scan.tcl \
	        $(PART_BUILD)/2_3_pdn.odb,-i $(f)) \
	    -o $(PART_BUILD)/3_1_scan.odb -- $(OPENROAD) $(PART_FLOW)/scan.tcl
	@$(STAGE) global_place $(PART_BUILD)/3_2_global_place.stamp \
	    $(foreach f,$(PART_SESSION) $(PART_FLOW)/global_place.tcl $(PART_BUILD)/3_1_scan.odb,-i $(f)) \
	    -o $(PART_BUILD)/3_2_global_place.odb -- $(OPENROAD) $(PART_FLOW)/global_place.tcl
	@$(STAGE) detail_place $(PART_BUILD)/3_3_detail_place.stamp \
	    $(foreach f,$(PART_SESSION) $(PART_FLOW)/detail_place.tcl $(PART_BUILD)/3_2_global_place.odb,-i $(f)) \
	    -o $(PART_BUILD)/3_3_detail_place.odb -- $(OPENROAD) $(PART_FLOW)/detail_place.tcl
	@$(STAGE) place_timing $(PART_BUILD)/3_4_place_timing.stamp \
	    $(foreach f,$(PART_SESSION) $(PART_FLOW)/report_timing.tcl $(PART_BUILD)/3_3_detail_place.odb,-i $(f)) \
	    -o $(PART_BUILD)/reports/3_place_timing.rpt -- $(OPENROAD) $(PART_FLOW)/report_timing.tcl
	@grep -E "^(wns|tns|Area)" $(PART_BUILD)/reports/3_place_timing.rpt

part-check: part-place
	$(OPENROAD) $(CURDIR)/scripts/check_floorplan.tcl


# Views of the placed partition, for CI's top synthesis
PART_PLACED_VIEWS := $(PART_SESSION) $(PART_FLOW)/views.tcl $(CURDIR)/flow/scripts/derate_checks.tcl $(PART_BUILD)/3_3_detail_place.odb

.PHONY: part-views-placed
part-views-placed: part-place
	@$(foreach corner,slow fast typical,$(STAGE) views_placed_$(corner) $(PART_BUILD)/views_placed/$(corner).stamp \
	    $(foreach f,$(PART_PLACED_VIEWS),-i $(f)) -o $(PART_BUILD)/views_placed/wge_part_$(corner).lib -- \
	    env VIEW_CORNER=$(corner) VIEW_STAGE=3_3_detail_place VIEW_FOLDER=views_placed \
	    $(OPENROAD) $(PART_FLOW)/views.tcl &&) true

.PHONY: part-cts part-global-route part-route part-final

PART_CORNERS := $(PART_SESSION) $(PART_FLOW)/corners.tcl

part-cts: part-place
	@$(STAGE) cts $(PART_BUILD)/4_1_cts.stamp \
	    $(foreach f,$(PART_CORNERS) $(PART_FLOW)/cts.tcl $(PART_BUILD)/3_3_detail_place.odb,-i $(f)) \
	    -o $(PART_BUILD)/4_1_cts.odb -- $(OPENROAD) $(PART_FLOW)/cts.tcl
	@grep -E "^(worst slack|tns|Area)" $(PART_BUILD)/logs/cts.log | tail -n 5

part-global-route: part-cts
	@$(STAGE) global_route $(PART_BUILD)/5_1_global_route.stamp \
	    $(foreach f,$(PART_CORNERS) $(PART_FLOW)/global_route.tcl $(PART_BUILD)/4_1_cts.odb,-i $(f)) \
	    -o $(PART_BUILD)/5_1_global_route.odb -- $(OPENROAD) $(PART_FLOW)/global_route.tcl
	@grep -E "^(worst slack|tns|Area|Overflow|Total)" $(PART_BUILD)/logs/global_route.log | tail -n 6

part-route: part-global-route
	@$(STAGE) detail_route $(PART_BUILD)/5_2_detail_route.stamp \
	    $(foreach f,$(PART_CORNERS) $(PART_FLOW)/detail_route.tcl $(PART_BUILD)/5_1_global_route.odb,-i $(f)) \
	    -o $(PART_BUILD)/5_2_detail_route.odb -- $(OPENROAD) $(PART_FLOW)/detail_route.tcl

# The GDS is streamed with the platform's layer map. Its LEF paths count from the DEF's
# folder, so the technology file is written for build/wge_part.
PART_GDS_CELLS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PART_LYT := $(PART_BUILD)/objects/klayout.lyt
PART_VIEW_INPUTS := $(PART_SESSION) $(PART_FLOW)/views.tcl $(CURDIR)/flow/scripts/derate_checks.tcl $(CURDIR)/flow/scripts/min_arcs.tcl \
                    $(PART_BUILD)/6_final.odb $(PART_BUILD)/6_final.spef

part-final: part-route
	@$(STAGE) fill $(PART_BUILD)/6_1_fill.stamp \
	    $(foreach f,$(PART_CORNERS) $(PART_FLOW)/fill.tcl $(PART_BUILD)/5_2_detail_route.odb,-i $(f)) \
	    -o $(PART_BUILD)/6_final.odb -o $(PART_BUILD)/6_final.def -o $(PART_BUILD)/6_final.v -- \
	    $(OPENROAD) $(PART_FLOW)/fill.tcl
	@mkdir -p $(dir $(PART_LYT))
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    --output $(PART_LYT) --reference-dir $(PART_BUILD) --lef-files $(shell sed -n \
	    's/^set platform(\(TECH_LEF\|SC_LEF\|ADDITIONAL_LEFS\)) {\(.*\)}$$/\2/p' $(PART_BUILD)/1_synth.platform.tcl)
	@$(STAGE) gds $(PART_BUILD)/6_2_gds.stamp \
	    $(foreach f,$(PART_BUILD)/6_final.def $(PART_LYT) $(PART_GDS_CELLS),-i $(f)) \
	    -o $(PART_BUILD)/6_final.gds -- env GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=wge_part \
	    -rd in_def=$(PART_BUILD)/6_final.def -rd in_files="$(PART_GDS_CELLS)" -rd seal_file= \
	    -rd out_file=$(PART_BUILD)/6_final.gds -rd tech_file=$(PART_LYT) -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py
	@$(STAGE) final_timing $(PART_BUILD)/6_3_final_timing.stamp \
	    $(foreach f,$(PART_CORNERS) $(PART_FLOW)/final_timing.tcl $(PART_BUILD)/6_final.odb,-i $(f)) \
	    -o $(PART_BUILD)/6_final.spef -o $(PART_BUILD)/reports/6_final_timing.rpt -- \
	    $(OPENROAD) $(PART_FLOW)/final_timing.tcl
	@grep -E "^(Cells|worst slack|tns)" $(PART_BUILD)/reports/6_final_timing.rpt
	@$(STAGE) views_slow $(PART_BUILD)/views/slow.stamp $(foreach f,$(PART_VIEW_INPUTS),-i $(f)) \
	    -o $(PART_BUILD)/views/wge_part_slow.lib -o $(PART_BUILD)/views/wge_part_slow_min.lib \
	    -o $(PART_BUILD)/views/wge_part.lef -- env VIEW_CORNER=slow $(OPENROAD) $(PART_FLOW)/views.tcl
	@$(STAGE) views_fast $(PART_BUILD)/views/fast.stamp $(foreach f,$(PART_VIEW_INPUTS),-i $(f)) \
	    -o $(PART_BUILD)/views/wge_part_fast.lib -o $(PART_BUILD)/views/wge_part_fast_min.lib -- \
	    env VIEW_CORNER=fast $(OPENROAD) $(PART_FLOW)/views.tcl
	@$(STAGE) views_typical $(PART_BUILD)/views/typical.stamp $(foreach f,$(PART_VIEW_INPUTS),-i $(f)) \
	    -o $(PART_BUILD)/views/wge_part_typical.lib -o $(PART_BUILD)/views/wge_part_typical_min.lib -- \
	    env VIEW_CORNER=typical $(OPENROAD) $(PART_FLOW)/views.tcl

-include flow/rata_wge/rules.mk
include flow/handoff.mk
