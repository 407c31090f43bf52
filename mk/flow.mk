# Physical flow of KITE-ZC on OpenROAD-flow-scripts, asap7

ifndef FLOW_HOME
$(error FLOW_HOME must name the OpenROAD-flow-scripts flow folder)
endif

FLOW_LEVELS := kite_zs kite_fe kite_zc
FLOW_BUILD := build/flow
FLOW_THREADS ?= 4

# Yosys maps every flop to DFFHQx4, which has no scan twin; the platform overwrites a setting in the design config
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# SLVT cells are kept out of synthesis and placement; the repair after the clock tree and the ECO may use them
# (the specification allows 28% of cells)
FLOW_DONT_USE += *_ASAP7_75t_SL

# ORFS for one level: $(call orfs,LEVEL,TARGETS)
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=$(FLOW_BUILD)/$(1) \
  NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)' $(2)

flow_results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base
flow_reports = $(FLOW_BUILD)/$(1)/reports/asap7/$(1)/base
flow_logs = $(FLOW_BUILD)/$(1)/logs/asap7/$(1)/base
# a variant's logs: $(call flow_logs_variant,LEVEL,VARIANT)
flow_logs_variant = $(FLOW_BUILD)/$(1)/logs/asap7/$(1)/$(2)

.PHONY: $(addprefix synth-,$(FLOW_LEVELS)) outlines \
  $(addprefix cts-,$(FLOW_LEVELS)) $(addprefix route-,$(FLOW_LEVELS)) $(addprefix final-,$(FLOW_LEVELS)) \
  $(addprefix floorplan-,$(FLOW_LEVELS)) $(addprefix place-,$(FLOW_LEVELS)) \
  $(addprefix report-place-,$(FLOW_LEVELS)) $(addprefix check-place-,$(FLOW_LEVELS)) \
  $(addprefix abstract-,kite_zs kite_fe) $(addprefix early-,$(FLOW_LEVELS)) place-all ci-flow flat-timing

$(addprefix synth-,$(FLOW_LEVELS)): synth-%:
	$(call orfs,$*,synth)

# Outlines of all levels from the partitions' synthesized areas; the settings are kept in flow/. The repair
# figures are the cell area that scan, the clock tree, repair and the repair rounds added between synthesis
# and the routed database, measured on the routed partitions at 62.7% and 61.1% (31.6% in the slice, 25.2%
# in the fill/evict partition; runs/floorplan_56.rst). The channel between the slice rows takes 9.72 um of
# the 10 um limit, since the top's repair route stalled in the 4.8 um one. A slice core of 95.58 um is the
# height at which both partitions' widths at 56% align the top's M7 straps as they are (the top at 1.65:1).
include flow/power.mk
FLOW_OUTLINE := --zs-repair 0.316 --fe-repair 0.252 --mid-channel 9.72 --slice-height 95.58 \
  --m7-pitch $(KITE_M7_PITCH) --m7-offset $(KITE_M7_OFFSET) --m7-width $(KITE_M7_WIDTH)
outlines: synth-kite_zs synth-kite_fe
	python3 flow/size_outline.py $(FLOW_OUTLINE) --zs-stat $(call flow_reports,kite_zs)/synth_stat.txt \
	  --fe-stat $(call flow_reports,kite_fe)/synth_stat.txt \
	  $(if $(wildcard $(call flow_reports,kite_zc)/synth_stat.txt),--zc-stat $(call flow_reports,kite_zc)/synth_stat.txt)

