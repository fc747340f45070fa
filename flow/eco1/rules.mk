# ECO 1 on the released top
#
# The patches in eco/ are applied to a copy of the sources under build/eco1/src, which
# is synthesised with the top's settings. The registers whose next state changed are
# found by comparing that netlist with the released one, and their fan-in cones go into
# the top's released final database. The partition and its views are the released ones.

ECO_BUILD := $(CURDIR)/build/eco1
ECO_FLOW := $(CURDIR)/flow/eco1
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard $(CURDIR)/eco/*.patch))
ECO_START := $(TOP_BUILD)/6_final.odb
ECO_RTL = $(sort $(wildcard $(ECO_SRC)/rtl/top/*.v)) $(sort $(wildcard $(ECO_SRC)/rtl/common/*.v)) \
          $(ECO_SRC)/rtl/wge_config.vh
ECO_SESSION := $(TOP_FLOW)/settings.tcl $(CURDIR)/flow/scripts/session.tcl $(TOP_SDC) \
               $(ECO_BUILD)/1_synth.platform.tcl $(PART_VIEWS)
ECO_CORNERS := $(ECO_SESSION) $(TOP_FLOW)/corners.tcl $(PART_FLOW)/corners.tcl
ECO_LIBERTY = $(filter-out %SRAM%,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*))

# The added registers take the clock leaf and scan enable of the counter beside them,
# and join the scan chain ahead of its bit 0.
ECO_NEIGHBOURS := u_core_regs.padding u_core_regs.packs[%d]$$_SDFF_PN0_ \
                  u_core_regs.pack_counted u_core_regs.tile_counted$$_SDFF_PN0_
ECO_SCAN_BEFORE := u_core_regs.packs[0]$$_SDFF_PN0_
ECO_SCAN_BUFFER := BUFx2_ASAP7_75t_R

eco1-%: export FLOW_BUILD := $(ECO_BUILD)
eco1-%: export FLOW_SETTINGS := $(TOP_FLOW)/settings.tcl
eco1-%: export FLOW_SDC := $(TOP_SDC)
eco1-%: export FLOW_THREADS := $(THREADS)
eco1-%: export FLOW_DONT_USE := $(DONT_USE)
eco1-%: export FLOW_HOME := $(FLOW_HOME)

.PHONY: eco1-src eco1-synth eco1-diff eco1-netlist eco1-place eco1-route eco1-eco eco1-final eco1-views

# Patched sources
# Rewritten on every run, but only files whose content changed get a new date or hash.
eco1-src:
	@$(ECO_FLOW)/apply_patches.sh $(ECO_SRC) $(ECO_PATCHES)

eco1-synth: eco1-src
	@$(STAGE) synth $(ECO_BUILD)/1_synth.stamp \
	    $(foreach f,$(ECO_RTL) $(TOP_SDC) $(TOP_FLOW)/config.mk $(CURDIR)/flow/scripts/synth.sh \
	        $(PART_LEF) $(PART_LIB),-i $(f)) \
	    -o $(ECO_BUILD)/1_synth.v -o $(ECO_BUILD)/1_synth.platform.tcl -- \
	    $(CURDIR)/flow/scripts/synth.sh $(TOP_FLOW)/config.mk $(ECO_BUILD) "$(SYNTH_DONT_USE)" \
	    PROJECT_ROOT=$(CURDIR) RTL_DIR=$(ECO_SRC)/rtl NUM_CORES=$(THREADS) \
	    PART_LEF=$(PART_LEF) PART_LIB=$(PART_LIB)

eco1-diff: eco1-synth
	@$(STAGE) eco_diff $(ECO_BUILD)/cones.stamp \
	    $(foreach f,$(TOP_BUILD)/1_synth.v $(ECO_BUILD)/1_synth.v $(ECO_FLOW)/eco_diff.py $(ECO_FLOW)/netlist.py,-i $(f)) \
	    -o $(ECO_BUILD)/cones.json -- python3 $(ECO_FLOW)/eco_diff.py \
	    --released $(TOP_BUILD)/1_synth.v --eco $(ECO_BUILD)/1_synth.v \
	    --lef $(shell sed -n 's/^set platform(\(SC_LEF\|ADDITIONAL_LEFS\)) {\(.*\)}$$/\2/p' $(TOP_BUILD)/1_synth.platform.tcl) \
	    --liberty $(ECO_LIBERTY) --out $(ECO_BUILD)/cones.json

eco1-netlist: eco1-diff top-final
	@$(STAGE) eco1_netlist $(ECO_BUILD)/5_1_eco1_netlist.stamp \
	    $(foreach f,$(ECO_SESSION) $(ECO_FLOW)/netlist.tcl $(ECO_BUILD)/cones.json $(ECO_START),-i $(f)) \
	    -o $(ECO_BUILD)/5_1_eco1_netlist.odb -- env ECO_START=$(ECO_START) \
	    ECO_NEIGHBOURS='$(ECO_NEIGHBOURS)' ECO_SCAN_BEFORE='$(ECO_SCAN_BEFORE)' ECO_SCAN_BUFFER=$(ECO_SCAN_BUFFER) \
	    $(OPENROAD) $(ECO_FLOW)/netlist.tcl
	@grep -E "^(ECO cells|Scan|Swept)" $(ECO_BUILD)/logs/eco1_netlist.log

eco1-place: eco1-netlist
	@$(STAGE) eco1_place $(ECO_BUILD)/5_2_eco1_place.stamp \
	    $(foreach f,$(ECO_CORNERS) $(ECO_FLOW)/place.tcl $(ECO_BUILD)/5_1_eco1_netlist.odb,-i $(f)) \
	    -o $(ECO_BUILD)/5_2_eco1_place.odb -- $(OPENROAD) $(ECO_FLOW)/place.tcl

eco1-route: eco1-place
	@$(STAGE) eco1_route $(ECO_BUILD)/5_3_eco1_route.stamp \
	    $(foreach f,$(ECO_CORNERS) $(ECO_FLOW)/route.tcl $(CURDIR)/flow/scripts/drc_report.tcl \
	        $(CURDIR)/flow/scripts/held_reroute.tcl $(ECO_BUILD)/5_2_eco1_place.odb,-i $(f)) \
	    -o $(ECO_BUILD)/5_3_eco1_route.odb -- $(OPENROAD) $(ECO_FLOW)/route.tcl
	@grep -E "^(Released nets|Routing)" $(ECO_BUILD)/logs/eco1_route.log
	@$(STAGE) eco1_route_repair $(ECO_BUILD)/5_2_route_repair.stamp \
	    $(foreach f,$(ECO_CORNERS) $(ECO_FLOW)/route_repair.tcl $(CURDIR)/flow/scripts/drc_report.tcl \
	        $(CURDIR)/flow/scripts/held_reroute.tcl $(ECO_BUILD)/5_3_eco1_route.odb \
	        $(ECO_BUILD)/reports/5_3_eco1_route_drc.rpt,-i $(f)) \
	    -o $(ECO_BUILD)/5_2_route_repair.odb -- $(OPENROAD) $(ECO_FLOW)/route_repair.tcl
	@grep -E "^(Pass|Routing violations)" $(ECO_BUILD)/logs/eco1_route_repair.log

# Timing repair on the extracted routes (threshold-voltage swaps only), as the top's own
# timing ECO; the wires are extracted by the top's script in a session of its own.
eco1-eco: eco1-route
	@$(STAGE) eco_extract $(ECO_BUILD)/5_3_eco_extract.stamp \
	    $(foreach f,$(ECO_CORNERS) $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/vt_swap.tcl $(ECO_BUILD)/5_2_route_repair.odb,-i $(f)) \
	    -o $(ECO_BUILD)/5_3_eco.spef -- env ECO_EXTRACT=1 $(OPENROAD) $(TOP_FLOW)/eco.tcl
	@$(STAGE) eco1_timing $(ECO_BUILD)/5_3_eco1_timing.stamp \
	    $(foreach f,$(ECO_CORNERS) $(ECO_FLOW)/timing.tcl $(TOP_FLOW)/vt_swap.tcl $(ECO_BUILD)/5_2_route_repair.odb \
	        $(ECO_BUILD)/5_3_eco.spef $(ECO_BUILD)/cones.json,-i $(f)) \
	    -o $(ECO_BUILD)/5_3_eco1_timing.odb -o $(ECO_BUILD)/reports/5_3_eco1_setup_through.txt -- \
	    $(OPENROAD) $(ECO_FLOW)/timing.tcl
	@grep -E "^(ECO1|worst slack|Before|After)" $(ECO_BUILD)/logs/eco1_timing.log
	@$(STAGE) eco1_timing_shift $(ECO_BUILD)/5_3_eco.stamp \
	    $(foreach f,$(ECO_CORNERS) $(CURDIR)/constraints/rata_wge_shift.sdc $(ECO_FLOW)/timing_shift.tcl \
	        $(TOP_FLOW)/vt_swap.tcl $(ECO_BUILD)/5_3_eco1_timing.odb $(ECO_BUILD)/5_3_eco.spef \
	        $(ECO_BUILD)/reports/5_3_eco1_setup_through.txt,-i $(f)) \
	    -o $(ECO_BUILD)/5_3_eco.odb -- env FLOW_SDC=$(CURDIR)/constraints/rata_wge_shift.sdc \
	    $(OPENROAD) $(ECO_FLOW)/timing_shift.tcl
	@grep -E "^(ECO1|Before)" $(ECO_BUILD)/logs/eco1_timing_shift.log

# From the routed database on, the top's own stage scripts run in the ECO's folder.
ECO_LYT := $(ECO_BUILD)/objects/klayout.lyt

eco1-final: eco1-eco
	@$(STAGE) fill $(ECO_BUILD)/6_1_fill.stamp \
	    $(foreach f,$(ECO_CORNERS) $(TOP_FLOW)/fill.tcl $(ECO_BUILD)/5_3_eco.odb,-i $(f)) \
	    -o $(ECO_BUILD)/6_final.odb -o $(ECO_BUILD)/6_final.def -o $(ECO_BUILD)/6_final.v -- \
	    $(OPENROAD) $(TOP_FLOW)/fill.tcl
	@mkdir -p $(dir $(ECO_LYT))
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    --output $(ECO_LYT) --reference-dir $(ECO_BUILD) --lef-files $(shell sed -n \
	    's/^set platform(\(TECH_LEF\|SC_LEF\|ADDITIONAL_LEFS\)) {\(.*\)}$$/\2/p' $(TOP_BUILD)/1_synth.platform.tcl)
	@$(STAGE) gds_def $(ECO_BUILD)/6_2_gds_def.stamp \
	    $(foreach f,$(ECO_BUILD)/6_final.def $(CURDIR)/scripts/def_end_rects.py,-i $(f)) \
	    -o $(ECO_BUILD)/6_final_gds.def -- python3 $(CURDIR)/scripts/def_end_rects.py \
	    $(shell sed -n 's/^set platform(TECH_LEF) {\(.*\)}$$/\1/p' $(TOP_BUILD)/1_synth.platform.tcl) \
	    $(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final_gds.def
	@$(STAGE) gds $(ECO_BUILD)/6_2_gds.stamp \
	    $(foreach f,$(ECO_BUILD)/6_final_gds.def $(ECO_LYT) $(TOP_GDS_CELLS),-i $(f)) \
	    -o $(ECO_BUILD)/6_final.gds -- env GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=rata_wge \
	    -rd in_def=$(ECO_BUILD)/6_final_gds.def -rd in_files="$(TOP_GDS_CELLS)" -rd seal_file= \
	    -rd out_file=$(ECO_BUILD)/6_final.gds -rd tech_file=$(ECO_LYT) -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py
	@$(STAGE) final_timing $(ECO_BUILD)/6_3_final_timing.stamp \
	    $(foreach f,$(ECO_CORNERS) $(PART_EARLY_VIEWS) $(TOP_FLOW)/final_timing.tcl $(ECO_BUILD)/6_final.odb,-i $(f)) \
	    -o $(ECO_BUILD)/6_final.spef -o $(ECO_BUILD)/reports/6_final_timing.rpt -- \
	    $(OPENROAD) $(TOP_FLOW)/final_timing.tcl
	@grep -E "^(Cells|worst slack|tns)" $(ECO_BUILD)/reports/6_final_timing.rpt

ECO_VIEW_INPUTS := $(ECO_CORNERS) $(TOP_FLOW)/views.tcl $(CURDIR)/flow/scripts/derate_checks.tcl \
                   $(CURDIR)/flow/scripts/min_arcs.tcl $(CURDIR)/constraints/rata_wge_shift.sdc \
                   $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.spef $(PART_EARLY_VIEWS) \
                   $(PART_BUILD)/views/wge_part_typical.lib $(PART_BUILD)/views/wge_part_typical_min.lib

eco1-views: eco1-final
	@$(STAGE) views_slow $(ECO_BUILD)/views/slow.stamp $(foreach f,$(ECO_VIEW_INPUTS),-i $(f)) \
	    -o $(ECO_BUILD)/views/rata_wge_slow.lib -o $(ECO_BUILD)/views/rata_wge_slow_min.lib \
	    -o $(ECO_BUILD)/views/rata_wge.lef -- env VIEW_CORNER=slow $(OPENROAD) $(TOP_FLOW)/views.tcl
	@$(STAGE) views_fast $(ECO_BUILD)/views/fast.stamp $(foreach f,$(ECO_VIEW_INPUTS),-i $(f)) \
	    -o $(ECO_BUILD)/views/rata_wge_fast.lib -o $(ECO_BUILD)/views/rata_wge_fast_min.lib -- \
	    env VIEW_CORNER=fast $(OPENROAD) $(TOP_FLOW)/views.tcl
	@$(STAGE) views_typical $(ECO_BUILD)/views/typical.stamp $(foreach f,$(ECO_VIEW_INPUTS),-i $(f)) \
	    -o $(ECO_BUILD)/views/rata_wge_typical.lib -o $(ECO_BUILD)/views/rata_wge_typical_min.lib -- \
	    env VIEW_CORNER=typical $(OPENROAD) $(TOP_FLOW)/views.tcl
