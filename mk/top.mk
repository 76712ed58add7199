.PHONY: bank-abstract codec-abstract top-floorplan top-place top-check top-congestion top-image

# partition abstracts
# a routed partition's LEF and slow-corner timing view, with its tree and extracted wires; the view is written from
# its SDC without the driving cell, which would otherwise count into every arc.
BANK_LEF ?= $(BANK)/cwa_bank.lef
BANK_LIB ?= $(BANK)/cwa_bank_ss.lib
CODEC_LEF ?= $(CODEC)/cwa_codec.lef
CODEC_LIB ?= $(CODEC)/cwa_codec_ss.lib

$(BANK)/abstract.sdc: $(BANK_SDC)
	sed '/set_driving_cell/d' $< > $@

$(eval $(call stage_inputs,$(BANK)/abstract,$(BANK)/6_final.odb $(BANK)/6_final.spef $(BANK)/abstract.sdc,flow/open.tcl flow/cwa_bank.tcl flow/abstract.tcl))
$(BANK)/cwa_bank.lef $(BANK)/cwa_bank_ss.lib &: $(BANK)/abstract.inputs
	ABSTRACT_STAGE=6_final $(call layout,cwa_bank,abstract,$(BANK)/abstract.sdc,$(BANK),abstract)

$(CODEC)/abstract.sdc: $(CODEC_SDC)
	sed '/set_driving_cell/d' $< > $@

$(eval $(call stage_inputs,$(CODEC)/abstract,$(CODEC)/6_final.odb $(CODEC)/6_final.spef $(CODEC)/abstract.sdc,flow/open.tcl flow/cwa_codec.tcl flow/abstract.tcl))
$(CODEC)/cwa_codec.lef $(CODEC)/cwa_codec_ss.lib &: $(CODEC)/abstract.inputs
	ABSTRACT_STAGE=6_final $(call layout,cwa_codec,abstract,$(CODEC)/abstract.sdc,$(CODEC),abstract)

# typical and fast views, each from a session that loads that corner alone
define corner_view
$$($(1))/$(2)_$(3).lib: $$($(1))/abstract.inputs $$($(1))/$(2).lef
	CORNER=$(4) ABSTRACT_STAGE=6_final $$(call layout,$(2),abstract,$$($(1))/abstract.sdc,$$($(1)),abstract_$(3))
endef
$(eval $(call corner_view,BANK,cwa_bank,tt,TT))
$(eval $(call corner_view,BANK,cwa_bank,ff,FF))
$(eval $(call corner_view,CODEC,cwa_codec,tt,TT))
$(eval $(call corner_view,CODEC,cwa_codec,ff,FF))

bank-abstract: $(BANK_LEF) $(BANK_LIB) $(BANK)/cwa_bank_tt.lib $(BANK)/cwa_bank_ff.lib
codec-abstract: $(CODEC)/cwa_codec.lef $(CODEC)/cwa_codec_ss.lib $(CODEC)/cwa_codec_tt.lib $(CODEC)/cwa_codec_ff.lib

# top, with the partitions as hard macros
TOP_VIEWS = $(BANK_LEF) $(BANK_LIB) $(CODEC_LEF) $(CODEC_LIB)
TOP_LAYOUT = flow/open.tcl flow/cwa_top.tcl $(TOP_SDC)

# one layout step of the top: $(call top_layout,SCRIPT,LOG)
define top_layout
PARTITIONS="$(BANK) $(CODEC)" $(call layout,cwa_top,$(1),$(TOP_SDC),$(TOP),$(2))
endef

$(eval $(call stage_inputs,$(TOP)/2_1_floorplan,$(TOP)/1_synth.v $(TOP_VIEWS),$(TOP_LAYOUT) flow/top_floorplan.tcl flow/scan_swap.tcl))
$(TOP)/2_1_floorplan.odb: $(TOP)/2_1_floorplan.inputs
	$(call top_layout,top_floorplan,2_1_floorplan)

$(eval $(call stage_inputs,$(TOP)/2_2_macros,$(TOP)/2_1_floorplan.odb,$(TOP_LAYOUT) flow/top_macros.tcl flow/top_pins.tcl))
$(TOP)/2_2_macros.odb: $(TOP)/2_2_macros.inputs
	$(call top_layout,top_macros,2_2_macros)

