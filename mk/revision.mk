# Stepping-B ECO revision and hand-off views

# The revision (variant revb) repairs a level's signed-off base database, named by REVB_FROM, to the revised
# hold margin and transition limit of its own constraints. REVB_TRIAL=1 runs every repair step, reports, and
# writes nothing. The top is timed on its partitions' revision views and takes their revision GDS.
REVB_FROM ?= base
# The revision repairs hold to a margin of 5 ps over its constraints' revised hold uncertainty, where the rounds
# take the flow's 10 ps (HOLD_SLACK_MARGIN). The revision keeps every register, macro and clock net and changes
# few nets: at 10 ps the revision of the slice's eco7 put 880 hold buffers on 952 endpoints that passed the
# revised constraints, and its 1,043 added and 196 resized cells came to 3.31% of the cells, over the
# specification's 3%. At 2 ps it changed 0.90% and read -2.0 ps of hold at FF at one endpoint at sign-off
# (run kite_zs_revb of that attempt), so the repair's reading lies about 4 ps above sign-off's there.
REVB_HOLD_MARGIN ?= 5
revb_results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/revb
revb_log = $(FLOW_BUILD)/$(1)/logs/asap7/$(1)/revb/eco.log
# the revision, like an ECO round, runs a copy of the ECO script taken at its start (mk/eco.mk)
revb_script = $(FLOW_BUILD)/$(1)/objects/asap7/$(1)/revb/eco_stage.tcl
revb_sdc = $(abspath constraints/$(1)_revb_$(2).sdc)
revb_view_dir = $(FLOW_BUILD)/$(1)/revb_views
revb_views = $(call revb_view_dir,$(1))/$(1).lef \
  $(foreach view,$(FLOW_VIEW_CORNERS),$(call revb_view_dir,$(1))/$(1)_$(lastword $(subst :, ,$(view))).lib)
# the partitions' GDS enter the top's merge as copies with their via cells renamed (flow/partition_gds.py)
REVB_BLOCK_GDS = $(abspath $(call revb_results,kite_zs)/6_final_merge.gds $(call revb_results,kite_fe)/6_final_merge.gds)

.PHONY: $(addprefix revb-,$(FLOW_LEVELS)) $(addprefix revb-views-,kite_zs kite_fe)

define revb_level
revb-$(1): $(FLOW_BUILD)/$(1)/results/asap7/$(1)/$(REVB_FROM)/6_final.odb $(if $(filter kite_zc,$(1)),$(call revb_views,kite_zs) $(call revb_views,kite_fe))
	rm -f $(call revb_log,$(1))
	mkdir -p $$(dir $(call revb_script,$(1)))
	cp flow/lib/eco.tcl $(call revb_script,$(1))
	$(call orfs,$(1),run FLOW_VARIANT=revb KITE_ECO_SOURCE=$(abspath $(FLOW_BUILD)/$(1)/results/asap7/$(1)/$(REVB_FROM)) \
	  KITE_ECO_REVISION=1 KITE_ECO_SDC=$(call revb_sdc,$(1),func) HOLD_SLACK_MARGIN=$(REVB_HOLD_MARGIN) \
	  $(if $(REVB_TRIAL),KITE_ECO_TRIAL=1) \
	  $(if $(filter kite_zc,$(1)),KITE_ECO_VIEW_FOLDER=revb_views) RUN_SCRIPT=$(abspath $(call revb_script,$(1))) RUN_LOG_NAME_STEM=eco)
	$(if $(REVB_TRIAL),@grep -q '^eco: trial: ' $(call revb_log,$(1)) || { echo "revb-$(1): the revision's trial did not finish"; exit 1; },
	@grep -q '^eco: wrote ' $(call revb_log,$(1)) || { echo "revb-$(1): the revision's ECO script did not finish"; exit 1; }
	cp $(call revb_results,$(1))/6_1_fill.sdc $(call revb_results,$(1))/6_final.sdc
	$(if $(filter kite_zc,$(1)),$(MAKE) --no-print-directory $(REVB_BLOCK_GDS))
	$(call orfs,$(1),FLOW_VARIANT=revb $(if $(filter kite_zc,$(1)),ADDITIONAL_GDS="$(REVB_BLOCK_GDS)") do-6_report do-gds))
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call revb_level,$(level))))

# Views of a revised partition for the top's revision, one corner a session, written with the revision's
# constraints into a folder of their own, since the base top reads its partitions' views elsewhere.
define revb_partition_views
$(call revb_views,$(1)) &: $(call revb_results,$(1))/6_final.odb
	$(foreach view,$(FLOW_VIEW_CORNERS),$(call orfs,$(1),run FLOW_VARIANT=revb CORNERS= \
	  CORNER=$(firstword $(subst :, ,$(view))) KITE_VIEW_CORNER=$(lastword $(subst :, ,$(view))) \
	  KITE_VIEW_DIR=$(abspath $(call revb_view_dir,$(1))) KITE_ABSTRACT_SOURCE=6_final SDC_FILE=$(call revb_sdc,$(1),func) \
	  RUN_SCRIPT=flow/lib/abstract.tcl RUN_LOG_NAME_STEM=revb_view_$(lastword $(subst :, ,$(view)))) && ) true