# Settings, hook scripts and outlines are no prerequisites of ORFS's stages: flow/stage_fresh.py drops a
# stage's database when the content of one of them has changed, so that the run restarts from that stage.
comma := ,
flow_join = $(subst $(eval) ,$(comma),$(strip $(1)))
flow_stage_inputs = \
  2_1_floorplan:$(call flow_join,flow/common.mk $(wildcard flow/$(1)/*.mk flow/$(1)/*.tcl) \
    flow/lib/post_floorplan.tcl flow/lib/scan.tcl flow/lib/floorplan.tcl flow/lib/partition_pdn.tcl \
    flow/lib/set_rc.tcl mk/flow.mk \
    $(if $(filter kite_zc,$(1)),flow/power.mk)) \
  3_3_place_gp:flow/lib/post_global_place.tcl,flow/lib/scan.tcl,flow/lib/port_registers.tcl \
  3_4_place_resized:flow/lib/pre_resize.tcl \
  3_5_place_dp:flow/lib/post_detail_place.tcl \
  4_1_cts:$(call flow_join,flow/route.mk flow/lib/pre_cts.tcl flow/lib/post_cts.tcl flow/lib/repair_cells.tcl) \
  5_1_grt:$(call flow_join,flow/route.mk $(wildcard flow/lib/*_global_route.tcl)) \
  5_2_route:$(call flow_join,flow/route.mk $(wildcard flow/lib/*_detail_route.tcl)) \
  6_1_fill:$(call flow_join,flow/route.mk $(wildcard flow/lib/*_final*.tcl))
flow_fresh = python3 flow/stage_fresh.py $(call flow_results,$(1)) $(call flow_stage_inputs,$(1))

$(addprefix floorplan-,$(FLOW_LEVELS)): floorplan-%:
	$(call flow_fresh,$*)
	$(call orfs,$*,floorplan)

$(addprefix place-,$(FLOW_LEVELS)): place-%:
	$(call flow_fresh,$*)
	$(call orfs,$*,place)

# clock tree, routing and the final database with its GDS
$(addprefix cts-,$(FLOW_LEVELS)): cts-%:
	$(call flow_fresh,$*)
	$(call orfs,$*,cts)

# global route alone, to judge a run before detailed routing
.PHONY: $(addprefix grt-,$(FLOW_LEVELS))
$(addprefix grt-,$(FLOW_LEVELS)): grt-%:
	$(call flow_fresh,$*)
	$(call orfs,$*,grt)

$(addprefix route-,$(FLOW_LEVELS)): route-%:
	$(call flow_fresh,$*)
	$(call orfs,$*,route)

$(addprefix final-,$(FLOW_LEVELS)): final-%:
	$(call flow_fresh,$*)
	$(call orfs,$*,finish)

# a placed database, built when missing; place-LEVEL brings it up to date with the sources
$(foreach level,$(FLOW_LEVELS),$(call flow_results,$(level))/3_place.odb):
	$(call orfs,$(word 3,$(subst /, ,$@)),place)

# a final database, built when missing; final-LEVEL brings it up to date with the sources
$(foreach level,$(FLOW_LEVELS),$(call flow_results,$(level))/6_final.odb):
	$(call orfs,$(word 3,$(subst /, ,$@)),finish)

# placement report: cells, utilization, setup at the slow corner, congestion, picture
define flow_report
report-place-$(1): $(call flow_results,$(1))/3_place.odb
	$(call orfs,$(1),run RUN_SCRIPT=flow/lib/report_place.tcl RUN_LOG_NAME_STEM=report_place \
	  KITE_REPORT_DIR=$(FLOW_BUILD)/$(1)/place_report)
	klayout -zz -r flow/picture.py -rd boxes=$(FLOW_BUILD)/$(1)/place_report/boxes.txt \
	  -rd png=$(FLOW_BUILD)/$(1)/place_report/placement.png
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_report,$(level))))

place-all: place-kite_zs place-kite_fe place-kite_zc

# picture of a routed level: its routing and supply grid from the GDS, and its macros' outlines
.PHONY: $(addprefix picture-,$(FLOW_LEVELS))
$(addprefix picture-,$(FLOW_LEVELS)): picture-%:
	mkdir -p $(FLOW_BUILD)/$*/final_report
	KITE_PICTURE_ODB=$(call flow_results,$*)/6_final.odb KITE_PICTURE_BOXES=$(FLOW_BUILD)/$*/final_report/macros.txt \
	  openroad -no_init -exit flow/lib/macro_boxes.tcl
	klayout -zz -r flow/layout_picture.py -rd gds=$(call flow_results,$*)/6_final.gds \
	  -rd boxes=$(FLOW_BUILD)/$*/final_report/macros.txt -rd png=$(FLOW_BUILD)/$*/final_report/routed.png

# Flat timing of the assembled block from every level's final netlist and parasitics, one corner a session.
# A partition enters as the variant whose views the top's sign-off reads (the variant file that `make
# signoff-views-LEVEL` writes), the top as its ECO variant where it has one, else base. The parasitics of all
# levels are joined into one file first, so that a net crossing a partition edge keeps the top's wire and the
# partition's behind the pin; a partition pin that the top's DEF leaves unconnected (the AXI address's tied low
# bits) keeps its partition net whole.
FLAT_PARTITIONS := u_zs0:kite_zs u_zs1:kite_zs u_zs2:kite_zs u_zs3:kite_zs u_fe:kite_fe
flat_top_variant = $(if $(wildcard $(FLOW_BUILD)/kite_zc/results/asap7/kite_zc/eco/6_final.v),eco,base)
flat_chosen = $(wildcard $(FLOW_BUILD)/$(1)/signoff_views/variant)
flat_variant = $(if $(filter kite_zc,$(1)),$(flat_top_variant),$(or $(strip $(if $(call flat_chosen,$(1)),$(file <$(call flat_chosen,$(1))))),base))
flat_spef = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/$(call flat_variant,$(1))/6_final.spef
flat-timing:
	mkdir -p $(FLOW_BUILD)/flat
	python3 flow/join_spef.py --top $(call flat_spef,kite_zc) --top-def $(basename $(call flat_spef,kite_zc)).def \
	  --out $(FLOW_BUILD)/flat/kite_zc.spef \
	  $(foreach partition,$(FLAT_PARTITIONS),$(firstword $(subst :, ,$(partition)))=$(call flat_spef,$(lastword $(subst :, ,$(partition)))))
	$(foreach corner,WC:slow BC:fast,$(call orfs,kite_zc,run CORNERS= CORNER=$(firstword $(subst :, ,$(corner))) \
	  KITE_RESULTS=$(abspath $(FLOW_BUILD)) KITE_REPORT=$(abspath $(FLOW_BUILD)/flat/$(lastword $(subst :, ,$(corner))).rpt) \
	  KITE_VARIANTS=$(call flow_join,$(foreach level,$(FLOW_LEVELS),$(level):$(call flat_variant,$(level)))) \
	  KITE_SPEF=$(abspath $(FLOW_BUILD)/flat/kite_zc.spef) \
	  RUN_SCRIPT=flow/flat_timing.tcl RUN_LOG_NAME_STEM=flat_timing_$(lastword $(subst :, ,$(corner)))) && \
	  grep -q '^flat_timing: ' $(call flow_logs,kite_zc)/flat_timing_$(lastword $(subst :, ,$(corner))).log && ) true

# IR feed points of each partition where the top's M7 straps cross its M6 straps (generated, committed)
$(addprefix power-sources-,$(FLOW_LEVELS)): power-sources-%: floorplan-%
	$(call orfs,$*,run RUN_SCRIPT=flow/power_sources.py RUN_LOG_NAME_STEM=power_sources \
	  KITE_POWER_ARGS="$* $(abspath $(call flow_results,$*)/2_floorplan.odb) $(abspath signoff/$*.power.toml)")
	@grep -q '^power_sources: wrote' $(call flow_logs,$*)/power_sources.log

# Views of a partition for the top, one corner a session, so that no view takes another's delays. They
# come from the routed database; FLOW_VIEW_SOURCE=4_cts or 3_place lets the top start on the clock-tree or
# placed partitions.
# A routed partition enters the top's flow as a routed variant: the slice as its sign-off round, the fill/evict
# partition as its flow's own database, so that the top's flow does not wait for that partition's repair round.
# The top's ECO stage and its sign-off read the sign-off rounds' views (make signoff-views-LEVEL, mk/eco.mk).
FLOW_VIEW_SOURCE ?= 6_final
FLOW_VIEW_VARIANT_kite_zs ?= eco4
FLOW_VIEW_VARIANT_kite_fe ?= base
flow_view_variant = $(if $(filter 6_final,$(FLOW_VIEW_SOURCE)),$(FLOW_VIEW_VARIANT_$(1)),base)
FLOW_VIEW_CORNERS := WC:slow BC:fast TC:typ
flow_views = $(FLOW_BUILD)/$(1)/views/$(1).lef $(foreach view,$(FLOW_VIEW_CORNERS),$(FLOW_BUILD)/$(1)/views/$(1)_$(lastword $(subst :, ,$(view))).lib)
flow_view = $(call orfs,$(1),run FLOW_VARIANT=$(call flow_view_variant,$(1)) CORNERS= CORNER=$(firstword $(subst :, ,$(2))) \
  KITE_VIEW_CORNER=$(lastword $(subst :, ,$(2))) KITE_VIEW_DIR=$(abspath $(FLOW_BUILD)/$(1)/views) \
  KITE_ABSTRACT_SOURCE=$(FLOW_VIEW_SOURCE) RUN_SCRIPT=flow/lib/abstract.tcl RUN_LOG_NAME_STEM=abstract_$(lastword $(subst :, ,$(2))))

define flow_abstract
$(call flow_views,$(1)) &: $(FLOW_BUILD)/$(1)/results/asap7/$(1)/$(call flow_view_variant,$(1))/$(FLOW_VIEW_SOURCE).odb
	mkdir -p $(FLOW_BUILD)/$(1)/views
	echo $(call flow_view_variant,$(1)) $(FLOW_VIEW_SOURCE) > $(FLOW_BUILD)/$(1)/views/variant
	$(foreach view,$(FLOW_VIEW_CORNERS),$(call flow_view,$(1),$(view)) && ) true

abstract-$(1): $(call flow_views,$(1))
endef
$(foreach level,kite_zs kite_fe,$(eval $(call flow_abstract,$(level))))

# the top takes the partitions as placed blocks
synth-kite_zc floorplan-kite_zc place-kite_zc cts-kite_zc grt-kite_zc route-kite_zc final-kite_zc: abstract-kite_zs abstract-kite_fe

# checks of a placed level: constraints, floorplan, scan and settings
$(addprefix check-place-,$(FLOW_LEVELS)): check-place-%:
	$(call orfs,$*,run RUN_SCRIPT=flow/lib/check_design.tcl RUN_LOG_NAME_STEM=check_design)
	@if grep -E "(WARNING|ERROR) STA-[0-9]+\] ([a-z ]+ '[^']*' not found|no valid objects)" $(call flow_logs,$*)/check_design.log; then \
	  echo "check-place-$*: a constraint matches nothing"; exit 1; fi
	$(call orfs,$*,run RUN_SCRIPT=flow/check_place.py RUN_LOG_NAME_STEM=check_place)
	@grep -q '^check: 0 failed' $(call flow_logs,$*)/check_place.log

# checks of a routed level: utilization, channels, outline, pins, SLVT, hold buffers, clock skew at SS and FF
.PHONY: $(addprefix check-final-,$(FLOW_LEVELS))
$(addprefix check-final-,$(FLOW_LEVELS)): check-final-%:
	$(call orfs,$*,run RUN_SCRIPT=flow/check_final.py RUN_LOG_NAME_STEM=check_final)
	@grep -q '^check: 0 failed' $(call flow_logs_variant,$*,$(or $(FLOW_VARIANT),base))/check_final.log

# early sign-off on the placed database (the top on its synthesized netlist), keeping the out folder
$(addprefix early-,kite_zs kite_fe): early-%:
	signoff run signoff/$*.toml --early $(call flow_results,$*)/3_place.odb; status=$$?; \
	  rm -rf $(FLOW_BUILD)/$*/early; cp -r build/signoff/$*.early $(FLOW_BUILD)/$*/early; exit $$status
early-kite_zc:
	signoff run signoff/kite_zc.toml --early $(call flow_results,kite_zc)/1_2_yosys.v; status=$$?; \
	  rm -rf $(FLOW_BUILD)/kite_zc/early; cp -r build/signoff/kite_zc.early $(FLOW_BUILD)/kite_zc/early; exit $$status

# CI: the main partition through global placement and repair, then its checks
ci-flow: place-kite_zs
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-place-kite_zs
