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
