.PHONY: bank-cts bank-route bank-detail-route

# clock tree: built and repaired at SS, hold at FF in a session of its own, then reported at SS
$(eval $(call stage_inputs,$(BANK)/4_1_cts,$(BANK)/3_3_place.odb,$(LAYOUT_COMMON) flow/cts.tcl))
$(BANK)/4_1_cts.odb: $(BANK)/4_1_cts.inputs
	CTS_PASS=tree CTS_OPTIONS="$(CTS_OPTIONS)" $(call layout,cwa_bank,cts,$(BANK_SDC),$(BANK),4_1_cts_tree)
	CTS_PASS=hold CORNER=FF $(call layout,cwa_bank,cts,$(BANK_SDC),$(BANK),4_1_cts_hold)
	CTS_PASS=report $(call layout,cwa_bank,cts,$(BANK_SDC),$(BANK),4_1_cts)

# global route at SS
$(eval $(call stage_inputs,$(BANK)/5_1_global_route,$(BANK)/4_1_cts.odb,$(LAYOUT_COMMON) flow/route.tcl))
$(BANK)/5_1_global_route.odb: $(BANK)/5_1_global_route.inputs
	ROUTE_PASS=global $(call layout,cwa_bank,route,$(BANK_SDC),$(BANK),5_1_global_route)
	sed -n '/Final congestion report/,/^Total/p; /Tightest area/p' $(BANK)/5_1_global_route.log >> $(BANK)/route_global_SS.txt

# detailed route, to be run once global route leaves no overflow and setup nearly meets; then hold at FF on the
# extracted routes, and a last report at SS
$(eval $(call stage_inputs,$(BANK)/5_2_route,$(BANK)/5_1_global_route.odb,$(LAYOUT_COMMON) flow/route.tcl))
$(BANK)/5_2_route.odb: $(BANK)/5_2_route.inputs
	ROUTE_PASS=detail $(call layout,cwa_bank,route,$(BANK_SDC),$(BANK),5_2_route)
	ROUTE_PASS=hold CORNER=FF $(call layout,cwa_bank,route,$(BANK_SDC),$(BANK),5_2_route_hold)
	ROUTE_PASS=report $(call layout,cwa_bank,route,$(BANK_SDC),$(BANK),5_2_route_report)

bank-cts: $(BANK)/4_1_cts.odb
bank-route: $(BANK)/5_1_global_route.odb
bank-detail-route: $(BANK)/5_2_route.odb
