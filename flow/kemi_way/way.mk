# kemi_way flow through global placement, run from the repository root

WAY_BUILD := build/kemi_way
WAY_ORFS := $(abspath $(WAY_BUILD))/orfs
WAY_CONFIG := $(abspath flow/kemi_way/config.mk)
WAY_RTL := rtl/kemi_pkg.sv $(sort $(wildcard rtl/kemi_way*.sv)) rtl/kemi_sram_128x64.sv rtl/kemi_clock_gate.sv

# The platform sets DONT_USE_CELLS with '=', so only the command line can add
# to it. DFFHQx4 has no scan twin.
WAY_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
WAY_ORFS_MAKE := $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(WAY_CONFIG) WORK_HOME=$(WAY_ORFS) \
                 DONT_USE_CELLS="$(WAY_DONT_USE)"

# openroad stage: script, log name, environment
way_stage = mkdir -p $(WAY_BUILD)/logs && \
            $(3) openroad -threads 8 -no_init -no_splash -exit $(1) > $(WAY_BUILD)/logs/$(2).log 2>&1 \
            || { tail -n 40 $(WAY_BUILD)/logs/$(2).log; exit 1; }

.PHONY: way-synth way-floorplan way-place way-early way-check way-image way-cts way-route way-final way-views way-signoff

way-synth: $(WAY_BUILD)/1_synth.v

$(WAY_BUILD)/1_synth.v: $(WAY_RTL) flow/kemi_way/config.mk flow/common/common.mk
	$(WAY_ORFS_MAKE) clean_synth
	$(WAY_ORFS_MAKE) synth
	cp $(WAY_ORFS)/results/asap7/kemi_way/base/1_2_yosys.v $@
	cp $(WAY_ORFS)/reports/asap7/kemi_way/base/synth_stat.txt $(WAY_BUILD)/synth_stat.txt

way-floorplan: $(WAY_BUILD)/2_2_pdn.odb

$(WAY_BUILD)/2_1_floorplan.odb: $(WAY_BUILD)/1_synth.v flow/common/setup.tcl flow/common/scan_swap.tcl \
                                flow/common/check_macros.tcl flow/kemi_way/settings.tcl \
                                flow/kemi_way/floorplan.tcl flow/kemi_way/macros.tcl flow/kemi_way/pins.tcl
	$(call way_stage,flow/kemi_way/floorplan.tcl,2_1_floorplan)

$(WAY_BUILD)/2_2_pdn.odb: $(WAY_BUILD)/2_1_floorplan.odb flow/kemi_way/pdn.tcl
	$(call way_stage,flow/kemi_way/pdn.tcl,2_2_pdn)

way-place: $(WAY_BUILD)/3_place.odb

# A pattern in the SDC that matches nothing is only a warning in OpenSTA, so
# the log is searched for it.
$(WAY_BUILD)/3_place.odb: $(WAY_BUILD)/2_2_pdn.odb flow/kemi_way/place.tcl flow/kemi_way/kemi_way.sdc \
                          flow/common/scan_stitch.tcl flow/common/scan_ports.tcl flow/common/mirror.tcl flow/common/mirror.sh
	$(call way_stage,flow/kemi_way/place.tcl,3_place)
	flow/common/mirror.sh $(WAY_BUILD)/3_1_place.odb $@ $(WAY_BUILD)/logs/3_place_mirror.log
	$(call sdc_search,$(WAY_BUILD)/logs/3_place.log) || { rm -f $@; exit 1; }

way-image: $(WAY_BUILD)/placed.png

$(WAY_BUILD)/placed.png: $(WAY_BUILD)/3_place.odb flow/common/image.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui flow/common/image.tcl \
	  > $(WAY_BUILD)/logs/image.log 2>&1

way-early: $(WAY_BUILD)/3_place.odb
	signoff run signoff/kemi_way.toml --early $<

