# Timing and transition ECO of each routed level

eco_results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/eco
eco_log = $(FLOW_BUILD)/$(1)/logs/asap7/$(1)/eco/eco.log

.PHONY: $(addprefix eco-,$(FLOW_LEVELS))

# The ECO script repairs the level's final database into the eco variant (6_1_fill.odb), from which ORFS
# makes the variant's final report, netlist, parasitics and GDS. KITE_ECO_SDC on the command line replaces
# the level's constraints.
define eco_level
eco-$(1): $(call flow_results,$(1))/6_final.odb
	rm -f $(call eco_log,$(1))
	$(call orfs,$(1),run FLOW_VARIANT=eco KITE_ECO_SOURCE=$(abspath $(call flow_results,$(1))) \
	  RUN_SCRIPT=flow/lib/eco.tcl RUN_LOG_NAME_STEM=eco)
	@grep -q '^eco: wrote ' $(call eco_log,$(1)) || { echo "eco-$(1): the ECO script did not finish"; exit 1; }
	cp $(call eco_results,$(1))/6_1_fill.sdc $(call eco_results,$(1))/6_final.sdc
	$(call orfs,$(1),FLOW_VARIANT=eco do-6_report do-gds)
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call eco_level,$(level))))

# Views of a partition from its ECO variant, one corner a session, into the same folder as the flow's views
# (abstract-LEVEL in mk/flow.mk writes them from the base variant)
define eco_abstract
.PHONY: abstract-eco-$(1)
abstract-eco-$(1): $(call eco_results,$(1))/6_final.odb
	$(foreach view,$(FLOW_VIEW_CORNERS),$(call orfs,$(1),run FLOW_VARIANT=eco CORNERS= \
	  CORNER=$(firstword $(subst :, ,$(view))) KITE_VIEW_CORNER=$(lastword $(subst :, ,$(view))) \
	  KITE_VIEW_DIR=$(abspath $(FLOW_BUILD)/$(1)/views) KITE_ABSTRACT_SOURCE=6_final \
	  RUN_SCRIPT=flow/lib/abstract.tcl RUN_LOG_NAME_STEM=abstract_$(lastword $(subst :, ,$(view)))) && ) true
endef
$(foreach level,kite_zs kite_fe,$(eval $(call eco_abstract,$(level))))
