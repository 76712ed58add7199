CODEC_LAYOUT = flow/open.tcl flow/cwa_codec.tcl $(CODEC_SDC)

.PHONY: codec-floorplan codec-place codec-check codec-ci codec-early clean-codec picture-codec picture-bank picture-routed

# codec, floorplan to placement
$(eval $(call stage_inputs,$(CODEC)/2_1_floorplan,$(CODEC)/1_synth.v,$(CODEC_LAYOUT) flow/floorplan.tcl flow/scan_swap.tcl))
$(CODEC)/2_1_floorplan.odb: $(CODEC)/2_1_floorplan.inputs
	$(call layout,cwa_codec,floorplan,$(CODEC_SDC),$(CODEC),2_1_floorplan)

$(eval $(call stage_inputs,$(CODEC)/2_2_macros,$(CODEC)/2_1_floorplan.odb,$(CODEC_LAYOUT) flow/macros.tcl flow/codec_pins.tcl))
$(CODEC)/2_2_macros.odb: $(CODEC)/2_2_macros.inputs
	$(call layout,cwa_codec,macros,$(CODEC_SDC),$(CODEC),2_2_macros)

$(eval $(call stage_inputs,$(CODEC)/2_3_power,$(CODEC)/2_2_macros.odb,$(CODEC_LAYOUT) flow/power.tcl))
$(CODEC)/2_3_power.odb: $(CODEC)/2_3_power.inputs
	$(call layout,cwa_codec,power,$(CODEC_SDC),$(CODEC),2_3_power)

$(eval $(call stage_inputs,$(CODEC)/2_4_taps,$(CODEC)/2_3_power.odb,$(CODEC_LAYOUT) flow/taps.tcl))
$(CODEC)/2_4_taps.odb: $(CODEC)/2_4_taps.inputs
	$(call layout,cwa_codec,taps,$(CODEC_SDC),$(CODEC),2_4_taps)

$(eval $(call stage_inputs,$(CODEC)/3_1_global_place,$(CODEC)/2_4_taps.odb,$(CODEC_LAYOUT) flow/global_place.tcl))
$(CODEC)/3_1_global_place.odb: $(CODEC)/3_1_global_place.inputs
	$(call layout,cwa_codec,global_place,$(CODEC_SDC),$(CODEC),3_1_global_place)

$(eval $(call stage_inputs,$(CODEC)/3_2_scan_stitch,$(CODEC)/3_1_global_place.odb,$(CODEC_LAYOUT) flow/scan_stitch.tcl))
$(CODEC)/3_2_scan_stitch.odb: $(CODEC)/3_2_scan_stitch.inputs
	$(call layout,cwa_codec,scan_stitch,$(CODEC_SDC),$(CODEC),3_2_scan_stitch)

$(eval $(call stage_inputs,$(CODEC)/3_3_place,$(CODEC)/3_2_scan_stitch.odb,$(CODEC_LAYOUT) flow/place.tcl flow/port_buffers.tcl))
$(CODEC)/3_3_place.odb: $(CODEC)/3_3_place.inputs
	$(call layout,cwa_codec,place,$(CODEC_SDC),$(CODEC),3_3_place)

$(CODEC)/check.txt: $(CODEC)/3_3_place.odb flow/check.tcl $(CODEC_LAYOUT)
	CHECK_STAGE=3_3_place $(call layout,cwa_codec,check,$(CODEC_SDC),$(CODEC),check)

$(CODEC)/check_floorplan.txt: $(CODEC)/3_3_place.odb flow/check_floorplan.py flow/cwa_codec.tcl
	$(PYTHON) flow/check_floorplan.py --settings flow/cwa_codec.tcl --def $(CODEC)/3_3_place.def > $@.new \
		|| { grep -v "^ok" $@.new; rm $@.new; exit 1; }
	mv $@.new $@

codec-floorplan: $(CODEC)/2_4_taps.odb
codec-place: $(CODEC)/3_3_place.odb
codec-check: $(CODEC)/check.txt $(CODEC)/check_floorplan.txt
codec-ci: codec-check
codec-early: $(CODEC)/3_3_place.odb
	signoff run signoff/cwa_codec.toml --early $(CODEC)/3_3_place.def

clean-codec:
	rm -rf $(CODEC)

# pictures of the placed partitions
# $(call picture,DEF,PNG)
define picture
@mkdir -p $(dir $(2))
QT_QPA_PLATFORM=offscreen DEF=$(1) IMAGE=$(2) openroad -no_init -no_splash -exit -threads $(THREADS) flow/picture.tcl \
	> $(basename $(1)).picture.log 2>&1 || { tail -20 $(basename $(1)).picture.log; exit 1; }
endef

doc/images/cwa_codec_placed.png: $(CODEC)/3_3_place.odb flow/picture.tcl
	$(call picture,$(CODEC)/3_3_place.def,$@)

doc/images/cwa_bank_placed.png: $(BANK)/3_3_place.odb flow/picture.tcl
	$(call picture,$(BANK)/3_3_place.def,$@)

picture-codec: doc/images/cwa_codec_placed.png
picture-bank: doc/images/cwa_bank_placed.png

# pictures of the routed partitions
doc/images/cwa_codec_routed.png: $(CODEC)/6_final.def flow/picture.tcl
	$(call picture,$(CODEC)/6_final.def,$@)

doc/images/cwa_bank_routed.png: $(BANK)/6_final.def flow/picture.tcl
	$(call picture,$(BANK)/6_final.def,$@)

picture-routed: doc/images/cwa_codec_routed.png doc/images/cwa_bank_routed.png