$(eval $(call stage_inputs,$(TOP)/2_3_power,$(TOP)/2_2_macros.odb,$(TOP_LAYOUT) flow/top_power.tcl))
$(TOP)/2_3_power.odb: $(TOP)/2_3_power.inputs
	$(call top_layout,top_power,2_3_power)

$(eval $(call stage_inputs,$(TOP)/2_4_taps,$(TOP)/2_3_power.odb,$(TOP_LAYOUT) flow/top_taps.tcl))
$(TOP)/2_4_taps.odb: $(TOP)/2_4_taps.inputs
	$(call top_layout,top_taps,2_4_taps)

$(eval $(call stage_inputs,$(TOP)/3_1_global_place,$(TOP)/2_4_taps.odb,$(TOP_LAYOUT) flow/global_place.tcl))
$(TOP)/3_1_global_place.odb: $(TOP)/3_1_global_place.inputs
	$(call top_layout,global_place,3_1_global_place)

$(eval $(call stage_inputs,$(TOP)/3_2_scan_stitch,$(TOP)/3_1_global_place.odb,$(TOP_LAYOUT) flow/top_scan_stitch.tcl))
$(TOP)/3_2_scan_stitch.odb: $(TOP)/3_2_scan_stitch.inputs
	$(call top_layout,top_scan_stitch,3_2_scan_stitch)

$(eval $(call stage_inputs,$(TOP)/3_3_place,$(TOP)/3_2_scan_stitch.odb,$(TOP_LAYOUT) flow/top_place.tcl flow/port_buffers.tcl))
$(TOP)/3_3_place.odb: $(TOP)/3_3_place.inputs
	$(call top_layout,top_place,3_3_place)

$(TOP)/check.txt: $(TOP)/3_3_place.odb flow/top_check.tcl $(TOP_LAYOUT)
	CHECK_STAGE=3_3_place $(call top_layout,top_check,check)

# global route of the placed top, for the spine's congestion; the placement itself is kept as it is
$(TOP)/congestion.txt: $(TOP)/3_3_place.odb flow/top_congestion.tcl $(TOP_LAYOUT)
	$(call top_layout,top_congestion,congestion)
	sed -n '/Final congestion report/,/^Total/p; /Tightest area/p' $(TOP)/congestion.log >> $@

# the same with the final revision's extra nets along the spine taken off its tracks
$(TOP)/congestion_final.txt: $(TOP)/3_3_place.odb flow/top_congestion.tcl $(TOP_LAYOUT)
	SPINE_RESERVE=0.16 $(call top_layout,top_congestion,congestion_final)
	sed -n '/Final congestion report/,/^Total/p; /Tightest area/p' $(TOP)/congestion_final.log >> $@

# picture of the placed top, drawn by OpenROAD from the DEF
# the viewer leaves out cells under a pixel, so the picture is drawn at twice its width and then shrunk
doc/images/cwa_top_placed.png: $(TOP)/3_3_place.odb flow/top_image.tcl flow/shrink_image.py
	@mkdir -p $(@D)
	PARTITION_LEFS="$(BANK_LEF) $(CODEC_LEF)" DEF_FILE=$(TOP)/3_3_place.def IMAGE_FILE=$(TOP)/3_3_place.png IMAGE_WIDTH=1600 \
		QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/top_image.tcl > $(TOP)/image.log 2>&1 \
		|| { tail -20 $(TOP)/image.log; exit 1; }
	$(PYTHON) flow/shrink_image.py $(TOP)/3_3_place.png $@ --width 800

top-floorplan: $(TOP)/2_4_taps.odb
top-place: $(TOP)/3_3_place.odb
top-check: $(TOP)/check.txt
top-congestion: $(TOP)/congestion.txt $(TOP)/congestion_final.txt
# picture of the routed top
doc/images/cwa_top_routed.png: $(TOP)/6_final.def flow/top_image.tcl flow/shrink_image.py
	@mkdir -p $(@D)
	PARTITION_LEFS="$(BANK_LEF) $(CODEC_LEF)" DEF_FILE=$(TOP)/6_final.def IMAGE_FILE=$(TOP)/6_final.png IMAGE_WIDTH=1600 \
		QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/top_image.tcl > $(TOP)/image_routed.log 2>&1 \
		|| { tail -20 $(TOP)/image_routed.log; exit 1; }
	$(PYTHON) flow/shrink_image.py $(TOP)/6_final.png $@ --width 800

top-image: doc/images/cwa_top_placed.png doc/images/cwa_top_routed.png
