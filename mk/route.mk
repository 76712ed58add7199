PHONY_TOP = top-cts top-route top-detail-route top-final top-gds
.PHONY: $(PHONY_TOP) bank-cts bank-route bank-detail-route bank-final bank-gds codec-cts codec-route codec-detail-route codec-final \
	codec-gds

# back end of a level, from its placement: $(call back_end,LEVEL,RESULTS,SDC,MORE INPUTS,ENVIRONMENT,GDS OPTIONS,GDS INPUTS)
# the more inputs, such as the partitions' views at the top, are built first and their sums kept with the stage's.
# clock tree: built and repaired at SS, hold at FF in a session of its own, then reported at SS. Global route at SS.
# Detailed route, to be run once global route leaves no overflow and setup nearly meets, then hold at FF on the
# extracted routes and a last report at SS. The final stage fills the rows and writes the database, netlist and
# parasitics that sign-off reads.
define back_end
$(eval $(call stage_inputs,$(2)/4_1_cts,$(2)/3_3_place.odb,flow/open.tcl flow/$(1).tcl $(3) $(4) flow/cts.tcl flow/partitions.tcl))
$(2)/4_1_cts.inputs: $(4)
$(2)/4_1_cts.odb: $(2)/4_1_cts.inputs
	$(5) CTS_PASS=tree CTS_OPTIONS="$(CTS_OPTIONS)" $$(call layout,$(1),cts,$(3),$(2),4_1_cts_tree)
	$(5) CTS_PASS=hold CORNER=FF $$(call layout,$(1),cts,$(3),$(2),4_1_cts_hold)
	$(5) CTS_PASS=report $$(call layout,$(1),cts,$(3),$(2),4_1_cts)

$(eval $(call stage_inputs,$(2)/5_1_global_route,$(2)/4_1_cts.odb,flow/open.tcl flow/$(1).tcl $(3) $(4) flow/route.tcl flow/partitions.tcl))
$(2)/5_1_global_route.inputs: $(4)
$(2)/5_1_global_route.odb: $(2)/5_1_global_route.inputs
	$(5) ROUTE_PASS=global $$(call layout,$(1),route,$(3),$(2),5_1_global_route)
	sed -n '/Final congestion report/,/^Total/p; /Tightest area/p' $(2)/5_1_global_route.log >> $(2)/route_global_SS.txt

$(eval $(call stage_inputs,$(2)/5_2_route,$(2)/5_1_global_route.odb,flow/open.tcl flow/$(1).tcl $(3) $(4) flow/route.tcl flow/partitions.tcl))
$(2)/5_2_route.inputs: $(4)
$(2)/5_2_route.odb: $(2)/5_2_route.inputs
	$(5) ROUTE_PASS=detail $$(call layout,$(1),route,$(3),$(2),5_2_route)
	$(if $(5),$(5) ROUTE_PASS=balance $$(call layout,$(1),route,$(3),$(2),5_2_route_balance))
	$(5) ROUTE_PASS=hold CORNER=FF $$(call layout,$(1),route,$(3),$(2),5_2_route_hold)
	$(5) ROUTE_PASS=hold CORNER=SS $$(call layout,$(1),route,$(3),$(2),5_2_route_hold_ss)
	$(5) ROUTE_PASS=report $$(call layout,$(1),route,$(3),$(2),5_2_route_report)

$(eval $(call stage_inputs,$(2)/6_final,$(2)/5_2_route.odb,flow/open.tcl flow/$(1).tcl $(3) $(4) flow/final.tcl))
$(2)/6_final.inputs: $(4)
$(2)/6_final.odb $(2)/6_final.def $(2)/6_final.v $(2)/6_final.spef &: $(2)/6_final.inputs
	$(5) $$(call layout,$(1),final,$(3),$(2),6_final)

$(eval $(call stage_inputs,$(2)/6_final_gds,$(2)/6_final.def,$(4) $(7) flow/gds.py))
$(2)/6_final_gds.inputs: $(4) $(7)
$(2)/6_final.gds: $(2)/6_final_gds.inputs
	$(PYTHON_KLAYOUT) flow/gds.py --def $(2)/6_final.def --out $$@ $(6) > $(2)/6_final_gds.log 2>&1 \
		|| { tail -20 $(2)/6_final_gds.log; exit 1; }
endef

PYTHON_KLAYOUT ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

$(eval $(call back_end,cwa_bank,$(BANK),$(BANK_SDC)))
$(eval $(call back_end,cwa_codec,$(CODEC),$(CODEC_SDC)))

# the top, with the partitions' routed abstracts and timing views at every corner
TOP_PARTITION_VIEWS = $(foreach part,$(BANK) $(CODEC),$(foreach view,.lef _ss.lib _tt.lib _ff.lib,$(part)/$(notdir $(part))$(view)) \
	$(part)/final_SS.txt)
$(eval $(call back_end,cwa_top,$(TOP),$(TOP_SDC),$(TOP_PARTITION_VIEWS),PARTITIONS="$(BANK) $(CODEC)",\
	$(foreach part,$(BANK) $(CODEC),--lef $(part)/$(notdir $(part)).lef --gds $(part)/6_final.gds),\
	$(BANK)/6_final.gds $(CODEC)/6_final.gds))

top-cts: $(TOP)/4_1_cts.odb
top-route: $(TOP)/5_1_global_route.odb
top-detail-route: $(TOP)/5_2_route.odb
top-final: $(TOP)/6_final.odb
top-gds: $(TOP)/6_final.gds

bank-cts: $(BANK)/4_1_cts.odb
bank-route: $(BANK)/5_1_global_route.odb
bank-detail-route: $(BANK)/5_2_route.odb
bank-final: $(BANK)/6_final.odb
bank-gds: $(BANK)/6_final.gds

codec-cts: $(CODEC)/4_1_cts.odb
codec-route: $(CODEC)/5_1_global_route.odb
codec-detail-route: $(CODEC)/5_2_route.odb
codec-final: $(CODEC)/6_final.odb
codec-gds: $(CODEC)/6_final.gds