revb-views-$(1): $(call revb_views,$(1))
endef
$(foreach level,kite_zs kite_fe,$(eval $(call revb_partition_views,$(level))))

# Every level's revision from its signed-off base variant (the variants of mk/signoff.mk), then the sign-off
# run of each level, partitions first, each into build/signoff/LEVEL_revb where the top's levels check reads
# it. REVB_SETUP_* give each level's base setup slack in ns, from its base sign-off run, which the revision
# may not lose. It takes hours and runs outside CI.
REVB_ZS_FROM ?= $(SIGNOFF_ZS_VARIANT)
REVB_FE_FROM ?= $(SIGNOFF_FE_VARIANT)
REVB_ZC_FROM ?= eco
.PHONY: signoff-revb
signoff-revb: regfile-libs
	@test -n "$(REVB_SETUP_ZS)" -a -n "$(REVB_SETUP_FE)" -a -n "$(REVB_SETUP_ZC)" || \
	  { echo "signoff-revb: REVB_SETUP_ZS, REVB_SETUP_FE and REVB_SETUP_ZC must give the base setup slack in ns"; exit 1; }
	$(MAKE) --no-print-directory revb-kite_zs REVB_FROM=$(REVB_ZS_FROM) FLOW_THREADS=$(SIGNOFF_THREADS)
	$(MAKE) --no-print-directory revb-kite_fe REVB_FROM=$(REVB_FE_FROM) FLOW_THREADS=$(SIGNOFF_THREADS)
	$(MAKE) --no-print-directory revb-kite_zc REVB_FROM=$(REVB_ZC_FROM) FLOW_THREADS=$(SIGNOFF_THREADS)
	status=0; \
	signoff run signoff/kite_zs_revb.toml -D base_variant=$(REVB_ZS_FROM) -D base_setup_slack_ns=$(REVB_SETUP_ZS) \
	  --record -j $(SIGNOFF_THREADS) || status=1; \
	signoff run signoff/kite_fe_revb.toml -D base_variant=$(REVB_FE_FROM) -D base_setup_slack_ns=$(REVB_SETUP_FE) \
	  --record -j $(SIGNOFF_THREADS) || status=1; \
	signoff run signoff/kite_zc_revb.toml -D base_variant=$(REVB_ZC_FROM) -D base_setup_slack_ns=$(REVB_SETUP_ZC) \
	  --record -j $(SIGNOFF_THREADS) || status=1; \
	for level in kite_zs kite_fe kite_zc; do \
	  $(MAKE) --no-print-directory check-final-$$level FLOW_VARIANT=revb || status=1; \
	done; \
	exit $$status

# Hand-off views of a level from its final database (HANDOFF_VARIANT) into build/handoff/REVISION/LEVEL: the
# variant revb is the stepping-B revision, any other the base revision. GDS and gate netlist are the flow's;
# the layout view and the Liberty at SS, TT and FF come from flow/lib/abstract.tcl, one corner a session, with
# the constraints read without drivers; the SDC of each mode is written out resolved. The SPEF of each corner
# is the sign-off run's (HANDOFF_SIGNOFF names its folder, whose report must name this database), or else an
# extraction with the kit's one set of rules, the same at every corner. The top's views time its partitions
# on their views of the same revision.
HANDOFF_VARIANT ?=
HANDOFF_SIGNOFF ?=
handoff_revision = $(if $(filter revb,$(HANDOFF_VARIANT)),revb,base)
handoff_dir = build/handoff/$(handoff_revision)/$(1)
handoff_results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/$(HANDOFF_VARIANT)
handoff_sdc = $(abspath constraints/$(1)_$(if $(filter revb,$(HANDOFF_VARIANT)),revb_)$(2).sdc)
handoff_partition_views = $(if $(filter revb,$(HANDOFF_VARIANT)),revb_views,signoff_views)
handoff_partition_libs = $(foreach level,kite_zs kite_fe,$(abspath $(FLOW_BUILD)/$(level)/$(handoff_partition_views)/$(level)_$(1).lib))
HANDOFF_CORNERS := WC:slow:SS BC:fast:FF TC:typ:TT

