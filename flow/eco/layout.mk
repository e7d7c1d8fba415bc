# Release 1.1 ECO on the routed top, run from the repository root

ECO_BUILD := build/eco
ECO_RTL := $(ECO_BUILD)/source/rtl
ECO_ORFS := $(abspath $(ECO_BUILD))/orfs

.PHONY: eco-synth eco-final

# Synthesis
# The patched copy of the RTL goes through the top's own ORFS configuration
# and netlist edit, so that the two netlists differ only where the RTL does.
eco-synth: $(ECO_BUILD)/1_synth.v

# Expanded when the recipe runs, after the patched copy exists
ECO_VERILOG = $(abspath $(ECO_RTL))/kemi_pkg.sv \
              $(filter-out %/kemi_pkg.sv,$(sort $(wildcard $(abspath $(ECO_RTL))/*.sv)))
ECO_ORFS_MAKE = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(ECO_ORFS) \
                 DONT_USE_CELLS="$(TOP_DONT_USE)" VERILOG_FILES="$(ECO_VERILOG)"

$(ECO_BUILD)/1_synth.v: $(ECO_RTL)/kemi_parser.sv flow/kemi_fre/config.mk flow/common/common.mk flow/kemi_fre/kemi_fre.sdc
	mkdir -p $(@D)
	$(ECO_ORFS_MAKE) clean_synth
	$(ECO_ORFS_MAKE) $(ECO_ORFS)/results/asap7/kemi_fre/base/1_2_yosys.v
	perl -0pe 's/^(\s*kemi_way)\s+#\((?:\s*\.\w+\([^()]*\)\s*,?)*\s*\)/$$1/mg' \
	  $(ECO_ORFS)/results/asap7/kemi_fre/base/1_2_yosys.v > $@
	cp $(ECO_ORFS)/reports/asap7/kemi_fre/base/synth_stat.txt $(ECO_BUILD)/synth_stat.txt

# Layout
# Each stage is one OpenROAD session that saves its database. The released
# top's database and netlist are read, never written.
ECO_STAGE_ENV := CTS_WAY_VIEWS=$(CTS_WAY_VIEWS)
ECO_THREADS ?= 4

# openroad stage: script, log name, log folder, environment
eco_stage = mkdir -p $(3) && \
            $(4) openroad -threads $(ECO_THREADS) -no_init -no_splash -exit $(1) > $(3)/$(2).log 2>&1 \
            || { tail -n 40 $(3)/$(2).log; exit 1; }

$(ECO_BUILD)/2_patch.odb: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/1_synth.v $(ECO_BUILD)/1_synth.v \
                          flow/eco/netlist.tcl flow/eco/patch.tcl
	$(call eco_stage,flow/eco/patch.tcl,2_patch,$(ECO_BUILD)/logs,$(ECO_STAGE_ENV))

# The cells that the patch swept, for the ECO's [frozen] except list
$(ECO_BUILD)/kemi_fre_eco.except.toml: $(ECO_BUILD)/2_patch.odb flow/eco/except_list.py
	$(PYTHON) flow/eco/except_list.py $(ECO_BUILD)/reports/2_patch.txt --start $(TOP_BUILD)/6_final.odb --out $@

$(ECO_BUILD)/3_place.odb: $(ECO_BUILD)/2_patch.odb $(TOP_BUILD)/handoff/kemi_fre_SS.spef $(TOP_BUILD)/handoff/kemi_fre_FF.spef \
                          flow/eco/place.tcl flow/eco/timing.tcl flow/kemi_fre/settings.tcl
	$(call eco_stage,flow/eco/place.tcl,3_place,$(ECO_BUILD)/logs,$(ECO_STAGE_ENV))
	$(call sdc_search,$(ECO_BUILD)/logs/3_place.log) || { rm -f $@; exit 1; }

# The first route holds every unchanged wire; the repair route, in a
# session of its own, clears what the first leaves against those wires
$(ECO_BUILD)/4_1_route.odb: $(ECO_BUILD)/3_place.odb flow/eco/route.tcl flow/eco/wire_type.tcl \
                            flow/kemi_fre/route_layers.tcl flow/kemi_fre/settings.tcl
	$(call eco_stage,flow/eco/route.tcl,4_1_route,$(ECO_BUILD)/logs,$(ECO_STAGE_ENV))

$(ECO_BUILD)/4_route.odb: $(ECO_BUILD)/4_1_route.odb flow/eco/repair.tcl flow/eco/wire_type.tcl \
                          flow/kemi_fre/route_layers.tcl flow/kemi_fre/settings.tcl
	$(call eco_stage,flow/eco/repair.tcl,4_route,$(ECO_BUILD)/logs,$(ECO_STAGE_ENV))

# Setup misses on the extracted layout are mended by threshold swaps, which
# keep every wire, as in the top's own routed ECO
$(ECO_BUILD)/5_swap.odb: $(ECO_BUILD)/4_route.odb flow/eco/swap.tcl flow/eco/swap_apply.tcl flow/eco/timing.tcl \
                         flow/kemi_fre/settings.tcl
	$(call eco_stage,flow/eco/swap.tcl,5_swap,$(ECO_BUILD)/logs,$(ECO_STAGE_ENV))
	$(call sdc_search,$(ECO_BUILD)/logs/5_swap.log)
	$(call eco_stage,flow/eco/swap_apply.tcl,5_swap_apply,$(ECO_BUILD)/logs,$(ECO_STAGE_ENV))

$(ECO_BUILD)/6_1_fill.odb: $(ECO_BUILD)/5_swap.odb flow/eco/fill.tcl flow/kemi_fre/supplies.tcl
	$(call eco_stage,flow/eco/fill.tcl,6_1_fill,$(ECO_BUILD)/logs,$(ECO_STAGE_ENV))

# The DEF, the netlist and the parasitics are written with the database
$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/6_1_fill.odb flow/eco/final.tcl flow/eco/timing.tcl flow/kemi_fre/report.tcl
	$(call eco_stage,flow/eco/final.tcl,6_final,$(ECO_BUILD)/logs,$(ECO_STAGE_ENV))
	$(call sdc_search,$(ECO_BUILD)/logs/6_final.log) || { rm -f $@; exit 1; }

# The released top's timing on its own extraction, at the same endpoints
$(ECO_BUILD)/reports/released.setup.rpt: $(TOP_BUILD)/6_final.odb $(ECO_BUILD)/2_patch.odb flow/eco/released.tcl \
                                          flow/eco/timing.tcl flow/kemi_fre/report.tcl
	$(call eco_stage,flow/eco/released.tcl,released,$(ECO_BUILD)/logs,$(ECO_STAGE_ENV))
	$(call sdc_search,$(ECO_BUILD)/logs/released.log) || { rm -f $@; exit 1; }

# GDS, with the ways merged from their own layout as in the top's stream.
# The technology file finds its LEFs from the DEF's folder, so the ECO has
# its own.
$(ECO_BUILD)/kemi_fre.lyt: $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt $(CTS_WAY_VIEWS)/kemi_way.lef
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TOP_LEFS) --reference-dir $(ECO_BUILD)

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/kemi_fre.lyt $(TOP_WAY_GDS) flow/common/gds_times.py
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=kemi_fre \
	  -rd in_def=$(ECO_BUILD)/6_final.def -rd in_files="$(TOP_GDS_CELLS) $(TOP_WAY_GDS)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(ECO_BUILD)/kemi_fre.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_BUILD)/logs/6_gds.log 2>&1 \
	  || { rm -f $@; tail -n 20 $(ECO_BUILD)/logs/6_gds.log; exit 1; }
	klayout -zz -rd in_file=$@ -rd out_file=$@.tmp -r flow/common/gds_times.py >> $(ECO_BUILD)/logs/6_gds.log 2>&1 \
	  && mv $@.tmp $@ || { rm -f $@ $@.tmp; tail -n 20 $(ECO_BUILD)/logs/6_gds.log; exit 1; }

$(ECO_BUILD)/routed.png: $(ECO_BUILD)/6_final.odb flow/kemi_fre/image.tcl
	IMAGE_DB=$< IMAGE_OUT=$@ IMAGE_WIDTH=1200 IMAGE_ROUTED=1 QT_QPA_PLATFORM=offscreen \
	  openroad -threads $(ECO_THREADS) -no_init -no_splash -gui flow/kemi_fre/image.tcl > $(ECO_BUILD)/logs/routed_image.log 2>&1

# The region of the new cells, each outlined, on the final layout
$(ECO_BUILD)/region.png: $(ECO_BUILD)/6_final.gds $(ECO_BUILD)/3_place.odb flow/eco/region_picture.py
	klayout -zz -rd gds=$< -rd cells=$(ECO_BUILD)/reports/3_place_cells.txt -rd out=$@ \
	  -r flow/eco/region_picture.py > $(ECO_BUILD)/logs/region_image.log 2>&1 \
	  || { rm -f $@; tail -n 20 $(ECO_BUILD)/logs/region_image.log; exit 1; }

eco-final: $(ECO_BUILD)/6_final.gds $(ECO_BUILD)/routed.png $(ECO_BUILD)/region.png $(ECO_BUILD)/reports/released.setup.rpt \
           $(ECO_BUILD)/kemi_fre_eco.except.toml

# Release 1.1's hand-off views: the top's from the ECO's final data, the
# way's as released. They are the released views' rules with another
# folder and final data.
ECO_VIEWS := $(ECO_BUILD)/views
ECO_VIEW_VARS := HANDOFF_VIEWS=$(ECO_VIEWS) VIEW_TOP_FINAL=$(abspath $(ECO_BUILD))

.PHONY: eco-views eco-check-views

eco-views:
	$(MAKE) views $(ECO_VIEW_VARS)

eco-check-views:
	$(MAKE) check-views $(ECO_VIEW_VARS)
