include tools/equiv.mk

.PHONY: bank-equiv codec-equiv

# placed bank against its RTL, after scan stitching and repair
$(eval $(call stage_inputs,$(BANK)/equiv,$(BANK)/3_3_place.odb,$(BANK)/3_3_place.v $(BANK_RTL) tools/equiv.mk tools/equiv.yaml))
$(BANK)/equiv.txt: $(BANK)/equiv.inputs
	$(call prove_netlist,cwa_bank,$(BANK_RTL),$(BANK)/3_3_place.v,$(BANK)/equiv,clk,fakeregfile_64x64) > $@

bank-equiv: $(BANK)/equiv.txt

# placed codec against its RTL
$(eval $(call stage_inputs,$(CODEC)/equiv,$(CODEC)/3_3_place.odb,$(CODEC)/3_3_place.v $(CODEC_RTL) tools/equiv.mk tools/equiv.yaml))
$(CODEC)/equiv.txt: $(CODEC)/equiv.inputs
	$(call prove_netlist,cwa_codec,$(CODEC_RTL),$(CODEC)/3_3_place.v,$(CODEC)/equiv,clk,) > $@

codec-equiv: $(CODEC)/equiv.txt