.PHONY: $(addprefix handoff-,$(FLOW_LEVELS))
define handoff_level
handoff-$(1):
	@test -n "$(HANDOFF_VARIANT)" || { echo "handoff-$(1): HANDOFF_VARIANT must name the variant handed off"; exit 1; }
	@test -f $(call handoff_results,$(1))/6_final.odb || { echo "handoff-$(1): no $(call handoff_results,$(1))/6_final.odb"; exit 1; }
	rm -rf $(call handoff_dir,$(1))
	mkdir -p $(call handoff_dir,$(1))
	cp $(call handoff_results,$(1))/6_final.gds $(call handoff_dir,$(1))/$(1).gds
	cp $(call handoff_results,$(1))/6_final.v $(call handoff_dir,$(1))/$(1).v
	$(foreach corner,$(HANDOFF_CORNERS),$(call orfs,$(1),run FLOW_VARIANT=$(HANDOFF_VARIANT) CORNERS= \
	  CORNER=$(word 1,$(subst :, ,$(corner))) KITE_VIEW_CORNER=$(word 2,$(subst :, ,$(corner))) \
	  KITE_VIEW_DIR=$(abspath $(call handoff_dir,$(1))) KITE_ABSTRACT_SOURCE=6_final SDC_FILE=$(call handoff_sdc,$(1),func) \
	  $(if $(filter kite_zc,$(1)),ADDITIONAL_LIBS="$(call handoff_partition_libs,$(word 2,$(subst :, ,$(corner))))") \
	  RUN_SCRIPT=flow/lib/abstract.tcl RUN_LOG_NAME_STEM=handoff_view_$(word 2,$(subst :, ,$(corner)))) && \
	  grep -q '^abstract: wrote the $(word 2,$(subst :, ,$(corner))) view' \
	    $(FLOW_BUILD)/$(1)/logs/asap7/$(1)/$(HANDOFF_VARIANT)/handoff_view_$(word 2,$(subst :, ,$(corner))).log && ) true
	$(if $(HANDOFF_SIGNOFF),python3 flow/handoff_spef.py $(HANDOFF_SIGNOFF) $(call handoff_results,$(1))/6_final.odb \
	  $(call handoff_dir,$(1)) $(1))
	$(foreach mode,func shift,$(call orfs,$(1),run FLOW_VARIANT=$(HANDOFF_VARIANT) CORNERS= CORNER=WC \
	  KITE_HANDOFF_DIR=$(abspath $(call handoff_dir,$(1))) KITE_HANDOFF_MODE=$(mode) \
	  KITE_HANDOFF_SDC=$(call handoff_sdc,$(1),$(mode)) \
	  $(if $(HANDOFF_SIGNOFF),,$(if $(filter func,$(mode)),KITE_HANDOFF_EXTRACT=1)) \
	  $(if $(filter kite_zc,$(1)),ADDITIONAL_LIBS="$(call handoff_partition_libs,slow)") \
	  RUN_SCRIPT=flow/lib/handoff.tcl RUN_LOG_NAME_STEM=handoff_$(mode)) && \
	  grep -q '^handoff: wrote ' $(FLOW_BUILD)/$(1)/logs/asap7/$(1)/$(HANDOFF_VARIANT)/handoff_$(mode).log && ) true
	cd $(call handoff_dir,$(1)) && for file in $(1).gds $(1).lef $(1).v $(foreach corner,slow typ fast,$(1)_$(corner).lib) \
	  $(foreach corner,SS TT FF,$(1)_$(corner).spef) $(1)_func.sdc $(1)_shift.sdc; do \
	  test -s $$$$file || { echo "handoff-$(1): $$$$file is missing"; exit 1; }; done
	cd $(call handoff_dir,$(1)) && sha256sum * > SHA256SUMS
	@echo "handoff-$(1): $(HANDOFF_VARIANT) written to $(call handoff_dir,$(1))"
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call handoff_level,$(level))))

# One-page ECO note of a level (doc/eco_LEVEL.rst, generated by flow/eco_note.py): the base layout timed at the
# revised margins (signoff/LEVEL_revb.toml on the base variant, checks slack, electrical and clocks, into
# build/signoff/LEVEL_BASE_revised) against the revision's sign-off run (build/signoff/LEVEL_revb), with the
# final checks of both layouts. ECO_NOTE_COMMITS gives the commits of the base layout and of the revision.
ECO_NOTE_COMMITS ?=
eco_note_base = $(REVB_$(if $(filter kite_zs,$(1)),ZS,$(if $(filter kite_fe,$(1)),FE,ZC))_FROM)
.PHONY: $(addprefix eco-note-,$(FLOW_LEVELS))
$(addprefix eco-note-,$(FLOW_LEVELS)): eco-note-%: regfile-libs
	@test $(words $(ECO_NOTE_COMMITS)) -eq 2 || { echo "eco-note-$*: ECO_NOTE_COMMITS must give the base and revision commits"; exit 1; }
	signoff run signoff/$*_revb.toml -D revision_variant=$(call eco_note_base,$*) -D base_variant=$(call eco_note_base,$*) \
	  --only slack,electrical,clocks -j $(SIGNOFF_THREADS) --out build/signoff/$*_$(call eco_note_base,$*)_revised || true
	test -f build/signoff/$*_$(call eco_note_base,$*)_revised/report.json
	$(MAKE) --no-print-directory check-final-$* FLOW_VARIANT=$(call eco_note_base,$*)
	$(MAKE) --no-print-directory check-final-$* FLOW_VARIANT=revb
	python3 flow/eco_note.py --level $* --before build/signoff/$*_$(call eco_note_base,$*)_revised \
	  --after build/signoff/$*_revb --check-before $(call flow_logs_variant,$*,$(call eco_note_base,$*))/check_final.log \
	  --check-after $(call flow_logs_variant,$*,revb)/check_final.log \
	  --commit-before $(word 1,$(ECO_NOTE_COMMITS)) --commit-after $(word 2,$(ECO_NOTE_COMMITS)) $(ECO_NOTE_ARGS)
