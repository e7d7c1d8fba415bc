# kemi_fre flow from synthesis to GDS, run from the repository root

TOP_BUILD := build/kemi_fre
TOP_ORFS := $(abspath $(TOP_BUILD))/orfs
TOP_CONFIG := $(abspath flow/kemi_fre/config.mk)
TOP_RTL := $(wildcard rtl/*.sv)

# Same exclusions as the way: DFFHQx4 has no scan twin
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
TOP_ORFS_MAKE := $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_ORFS) \
                 DONT_USE_CELLS="$(TOP_DONT_USE)"

# Way views
# They are written from the way's placed database until a routed one with
# its parasitics exists: give WAY_VIEW_ODB, WAY_VIEW_SPEF and
# WAY_VIEW_CLOCK=propagated on the command line then.
VIEWS := build/views
WAY_VIEW_ODB ?= build/kemi_way/3_place.odb
WAY_VIEW_SPEF ?=
WAY_VIEW_CLOCK ?= ideal
WAY_VIEWS := $(VIEWS)/kemi_way.lef $(VIEWS)/kemi_way_SS.lib $(VIEWS)/kemi_way_TT.lib $(VIEWS)/kemi_way_FF.lib

# openroad stage: script, log name, log folder, environment
top_stage = mkdir -p $(3) && \
            $(4) openroad -threads 8 -no_init -no_splash -exit $(1) > $(3)/$(2).log 2>&1 \
            || { tail -n 40 $(3)/$(2).log; exit 1; }

.PHONY: top-views top-synth top-floorplan top-place top-early top-cts FORCE

top-views: $(WAY_VIEWS)

# One session for each view. With several corners loaded, write_timing_model
# gives every view the slow corner's clock-to-output.
$(VIEWS)/kemi_way.lef: $(WAY_VIEW_ODB) flow/views/write_views.tcl
	$(call top_stage,flow/views/write_views.tcl,lef,$(VIEWS)/logs,\
	  VIEW_CORNER=LEF VIEWS_DIR=$(VIEWS) WAY_ODB=$(WAY_VIEW_ODB))

$(VIEWS)/kemi_way_%.lib: $(WAY_VIEW_ODB) flow/views/write_views.tcl flow/views/model_pins.tcl \
                         flow/views/kemi_way_views.sdc
	$(call top_stage,flow/views/write_views.tcl,lib_$*,$(VIEWS)/logs,\
	  VIEW_CORNER=$* VIEWS_DIR=$(VIEWS) WAY_ODB=$(WAY_VIEW_ODB) WAY_SPEF=$(WAY_VIEW_SPEF) \
	  VIEW_SDC=flow/views/kemi_way_views.sdc VIEW_CLOCK=$(WAY_VIEW_CLOCK))

# Synthesis stops at the netlist: ORFS's own database step would need the
# way's views, which the floorplan reads instead. The black box keeps the
# way's local parameters on each instance, which OpenSTA cannot read, so
# they are dropped from the netlist.
top-synth: $(TOP_BUILD)/1_synth.v

$(TOP_BUILD)/1_synth.v: $(TOP_RTL) flow/kemi_fre/config.mk flow/common/common.mk flow/kemi_fre/kemi_fre.sdc
	$(TOP_ORFS_MAKE) clean_synth
	$(TOP_ORFS_MAKE) $(TOP_ORFS)/results/asap7/kemi_fre/base/1_2_yosys.v
	perl -0pe 's/^(\s*kemi_way)\s+#\((?:\s*\.\w+\([^()]*\)\s*,?)*\s*\)/$$1/mg' \
	  $(TOP_ORFS)/results/asap7/kemi_fre/base/1_2_yosys.v > $@
	cp $(TOP_ORFS)/reports/asap7/kemi_fre/base/synth_stat.txt $(TOP_BUILD)/synth_stat.txt

top-floorplan: $(TOP_BUILD)/2_2_pdn.odb

$(TOP_BUILD)/2_1_floorplan.odb: $(TOP_BUILD)/1_synth.v $(WAY_VIEWS) flow/common/setup.tcl \
                                flow/common/scan_swap.tcl flow/kemi_fre/load.tcl flow/kemi_fre/settings.tcl \
                                flow/kemi_fre/floorplan.tcl flow/kemi_fre/ways.tcl flow/kemi_fre/check_ways.tcl \
                                flow/kemi_fre/pins.tcl flow/kemi_fre/kemi_fre.sdc
	$(call top_stage,flow/kemi_fre/floorplan.tcl,2_1_floorplan,$(TOP_BUILD)/logs)

$(TOP_BUILD)/2_2_pdn.odb: $(TOP_BUILD)/2_1_floorplan.odb flow/kemi_fre/pdn.tcl
	$(call top_stage,flow/kemi_fre/pdn.tcl,2_2_pdn,$(TOP_BUILD)/logs)

top-place: $(TOP_BUILD)/3_place.odb $(TOP_BUILD)/placed.png

# OpenSTA only warns about a pattern in the SDC that matches nothing, so the
# stage logs are searched for it, and the database is removed on a match.
$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/2_2_pdn.odb flow/kemi_fre/place.tcl flow/kemi_fre/scan_stitch.tcl \
                          flow/kemi_fre/check_ways.tcl flow/kemi_fre/check_place.tcl flow/kemi_fre/pins.tcl
	$(call top_stage,flow/kemi_fre/place.tcl,3_place,$(TOP_BUILD)/logs)
	$(call sdc_search,$(TOP_BUILD)/logs/2_1_floorplan.log $(TOP_BUILD)/logs/3_place.log) || { rm -f $@; exit 1; }

$(TOP_BUILD)/placed.png: $(TOP_BUILD)/3_place.odb flow/kemi_fre/image.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui flow/kemi_fre/image.tcl \
	  > $(TOP_BUILD)/logs/image.log 2>&1

# Clock tree. CTS_WAY_VIEWS can name views written from a way with its own
# tree, in place of build/views. The clock report fails the target when a
# clock limit is broken, and keeps the database.
CTS_WAY_VIEWS ?= $(VIEWS)
CTS_VIEW_FILES := $(CTS_WAY_VIEWS)/kemi_way.lef $(CTS_WAY_VIEWS)/kemi_way_SS.lib $(CTS_WAY_VIEWS)/kemi_way_FF.lib

# The stage runs again when CTS_WAY_VIEWS names another folder
$(TOP_BUILD)/cts_views.txt: FORCE
	@mkdir -p $(@D)
	@echo $(CTS_WAY_VIEWS) | cmp -s - $@ || echo $(CTS_WAY_VIEWS) > $@

FORCE:

top-cts: $(TOP_BUILD)/4_cts.odb
	python3 scripts/clock_report.py --db $< --views $(CTS_WAY_VIEWS) --out $(TOP_BUILD)/clock \
	  | tee $(TOP_BUILD)/reports/4_cts.clock.rpt; exit $${PIPESTATUS[0]}

$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/3_place.odb $(CTS_VIEW_FILES) $(TOP_BUILD)/cts_views.txt flow/common/setup.tcl flow/kemi_fre/settings.tcl \
                        flow/kemi_fre/views.tcl flow/kemi_fre/cts.tcl flow/kemi_fre/late_registers.tcl flow/kemi_fre/htree.tcl flow/kemi_fre/kemi_fre.sdc
	$(call top_stage,flow/kemi_fre/cts.tcl,4_cts,$(TOP_BUILD)/logs,CTS_WAY_VIEWS=$(CTS_WAY_VIEWS))
	$(call sdc_search,$(TOP_BUILD)/logs/4_cts.log) || { rm -f $@; exit 1; }

# The way's views stand in its [[macro]] entry, so paths into and out of it
# are judged too. An early run judges no power, so it needs no way figure.
top-early: $(TOP_BUILD)/3_place.odb $(WAY_VIEWS)
	signoff run signoff/kemi_fre.toml --early $< --out build/h_flow_top/early -D views=$(VIEWS) \
	  -D way_power=signoff/kemi_way_power.no_layout.toml

# Floorplan and scan targets of the placed top. TOP_CHECK_EDIT can name a
# Tcl fault sourced on the database before its facts are read.
TOP_CHECK_ODB ?= $(TOP_BUILD)/3_place.odb
TOP_CHECK_OUT ?= $(TOP_BUILD)
TOP_CHECK_EDIT ?=

.PHONY: top-check

top-check: $(TOP_CHECK_ODB)
	mkdir -p $(TOP_CHECK_OUT)/logs && rm -f $(TOP_CHECK_OUT)/floorplan_facts.json
	FACTS_ODB=$< FACTS_JSON=$(TOP_CHECK_OUT)/floorplan_facts.json FACTS_EDIT=$(TOP_CHECK_EDIT) \
	  openroad -threads 4 -no_init -no_splash -exit flow/kemi_fre/floorplan_facts.tcl \
	  > $(TOP_CHECK_OUT)/logs/facts.log 2>&1 || { tail -n 40 $(TOP_CHECK_OUT)/logs/facts.log; exit 1; }
	python3 scripts/check_top_floorplan.py $(TOP_CHECK_OUT)/floorplan_facts.json flow/kemi_fre/settings.tcl

# Back end
# Every stage reads the views that the tree was balanced with, and each
# depends on the one before, so that top-final rebuilds from a clean
# checkout.
TOP_STAGE_ENV := CTS_WAY_VIEWS=$(CTS_WAY_VIEWS)

.PHONY: top-route top-final

top-route: $(TOP_BUILD)/5_2_route.odb

# Timing is repaired twice on global-route parasitics, each pass on a fresh
# route in its own session, as in the way.
$(TOP_BUILD)/5_1_grt_repair_1.odb: $(TOP_BUILD)/4_cts.odb $(CTS_VIEW_FILES) flow/kemi_fre/settings.tcl \
                                   flow/kemi_fre/views.tcl flow/kemi_fre/route_layers.tcl flow/kemi_fre/grt_repair.tcl
	$(call top_stage,flow/kemi_fre/grt_repair.tcl,5_1_grt_repair_1,$(TOP_BUILD)/logs,$(TOP_STAGE_ENV) \
	  REPAIR_FROM=$(TOP_BUILD)/4_cts.odb REPAIR_TO=$@)

$(TOP_BUILD)/5_1_grt_repaired.odb: $(TOP_BUILD)/5_1_grt_repair_1.odb
	$(call top_stage,flow/kemi_fre/grt_repair.tcl,5_1_grt_repair_2,$(TOP_BUILD)/logs,$(TOP_STAGE_ENV) \
	  REPAIR_FROM=$< REPAIR_TO=$@)

$(TOP_BUILD)/5_1_grt.odb: $(TOP_BUILD)/5_1_grt_repaired.odb flow/kemi_fre/route_layers.tcl flow/kemi_fre/grt.tcl \
                          flow/kemi_fre/report.tcl
	$(call top_stage,flow/kemi_fre/grt.tcl,5_1_grt,$(TOP_BUILD)/logs,$(TOP_STAGE_ENV))

$(TOP_BUILD)/5_2_route.odb: $(TOP_BUILD)/5_1_grt.odb flow/kemi_fre/route.tcl
	$(call top_stage,flow/kemi_fre/route.tcl,5_2_route,$(TOP_BUILD)/logs,$(TOP_STAGE_ENV))

# The clock report is read again on the extracted layout
top-final: $(TOP_BUILD)/6_final.gds $(TOP_BUILD)/routed.png
	python3 scripts/clock_report.py --db $(TOP_BUILD)/6_final.odb --views $(CTS_WAY_VIEWS) \
	  --top-spef $(TOP_BUILD)/handoff/kemi_fre_SS.spef --out $(TOP_BUILD)/clock_final \
	  | tee $(TOP_BUILD)/reports/6_final.clock.rpt; exit $${PIPESTATUS[0]}

# Setup misses of a few ps on the extracted layout are mended by threshold
# swaps on the routed top, as in the way
$(TOP_BUILD)/5_3_eco.odb: $(TOP_BUILD)/5_2_route.odb flow/common/eco.tcl flow/common/eco_apply.tcl \
                          flow/kemi_fre/settings.tcl
	$(call top_stage,flow/common/eco.tcl,5_3_eco,$(TOP_BUILD)/logs,$(TOP_STAGE_ENV) ECO_LEVEL=kemi_fre)
	$(call top_stage,flow/common/eco_apply.tcl,5_3_eco_apply,$(TOP_BUILD)/logs,$(TOP_STAGE_ENV) ECO_LEVEL=kemi_fre)

# Delay cells for the last hold misses and stronger drivers for the last
# slew misses, each net that they touch routed again
$(TOP_BUILD)/5_4_eco.odb: $(TOP_BUILD)/5_3_eco.odb flow/kemi_fre/eco_route.tcl flow/kemi_fre/late_registers.tcl flow/kemi_fre/route_layers.tcl \
                          flow/kemi_fre/settings.tcl
	$(call top_stage,flow/kemi_fre/eco_route.tcl,5_4_eco,$(TOP_BUILD)/logs,$(TOP_STAGE_ENV))

$(TOP_BUILD)/6_1_fill.odb: $(TOP_BUILD)/5_4_eco.odb flow/kemi_fre/supplies.tcl flow/kemi_fre/fill.tcl
	$(call top_stage,flow/kemi_fre/fill.tcl,6_1_fill,$(TOP_BUILD)/logs,$(TOP_STAGE_ENV))

# The DEF, the netlist and the parasitics are written with the database
$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/6_1_fill.odb flow/kemi_fre/supplies.tcl flow/kemi_fre/final.tcl flow/kemi_fre/report.tcl
	$(call top_stage,flow/kemi_fre/final.tcl,6_final,$(TOP_BUILD)/logs,$(TOP_STAGE_ENV))

# GDS
# The ways are placed instances of kemi_way, and their layout comes from
# the way's own GDS. KLayout finds the LEFs from the DEF's folder.
TOP_WAY_GDS ?= build/kemi_way/6_final.gds
TOP_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
            $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
            $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
            $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef \
            $(CTS_WAY_VIEWS)/kemi_way.lef
TOP_GDS_CELLS := $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds \
                 $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds

$(TOP_BUILD)/kemi_fre.lyt: $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt $(CTS_WAY_VIEWS)/kemi_way.lef
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TOP_LEFS) --reference-dir $(TOP_BUILD)

# The platform's register file has no layout, and only it may stay empty
$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/kemi_fre.lyt $(TOP_WAY_GDS) flow/common/gds_times.py
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=kemi_fre \
	  -rd in_def=$(TOP_BUILD)/6_final.def -rd in_files="$(TOP_GDS_CELLS) $(TOP_WAY_GDS)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(TOP_BUILD)/kemi_fre.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP_BUILD)/logs/6_gds.log 2>&1 \
	  || { rm -f $@; tail -n 20 $(TOP_BUILD)/logs/6_gds.log; exit 1; }
	klayout -zz -rd in_file=$@ -rd out_file=$@.tmp -r flow/common/gds_times.py >> $(TOP_BUILD)/logs/6_gds.log 2>&1 \
	  && mv $@.tmp $@ || { rm -f $@ $@.tmp; tail -n 20 $(TOP_BUILD)/logs/6_gds.log; exit 1; }

# Picture of the routed top, narrow enough to stay under 1 MB
$(TOP_BUILD)/routed.png: $(TOP_BUILD)/6_final.odb flow/kemi_fre/image.tcl
	IMAGE_DB=$< IMAGE_OUT=$@ IMAGE_WIDTH=1200 IMAGE_ROUTED=1 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -gui flow/kemi_fre/image.tcl > $(TOP_BUILD)/logs/routed_image.log 2>&1