way-check: $(WAY_BUILD)/3_place.odb
	$(call way_stage,flow/common/floorplan_facts.tcl,facts)
	python3 scripts/check_floorplan.py $(WAY_BUILD)/floorplan_facts.json flow/kemi_way/settings.tcl

# Back end. Each target depends on the one before, so that way-final
# rebuilds from a clean checkout.
way-cts: $(WAY_BUILD)/4_cts.odb

$(WAY_BUILD)/4_cts.odb: $(WAY_BUILD)/3_place.odb flow/kemi_way/cts.tcl flow/kemi_way/report.tcl flow/kemi_way/macro_clocks.tcl \
                        flow/common/scan_reorder.tcl flow/common/scan_ports.tcl flow/common/mirror.tcl flow/common/mirror.sh
	$(call way_stage,flow/kemi_way/cts.tcl,4_cts)
	flow/common/mirror.sh $(WAY_BUILD)/4_1_cts.odb $@ $(WAY_BUILD)/logs/4_cts_mirror.log

way-route: $(WAY_BUILD)/5_2_route.odb

# Timing is repaired twice on global-route parasitics, each time in a
# session of its own. A second global_route in one session ran for over
# twenty minutes, against four for the first.
$(WAY_BUILD)/5_1_grt_repaired.odb: $(WAY_BUILD)/4_cts.odb flow/kemi_way/grt_repair.tcl
	$(call way_stage,flow/kemi_way/grt_repair.tcl,5_1_grt_repair_1,REPAIR_FROM=$(WAY_BUILD)/4_cts.odb \
	  REPAIR_TO=$(WAY_BUILD)/5_1_grt_repair_1.odb)
	$(call way_stage,flow/kemi_way/grt_repair.tcl,5_1_grt_repair_2,REPAIR_FROM=$(WAY_BUILD)/5_1_grt_repair_1.odb \
	  REPAIR_TO=$@)

$(WAY_BUILD)/5_1_grt.odb: $(WAY_BUILD)/5_1_grt_repaired.odb flow/kemi_way/grt.tcl flow/kemi_way/report.tcl
	$(call way_stage,flow/kemi_way/grt.tcl,5_1_grt)

# The grid is judged on the global-routed way before the long detailed route
$(WAY_BUILD)/reports/5_1_ir.rpt: $(WAY_BUILD)/5_1_grt.odb flow/kemi_way/ir.tcl
	$(call way_stage,flow/kemi_way/ir.tcl,5_1_ir)

$(WAY_BUILD)/5_2_route.odb: $(WAY_BUILD)/5_1_grt.odb $(WAY_BUILD)/reports/5_1_ir.rpt flow/kemi_way/route.tcl
	$(call way_stage,flow/kemi_way/route.tcl,5_2_route)

way-final: $(WAY_BUILD)/6_final.gds $(WAY_BUILD)/routed.png

# Setup misses of a few ps on the extracted layout are mended by sizing on
# the routed way
$(WAY_BUILD)/5_3_eco.odb: $(WAY_BUILD)/5_2_route.odb flow/common/eco.tcl flow/common/eco_apply.tcl \
                         flow/kemi_way/settings.tcl
	$(call way_stage,flow/common/eco.tcl,5_3_eco,ECO_LEVEL=kemi_way)
	$(call way_stage,flow/common/eco_apply.tcl,5_3_eco_apply,ECO_LEVEL=kemi_way)

# Hold misses left on the extracted layout get delay cells and a new route
$(WAY_BUILD)/5_4_eco_hold.odb: $(WAY_BUILD)/5_3_eco.odb flow/kemi_way/eco_hold.tcl flow/kemi_way/slew_mend.tcl
	$(call way_stage,flow/kemi_way/eco_hold.tcl,5_4_eco_hold)

