.PHONY: top-abstract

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
