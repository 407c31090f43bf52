# Timing and transition ECO of each routed level

# ECO_FROM names the variant repaired (base, the flow's own, or eco for a second round), ECO_VARIANT the
# variant written. ECO_TRIAL=1 runs the transition steps alone and writes nothing.
ECO_FROM ?= base
ECO_VARIANT ?= eco
eco_results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/$(ECO_VARIANT)
eco_log = $(FLOW_BUILD)/$(1)/logs/asap7/$(1)/$(ECO_VARIANT)/$(eco_stem).log
# ECO_RESUME=1 routes the round's kept database (eco_unrouted.odb) again and writes the round, into its own log
eco_stem = $(if $(ECO_RESUME),eco_resume,eco)
# ECO_REROUTE names nets whose wires the round destroys and routes again with the changed nets, such as the nets
# of the markers that the source round's router left (its reports/.../eco_route_drc.rpt).
ECO_REROUTE ?=

.PHONY: $(addprefix eco-,$(FLOW_LEVELS))

# The ECO script repairs the level's final database into the eco variant (6_1_fill.odb), from which ORFS
# makes the variant's final report, netlist, parasitics and GDS. KITE_ECO_SDC on the command line replaces
# the level's constraints. The top is timed with its partitions' sign-off views (make signoff-views-LEVEL).
# OpenROAD reads its script as it runs, so the stage runs a copy taken at its start: the slice's round eco7
# read a later edit of flow/lib/eco.tcl at its old offset after its route and stopped.
eco_script = $(FLOW_BUILD)/$(1)/objects/asap7/$(1)/$(ECO_VARIANT)/eco_stage.tcl
define eco_level
eco-$(1): $(FLOW_BUILD)/$(1)/results/asap7/$(1)/$(ECO_FROM)/6_final.odb
	rm -f $(call eco_log,$(1))
	mkdir -p $$(dir $(call eco_script,$(1)))
	cp flow/lib/eco.tcl $(call eco_script,$(1))
	$(call orfs,$(1),run FLOW_VARIANT=$(ECO_VARIANT) KITE_ECO_SOURCE=$(abspath $(FLOW_BUILD)/$(1)/results/asap7/$(1)/$(ECO_FROM)) \
	  $(if $(ECO_TRIAL),KITE_ECO_TRIAL=1) $(if $(ECO_RESUME),KITE_ECO_RESUME=1) \
	  $(if $(ECO_REROUTE),KITE_ECO_REROUTE_NETS="$(ECO_REROUTE)") \
	  $(if $(filter kite_zc,$(1)),KITE_ECO_VIEW_FOLDER=signoff_views) \
	  RUN_SCRIPT=$(abspath $(call eco_script,$(1))) RUN_LOG_NAME_STEM=$(eco_stem))
	$(if $(ECO_TRIAL),@grep -q '^eco: trial: ' $(call eco_log,$(1)) || { echo "eco-$(1): the ECO trial did not finish"; exit 1; },
	@grep -q '^eco: wrote ' $(call eco_log,$(1)) || { echo "eco-$(1): the ECO script did not finish"; exit 1; }
	cp $(call eco_results,$(1))/6_1_fill.sdc $(call eco_results,$(1))/6_final.sdc
	$(call orfs,$(1),FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds))
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call eco_level,$(level))))

# Views of a partition for the top's sign-off, one corner a session, from its final database: the flow's own
# (SIGNOFF_VIEW_VARIANT=base) or the ECO stage's (eco). They go to a folder of their own, since the top's flow
# stages take build/flow/LEVEL/views by date and writing those again restarts the top from synthesis.
SIGNOFF_VIEW_VARIANT ?= base
signoff_view_dir = $(FLOW_BUILD)/$(1)/signoff_views
define signoff_views
.PHONY: signoff-views-$(1)
signoff-views-$(1): $(FLOW_BUILD)/$(1)/results/asap7/$(1)/$(SIGNOFF_VIEW_VARIANT)/6_final.odb
	$(foreach view,$(FLOW_VIEW_CORNERS),$(call orfs,$(1),run FLOW_VARIANT=$(SIGNOFF_VIEW_VARIANT) CORNERS= \
	  CORNER=$(firstword $(subst :, ,$(view))) KITE_VIEW_CORNER=$(lastword $(subst :, ,$(view))) \
	  KITE_VIEW_DIR=$(abspath $(call signoff_view_dir,$(1))) KITE_ABSTRACT_SOURCE=6_final \
	  RUN_SCRIPT=flow/lib/abstract.tcl RUN_LOG_NAME_STEM=signoff_view_$(lastword $(subst :, ,$(view)))) && ) true
	echo $(SIGNOFF_VIEW_VARIANT) > $(call signoff_view_dir,$(1))/variant
endef
$(foreach level,kite_zs kite_fe,$(eval $(call signoff_views,$(level))))