# The hold repair's route moves wires, so the swaps run again on its result
$(WAY_BUILD)/5_5_eco.odb: $(WAY_BUILD)/5_4_eco_hold.odb flow/common/eco.tcl flow/common/eco_apply.tcl
	$(call way_stage,flow/common/eco.tcl,5_5_eco,ECO_LEVEL=kemi_way ECO_FROM=$< ECO_STAGE=5_5_eco)
	$(call way_stage,flow/common/eco_apply.tcl,5_5_eco_apply,ECO_LEVEL=kemi_way ECO_FROM=$< ECO_STAGE=5_5_eco)

$(WAY_BUILD)/6_1_fill.odb: $(WAY_BUILD)/5_5_eco.odb flow/kemi_way/fill.tcl
	$(call way_stage,flow/kemi_way/fill.tcl,6_1_fill)

$(WAY_BUILD)/6_final.odb: $(WAY_BUILD)/6_1_fill.odb flow/kemi_way/final.tcl flow/kemi_way/macro_clocks.tcl
	$(call way_stage,flow/kemi_way/final.tcl,6_final)

# KLayout finds the LEFs from the DEF's folder
WAY_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
            $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
            $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
            $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
WAY_GDS_CELLS := $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds \
                 $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds

$(WAY_BUILD)/kemi_way.lyt: $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(WAY_LEFS) --reference-dir $(WAY_BUILD)

# The second pass writes the GDS without KLayout's dates and gives the
# way's via cells names of their own (flow/kemi_way/gds_via_names.py), so
# that the top's GDS does not merge them into its own vias of one name.
$(WAY_BUILD)/6_final.gds: $(WAY_BUILD)/6_final.odb $(WAY_BUILD)/kemi_way.lyt flow/kemi_way/gds_via_names.py
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=kemi_way \
	  -rd in_def=$(WAY_BUILD)/6_final.def -rd in_files="$(WAY_GDS_CELLS)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(WAY_BUILD)/kemi_way.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(WAY_BUILD)/logs/6_gds.log 2>&1 \
	  || { rm -f $@; tail -n 20 $(WAY_BUILD)/logs/6_gds.log; exit 1; }
	klayout -zz -rd in_file=$@ -rd out_file=$@.tmp -r flow/kemi_way/gds_via_names.py >> $(WAY_BUILD)/logs/6_gds.log 2>&1 \
	  && mv $@.tmp $@ || { rm -f $@ $@.tmp; tail -n 20 $(WAY_BUILD)/logs/6_gds.log; exit 1; }

$(WAY_BUILD)/routed.png: $(WAY_BUILD)/6_final.odb flow/common/image.tcl
	IMAGE_ODB=$< IMAGE_FILE=$@ IMAGE_WIDTH=400 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -gui flow/common/image.tcl > $(WAY_BUILD)/logs/routed_image.log 2>&1

# Hand-off views for the top, written by the top's view script, one
# session a corner
WAY_VIEW_DIR := build/views
way-views: $(WAY_BUILD)/6_final.gds
	mkdir -p $(WAY_VIEW_DIR)/logs
	VIEW_CORNER=LEF VIEWS_DIR=$(WAY_VIEW_DIR) WAY_ODB=$(WAY_BUILD)/6_final.odb \
	  openroad -threads 8 -no_init -no_splash -exit flow/views/write_views.tcl > $(WAY_VIEW_DIR)/logs/lef.log 2>&1
	for corner in SS TT FF; do \
	  VIEW_CORNER=$$corner VIEWS_DIR=$(WAY_VIEW_DIR) WAY_ODB=$(WAY_BUILD)/6_final.odb \
	    WAY_SPEF=$(WAY_BUILD)/handoff/kemi_way_$$corner.spef VIEW_SDC=flow/views/kemi_way_views.sdc \
	    VIEW_CLOCK=propagated \
	    openroad -threads 8 -no_init -no_splash -exit flow/views/write_views.tcl \
	    > $(WAY_VIEW_DIR)/logs/lib_$$corner.log 2>&1 || exit 1; \
	done

way-signoff: way-views
	signoff run signoff/kemi_way.toml --out build/signoff/kemi_way
