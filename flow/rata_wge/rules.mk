# Top rata_wge

TOP_BUILD := $(CURDIR)/build/rata_wge
TOP_FLOW := $(CURDIR)/flow/rata_wge
TOP_SDC := $(CURDIR)/constraints/rata_wge_func.sdc
TOP_RTL := $(sort $(wildcard $(RTL_DIR)/top/*.v)) $(sort $(wildcard $(RTL_DIR)/common/*.v)) \
           $(RTL_DIR)/wge_config.vh
# Partition views
# The top reads the partition as a hard macro, through the views that the
# partition flow writes from its final database. Every top stage reads them
# (placement and the repairs time through them), so each stage is redone when
# their content changes.
PART_LEF ?= $(PART_BUILD)/views/wge_part.lef
PART_LIB ?= $(PART_BUILD)/views/wge_part_slow.lib
PART_VIEWS := $(PART_LEF) $(PART_LIB) $(subst _slow.lib,_fast.lib,$(PART_LIB))
# The partition's early views (for hold), read by the top's final timing and views only
PART_EARLY_VIEWS := $(subst _slow.lib,_slow_min.lib,$(PART_LIB)) $(subst _slow.lib,_fast_min.lib,$(PART_LIB))

TOP_SESSION := $(TOP_FLOW)/settings.tcl $(CURDIR)/flow/scripts/session.tcl $(TOP_SDC) \
               $(TOP_BUILD)/1_synth.platform.tcl $(PART_VIEWS)

top-%: export FLOW_BUILD := $(TOP_BUILD)
top-%: export FLOW_SETTINGS := $(TOP_FLOW)/settings.tcl
top-%: export FLOW_SDC := $(TOP_SDC)
top-%: export FLOW_THREADS := $(THREADS)
top-%: export FLOW_DONT_USE := $(DONT_USE)
top-%: export FLOW_HOME := $(FLOW_HOME)

.PHONY: top-pin-order top-synth top-floorplan top-pdn top-bumps top-ir top-ir-placed top-place top-sources

top-pin-order:
	tclsh $(TOP_FLOW)/pin_order.tcl

top-synth: part-final
	@$(STAGE) synth $(TOP_BUILD)/1_synth.stamp \
	    $(foreach f,$(TOP_RTL) $(TOP_SDC) $(TOP_FLOW)/config.mk $(CURDIR)/flow/scripts/synth.sh \
	        $(PART_LEF) $(PART_LIB),-i $(f)) \
	    -o $(TOP_BUILD)/1_synth.v -o $(TOP_BUILD)/1_synth.platform.tcl -- \
	    $(CURDIR)/flow/scripts/synth.sh $(TOP_FLOW)/config.mk $(TOP_BUILD) "$(SYNTH_DONT_USE)" \
	    PROJECT_ROOT=$(CURDIR) RTL_DIR=$(RTL_DIR) NUM_CORES=$(THREADS) \
	    PART_LEF=$(PART_LEF) PART_LIB=$(PART_LIB)

top-floorplan: top-synth
	@$(STAGE) floorplan $(TOP_BUILD)/2_1_floorplan.stamp \
	    $(foreach f,$(TOP_SESSION) $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/pin_order.txt \
	        $(TOP_BUILD)/1_synth.v,-i $(f)) \
	    -o $(TOP_BUILD)/2_1_floorplan.odb -- $(OPENROAD) $(TOP_FLOW)/floorplan.tcl
	@$(STAGE) pins $(TOP_BUILD)/2_2_pins.stamp \
	    $(foreach f,$(TOP_SESSION) $(TOP_FLOW)/pins.tcl $(TOP_FLOW)/pin_order.txt \
	        $(TOP_BUILD)/2_1_floorplan.odb,-i $(f)) \
	    -o $(TOP_BUILD)/2_2_pins.odb -- $(OPENROAD) $(TOP_FLOW)/pins.tcl

top-pdn: top-floorplan
	@$(STAGE) pdn $(TOP_BUILD)/2_3_pdn.stamp \
	    $(foreach f,$(TOP_SESSION) $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/bumps/bumps.csv \
	        $(TOP_BUILD)/2_2_pins.odb,-i $(f)) \
	    -o $(TOP_BUILD)/2_3_pdn.odb -- $(OPENROAD) $(TOP_FLOW)/pdn.tcl

# The bump map is committed. Write it again after the outline changes.
top-bumps: top-floorplan
	FLOW_BUILD=$(TOP_BUILD) $(OPENROAD) $(TOP_FLOW)/bumps/make_bumps.tcl

top-ir: top-pdn
	@$(STAGE) ir $(TOP_BUILD)/2_4_ir.stamp \
	    $(foreach f,$(TOP_SESSION) $(TOP_FLOW)/ir.tcl $(TOP_FLOW)/bumps/bumps.csv \
	        $(TOP_BUILD)/2_3_pdn.odb,-i $(f)) \
	    -o $(TOP_BUILD)/reports/ir_2_3_pdn_VDD.csv -- $(OPENROAD) $(TOP_FLOW)/ir.tcl
	@grep "^ir: estimate" $(TOP_BUILD)/logs/ir.log

# The same estimate with the placed top cells drawing their own current
top-ir-placed: top-place
	@$(STAGE) ir_placed $(TOP_BUILD)/3_5_ir.stamp \
	    $(foreach f,$(TOP_SESSION) $(TOP_FLOW)/ir.tcl $(TOP_FLOW)/bumps/bumps.csv \
	        $(TOP_BUILD)/3_3_detail_place.odb,-i $(f)) \
	    -o $(TOP_BUILD)/reports/ir_3_3_detail_place_VDD.csv -- \
	    env IR_STAGE=3_3_detail_place $(OPENROAD) $(TOP_FLOW)/ir.tcl
	@grep "^ir: estimate" $(TOP_BUILD)/logs/ir_placed.log

top-place: top-pdn
	@$(STAGE) scan $(TOP_BUILD)/3_1_scan.stamp \
	    $(foreach f,$(TOP_SESSION) $(TOP_FLOW)/scan.tcl $(CURDIR)/flow/scripts/scan.tcl \
	        $(TOP_BUILD)/2_3_pdn.odb,-i $(f)) \
	    -o $(TOP_BUILD)/3_1_scan.odb -- $(OPENROAD) $(TOP_FLOW)/scan.tcl
	@$(STAGE) global_place $(TOP_BUILD)/3_2_global_place.stamp \
	    $(foreach f,$(TOP_SESSION) $(TOP_FLOW)/global_place.tcl $(TOP_BUILD)/3_1_scan.odb,-i $(f)) \
	    -o $(TOP_BUILD)/3_2_global_place.odb -- $(OPENROAD) $(TOP_FLOW)/global_place.tcl
	@$(STAGE) detail_place $(TOP_BUILD)/3_3_detail_place.stamp \
	    $(foreach f,$(TOP_SESSION) $(TOP_FLOW)/detail_place.tcl $(TOP_BUILD)/3_2_global_place.odb,-i $(f)) \
	    -o $(TOP_BUILD)/3_3_detail_place.odb -- $(OPENROAD) $(TOP_FLOW)/detail_place.tcl
	@$(STAGE) place_timing $(TOP_BUILD)/3_4_place_timing.stamp \
	    $(foreach f,$(TOP_SESSION) $(TOP_FLOW)/report_timing.tcl $(TOP_BUILD)/3_3_detail_place.odb,-i $(f)) \
	    -o $(TOP_BUILD)/reports/3_place_timing.rpt -- $(OPENROAD) $(TOP_FLOW)/report_timing.tcl
	@grep -E "^(wns|tns|Area|Cells)" $(TOP_BUILD)/reports/3_place_timing.rpt

# signoff's power.sources, from the bump map and the grid
top-sources: top-pdn
	FLOW_BUILD=$(TOP_BUILD) $(OPENROAD) $(TOP_FLOW)/bumps/power_sources.tcl

# Clock tree, routing and the final database
.PHONY: top-cts top-global-route top-route top-eco top-final

TOP_CORNERS := $(TOP_SESSION) $(TOP_FLOW)/corners.tcl $(PART_FLOW)/corners.tcl

top-cts: top-place
	@$(STAGE) cts $(TOP_BUILD)/4_1_cts.stamp \
	    $(foreach f,$(TOP_CORNERS) $(TOP_FLOW)/cts.tcl $(TOP_BUILD)/3_3_detail_place.odb,-i $(f)) \
	    -o $(TOP_BUILD)/4_1_cts.odb -- $(OPENROAD) $(TOP_FLOW)/cts.tcl
	@grep -E "^(worst slack|tns|Area)" $(TOP_BUILD)/logs/cts.log | tail -n 5

top-global-route: top-cts
	@$(STAGE) global_route $(TOP_BUILD)/5_1_global_route.stamp \
	    $(foreach f,$(TOP_CORNERS) $(TOP_FLOW)/global_route.tcl $(TOP_BUILD)/4_1_cts.odb,-i $(f)) \
	    -o $(TOP_BUILD)/5_1_global_route.odb -- $(OPENROAD) $(TOP_FLOW)/global_route.tcl
	@grep -E "^(worst slack|tns|Area|Overflow|Total)" $(TOP_BUILD)/logs/global_route.log | tail -n 6

top-route: top-global-route
	@$(STAGE) detail_route $(TOP_BUILD)/5_2_detail_route.stamp \
	    $(foreach f,$(TOP_CORNERS) $(TOP_FLOW)/detail_route.tcl $(TOP_BUILD)/5_1_global_route.odb,-i $(f)) \
	    -o $(TOP_BUILD)/5_2_detail_route.odb -- $(OPENROAD) $(TOP_FLOW)/detail_route.tcl
	@$(STAGE) route_repair $(TOP_BUILD)/5_2_route_repair.stamp \
	    $(foreach f,$(TOP_CORNERS) $(TOP_FLOW)/route_repair.tcl $(CURDIR)/flow/scripts/drc_report.tcl \
	        $(CURDIR)/flow/scripts/held_reroute.tcl \
	        $(TOP_BUILD)/5_2_detail_route.odb \
	        $(TOP_BUILD)/reports/5_2_route_drc.rpt,-i $(f)) \
	    -o $(TOP_BUILD)/5_2_route_repair.odb -- $(OPENROAD) $(TOP_FLOW)/route_repair.tcl
	@grep -E "^(Violations before|Held|Routing violations)" $(TOP_BUILD)/logs/route_repair.log

# Timing ECO on the extracted routes: threshold-voltage swaps, which leave every wire,
# then repeaters on the partitions' long input wires
top-eco: top-route
	@$(STAGE) eco_extract $(TOP_BUILD)/5_3_eco_extract.stamp \
	    $(foreach f,$(TOP_CORNERS) $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/vt_swap.tcl $(TOP_BUILD)/5_2_route_repair.odb,-i $(f)) \
	    -o $(TOP_BUILD)/5_3_eco.spef -- env ECO_EXTRACT=1 $(OPENROAD) $(TOP_FLOW)/eco.tcl
	@$(STAGE) eco $(TOP_BUILD)/5_3_eco.stamp \
	    $(foreach f,$(TOP_CORNERS) $(PART_EARLY_VIEWS) $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/vt_swap.tcl \
	        $(TOP_BUILD)/5_2_route_repair.odb $(TOP_BUILD)/5_3_eco.spef,-i $(f)) \
	    -o $(TOP_BUILD)/5_3_eco.odb -- $(OPENROAD) $(TOP_FLOW)/eco.tcl
	@grep -E "^(ECO|worst slack|Before|After)" $(TOP_BUILD)/logs/eco.log
	@# Repeaters on long wires into the partitions' inputs, routed with every other wire held
	@$(STAGE) repeat $(TOP_BUILD)/5_4_repeat.stamp \
	    $(foreach f,$(TOP_CORNERS) $(TOP_FLOW)/repeat.tcl $(CURDIR)/flow/scripts/drc_report.tcl \
	        $(CURDIR)/flow/scripts/held_reroute.tcl $(TOP_BUILD)/5_3_eco.odb $(TOP_BUILD)/5_3_eco.spef,-i $(f)) \
	    -o $(TOP_BUILD)/5_4_repeat.odb -o $(TOP_BUILD)/reports/5_4_repeat_drc.rpt -- \
	    $(OPENROAD) $(TOP_FLOW)/repeat.tcl
	@grep -E "^(Over|Repeater|Legalized|Routing violations)" $(TOP_BUILD)/logs/repeat.log

# The GDS takes the partition's own GDS for its eight instances.
TOP_GDS_CELLS := $(PART_GDS_CELLS) $(PART_BUILD)/6_final.gds
TOP_LYT := $(TOP_BUILD)/objects/klayout.lyt

top-final: top-eco
	@$(STAGE) fill $(TOP_BUILD)/6_1_fill.stamp \
	    $(foreach f,$(TOP_CORNERS) $(TOP_FLOW)/fill.tcl $(TOP_BUILD)/5_4_repeat.odb,-i $(f)) \
	    -o $(TOP_BUILD)/6_final.odb -o $(TOP_BUILD)/6_final.def -o $(TOP_BUILD)/6_final.v -- \
	    $(OPENROAD) $(TOP_FLOW)/fill.tcl
	@mkdir -p $(dir $(TOP_LYT))
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    --output $(TOP_LYT) --reference-dir $(TOP_BUILD) --lef-files $(shell sed -n \
	    's/^set platform(\(TECH_LEF\|SC_LEF\|ADDITIONAL_LEFS\)) {\(.*\)}$$/\2/p' $(TOP_BUILD)/1_synth.platform.tcl)
	@# KLayout's DEF reader drops wire stubs shorter than their width (sixth top: 4 on M2),
	@# so the GDS is streamed from a copy that gives each such stub as its rectangle.
	@$(STAGE) gds_def $(TOP_BUILD)/6_2_gds_def.stamp \
	    $(foreach f,$(TOP_BUILD)/6_final.def $(CURDIR)/scripts/def_end_rects.py,-i $(f)) \
	    -o $(TOP_BUILD)/6_final_gds.def -- python3 $(CURDIR)/scripts/def_end_rects.py \
	    $(shell sed -n 's/^set platform(TECH_LEF) {\(.*\)}$$/\1/p' $(TOP_BUILD)/1_synth.platform.tcl) \
	    $(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final_gds.def
	@$(STAGE) gds $(TOP_BUILD)/6_2_gds.stamp \
	    $(foreach f,$(TOP_BUILD)/6_final_gds.def $(TOP_LYT) $(TOP_GDS_CELLS),-i $(f)) \
	    -o $(TOP_BUILD)/6_final.gds -- env GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=rata_wge \
	    -rd in_def=$(TOP_BUILD)/6_final_gds.def -rd in_files="$(TOP_GDS_CELLS)" -rd seal_file= \
	    -rd out_file=$(TOP_BUILD)/6_final.gds -rd tech_file=$(TOP_LYT) -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py
	@$(STAGE) final_timing $(TOP_BUILD)/6_3_final_timing.stamp \
	    $(foreach f,$(TOP_CORNERS) $(PART_EARLY_VIEWS) $(TOP_FLOW)/final_timing.tcl $(TOP_BUILD)/6_final.odb,-i $(f)) \
	    -o $(TOP_BUILD)/6_final.spef -o $(TOP_BUILD)/reports/6_final_timing.rpt -- \
	    $(OPENROAD) $(TOP_FLOW)/final_timing.tcl
	@grep -E "^(Cells|worst slack|tns)" $(TOP_BUILD)/reports/6_final_timing.rpt

# Hand-off views
# Each corner's Liberty is written in a session of its own.
TOP_VIEW_INPUTS := $(TOP_CORNERS) $(TOP_FLOW)/views.tcl $(CURDIR)/flow/scripts/derate_checks.tcl \
                   $(CURDIR)/flow/scripts/min_arcs.tcl $(CURDIR)/constraints/rata_wge_shift.sdc \
                   $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.spef $(PART_EARLY_VIEWS) \
                   $(PART_BUILD)/views/wge_part_typical.lib $(PART_BUILD)/views/wge_part_typical_min.lib

.PHONY: top-views

top-views: top-final
	@$(STAGE) views_slow $(TOP_BUILD)/views/slow.stamp $(foreach f,$(TOP_VIEW_INPUTS),-i $(f)) \
	    -o $(TOP_BUILD)/views/rata_wge_slow.lib -o $(TOP_BUILD)/views/rata_wge_slow_min.lib \
	    -o $(TOP_BUILD)/views/rata_wge.lef -- env VIEW_CORNER=slow $(OPENROAD) $(TOP_FLOW)/views.tcl
	@$(STAGE) views_fast $(TOP_BUILD)/views/fast.stamp $(foreach f,$(TOP_VIEW_INPUTS),-i $(f)) \
	    -o $(TOP_BUILD)/views/rata_wge_fast.lib -o $(TOP_BUILD)/views/rata_wge_fast_min.lib -- \
	    env VIEW_CORNER=fast $(OPENROAD) $(TOP_FLOW)/views.tcl
	@$(STAGE) views_typical $(TOP_BUILD)/views/typical.stamp $(foreach f,$(TOP_VIEW_INPUTS),-i $(f)) \
	    -o $(TOP_BUILD)/views/rata_wge_typical.lib -o $(TOP_BUILD)/views/rata_wge_typical_min.lib -- \
	    env VIEW_CORNER=typical $(OPENROAD) $(TOP_FLOW)/views.tcl
