include tools/equiv.mk

.PHONY: bank-equiv

# placed bank against its RTL, after scan stitching and repair
$(eval $(call stage_inputs,$(BANK)/equiv,$(BANK)/3_3_place.odb,$(BANK)/3_3_place.v $(BANK_RTL) tools/equiv.mk tools/equiv.yaml))
$(BANK)/equiv.txt: $(BANK)/equiv.inputs
	$(call prove_netlist,cwa_bank,$(BANK_RTL),$(BANK)/3_3_place.v,$(BANK)/equiv,clk,fakeregfile_64x64) > $@

bank-equiv: $(BANK)/equiv.txt
