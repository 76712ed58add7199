.PHONY: handoff handoff-base handoff-final handoff-views top-abstract

# hand-off views, a folder a revision and level under build/handoff, each with its manifest
# Parasitics come from the level's sign-off run where that run read the same layout, else from the final stage's
# extraction. Both read the platform's one set of RC rules, so every corner gets the same file.
HANDOFF ?= $(BUILD)/handoff
HANDOFF_LEVELS ?= cwa_bank cwa_codec cwa_top
SIGNOFF_RUNS ?= $(BUILD)/signoff
SIGNOFF_CONFIGS ?= signoff
SIGNOFF_SUFFIX ?=

# the top's own abstract and timing views, made as the partitions' are, with the partitions by their views
$(TOP)/abstract.sdc: $(TOP_SDC)
	sed '/set_driving_cell/d' $< > $@

$(eval $(call stage_inputs,$(TOP)/abstract,$(TOP)/6_final.odb $(TOP)/6_final.spef $(TOP)/abstract.sdc $(TOP_PARTITION_VIEWS),flow/open.tcl flow/cwa_top.tcl flow/abstract.tcl))
$(TOP)/cwa_top.lef $(TOP)/cwa_top_ss.lib &: $(TOP)/abstract.inputs
	ABSTRACT_STAGE=6_final PARTITIONS="$(BANK) $(CODEC)" $(call layout,cwa_top,abstract,$(TOP)/abstract.sdc,$(TOP),abstract)

$(TOP)/cwa_top_tt.lib: $(TOP)/abstract.inputs $(TOP)/cwa_top.lef
	CORNER=TT ABSTRACT_STAGE=6_final PARTITIONS="$(BANK) $(CODEC)" $(call layout,cwa_top,abstract,$(TOP)/abstract.sdc,$(TOP),abstract_tt)

$(TOP)/cwa_top_ff.lib: $(TOP)/abstract.inputs $(TOP)/cwa_top.lef
	CORNER=FF ABSTRACT_STAGE=6_final PARTITIONS="$(BANK) $(CODEC)" $(call layout,cwa_top,abstract,$(TOP)/abstract.sdc,$(TOP),abstract_ff)

top-abstract: $(TOP)/cwa_top.lef $(TOP)/cwa_top_ss.lib $(TOP)/cwa_top_tt.lib $(TOP)/cwa_top_ff.lib

# constraints of each sign-off mode as read on the routed level: $(call mode_constraints,LEVEL,RESULTS,SDC,MORE INPUTS,ENVIRONMENT)
define mode_constraints
$(eval $(call stage_inputs,$(2)/mode_sdc,$(2)/6_final.odb $(2)/6_final.spef $(4),flow/open.tcl flow/$(1).tcl $(3) flow/mode_sdc.tcl))
$(2)/$(1)_func.sdc $(2)/$(1)_shift.sdc &: $(2)/mode_sdc.inputs
	SIGNOFF_MODE=func MODE_SDC_FILE=$(2)/$(1)_func.sdc $(5) $$(call layout,$(1),mode_sdc,$(3),$(2),mode_sdc_func)
	SIGNOFF_MODE=shift MODE_SDC_FILE=$(2)/$(1)_shift.sdc $(5) $$(call layout,$(1),mode_sdc,$(3),$(2),mode_sdc_shift)
endef

$(eval $(call mode_constraints,cwa_bank,$(BANK),$(BANK_SDC)))
$(eval $(call mode_constraints,cwa_codec,$(CODEC),$(CODEC_SDC)))
$(eval $(call mode_constraints,cwa_top,$(TOP),$(TOP_SDC),$(TOP_PARTITION_VIEWS),PARTITIONS="$(BANK) $(CODEC)"))

# one level's folder: $(call handoff_level,LEVEL,RESULTS)
# the folder is assembled again on every call, since a sign-off run or the checkout can change without any view
define handoff_level
$(HANDOFF)/$(REVISION)/$(1)/manifest.tsv: $(2)/6_final.gds $(2)/6_final.v $(2)/6_final.spef $(2)/$(1).lef \
	$(foreach corner,ss tt ff,$(2)/$(1)_$(corner).lib) $(2)/$(1)_func.sdc $(2)/$(1)_shift.sdc \
	flow/handoff.py FORCE
	$(PYTHON) flow/handoff.py --level $(1) --revision $(REVISION) --results $(2) --signoff-run $(SIGNOFF_RUNS)/$(1)$(SIGNOFF_SUFFIX) \
		--config $(SIGNOFF_CONFIGS)/$(1).toml --out $$(@D)
endef

$(eval $(call handoff_level,cwa_bank,$(BANK)))
$(eval $(call handoff_level,cwa_codec,$(CODEC)))
$(eval $(call handoff_level,cwa_top,$(TOP)))

handoff-views: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(REVISION)/$(level)/manifest.tsv)

handoff-base: handoff-views

handoff-final: final-sources
	$(FINAL_LAYOUT) HANDOFF=$(HANDOFF) SIGNOFF_RUNS=$(SIGNOFF_RUNS) SIGNOFF_CONFIGS=signoff/final SIGNOFF_SUFFIX=-final \
		HANDOFF_LEVELS="$(HANDOFF_LEVELS)" handoff-views

handoff: handoff-base handoff-final
