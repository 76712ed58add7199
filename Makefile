include tools/tools.mk

.DELETE_ON_ERROR:

BUILD ?= build
export FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

# thread counts of synthesis and layout, pinned a level: synthesis and placement repeat exactly only at the same
# count, and these made the recorded runs
THREADS_cwa_bank = 4
THREADS_cwa_codec = 8
THREADS_cwa_top = 8

BANK ?= $(BUILD)/cwa_bank
BANK_RTL ?= rtl/cwa_pkg.sv rtl/common/cwa_clock_gate.sv rtl/common/cwa_rf64x64.sv $(sort $(wildcard rtl/bank/*.sv))
BANK_SDC ?= constraints/cwa_bank.sdc

TOP ?= $(BUILD)/cwa_top
TOP_RTL ?= rtl/cwa_pkg.sv $(sort $(wildcard rtl/common/*.sv rtl/top/*.sv rtl/bank/*.sv rtl/codec/*.sv))
TOP_SDC ?= constraints/cwa_top.sdc

CODEC ?= $(BUILD)/cwa_codec
CODEC_RTL ?= rtl/cwa_pkg.sv $(sort $(wildcard rtl/codec/*.sv))
CODEC_SDC ?= constraints/cwa_codec.sdc

LAYOUT_COMMON = flow/open.tcl flow/cwa_bank.tcl $(BANK_SDC)

.PHONY: ci model bank-synth bank-floorplan bank-place bank-check bank-ci bank-early codec-synth top-synth clean-bank FORCE

ci:
	bash mk/ci.sh

# protocol models, outside CI
model:
	bash model/protocol/run.sh

# a stage runs again when the content of its inputs changes, not their dates: each stage keeps the sums of its inputs,
# and the file of sums is rewritten only when they differ. The new sums go to a file of the make's own, since the
# sign-off steps run several makes over one level's stages at once.
define stage_inputs
$(1).inputs: $(2) FORCE
	@mkdir -p $$(@D)
	@new=$$@.new.$$$$$$$$; sha256sum $(2) $(3) > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

# bank
$(eval $(call stage_inputs,$(BANK)/1_synth,,$(BANK_RTL) $(BANK_SDC) tools/synth.tcl))
$(BANK)/1_synth.v: $(BANK)/1_synth.inputs
	$(call synthesize,cwa_bank,$(BANK_RTL),$(BANK_SDC),$(BANK),rst_n)

$(eval $(call stage_inputs,$(BANK)/2_1_floorplan,$(BANK)/1_synth.v,$(LAYOUT_COMMON) flow/floorplan.tcl flow/scan_swap.tcl))
$(BANK)/2_1_floorplan.odb: $(BANK)/2_1_floorplan.inputs
	$(call layout,cwa_bank,floorplan,$(BANK_SDC),$(BANK),2_1_floorplan)

$(eval $(call stage_inputs,$(BANK)/2_2_macros,$(BANK)/2_1_floorplan.odb,$(LAYOUT_COMMON) flow/macros.tcl flow/pins.tcl))
$(BANK)/2_2_macros.odb: $(BANK)/2_2_macros.inputs
	$(call layout,cwa_bank,macros,$(BANK_SDC),$(BANK),2_2_macros)

$(eval $(call stage_inputs,$(BANK)/2_3_power,$(BANK)/2_2_macros.odb,$(LAYOUT_COMMON) flow/power.tcl))
$(BANK)/2_3_power.odb: $(BANK)/2_3_power.inputs
	$(call layout,cwa_bank,power,$(BANK_SDC),$(BANK),2_3_power)

$(eval $(call stage_inputs,$(BANK)/2_4_taps,$(BANK)/2_3_power.odb,$(LAYOUT_COMMON) flow/taps.tcl))
$(BANK)/2_4_taps.odb: $(BANK)/2_4_taps.inputs
	$(call layout,cwa_bank,taps,$(BANK_SDC),$(BANK),2_4_taps)

$(eval $(call stage_inputs,$(BANK)/3_1_global_place,$(BANK)/2_4_taps.odb,$(LAYOUT_COMMON) flow/global_place.tcl))
$(BANK)/3_1_global_place.odb: $(BANK)/3_1_global_place.inputs
	$(call layout,cwa_bank,global_place,$(BANK_SDC),$(BANK),3_1_global_place)

$(eval $(call stage_inputs,$(BANK)/3_2_scan_stitch,$(BANK)/3_1_global_place.odb,$(LAYOUT_COMMON) flow/scan_stitch.tcl))
$(BANK)/3_2_scan_stitch.odb: $(BANK)/3_2_scan_stitch.inputs
	$(call layout,cwa_bank,scan_stitch,$(BANK_SDC),$(BANK),3_2_scan_stitch)

$(eval $(call stage_inputs,$(BANK)/3_3_place,$(BANK)/3_2_scan_stitch.odb,$(LAYOUT_COMMON) flow/place.tcl flow/port_buffers.tcl))
$(BANK)/3_3_place.odb: $(BANK)/3_3_place.inputs
	$(call layout,cwa_bank,place,$(BANK_SDC),$(BANK),3_3_place)

$(BANK)/check.txt: $(BANK)/3_3_place.odb flow/check.tcl $(LAYOUT_COMMON)
	CHECK_STAGE=3_3_place $(call layout,cwa_bank,check,$(BANK_SDC),$(BANK),check)

$(BANK)/check_floorplan.txt: $(BANK)/3_3_place.odb flow/check_floorplan.py flow/cwa_bank.tcl
	$(PYTHON) flow/check_floorplan.py --settings flow/cwa_bank.tcl --def $(BANK)/3_3_place.def > $@.new \
		|| { grep -v "^ok" $@.new; rm $@.new; exit 1; }
	mv $@.new $@

bank-synth: $(BANK)/1_synth.v
bank-floorplan: $(BANK)/2_4_taps.odb
bank-place: $(BANK)/3_3_place.odb
bank-check: $(BANK)/check.txt $(BANK)/check_floorplan.txt
bank-ci: bank-check
bank-early: $(BANK)/3_3_place.odb
	signoff run signoff/cwa_bank.toml --early $(BANK)/3_3_place.def

clean-bank:
	rm -rf $(BANK)

# codec
$(eval $(call stage_inputs,$(CODEC)/1_synth,,$(CODEC_RTL) $(CODEC_SDC) tools/synth.tcl))
$(CODEC)/1_synth.v: $(CODEC)/1_synth.inputs
	$(call synthesize,cwa_codec,$(CODEC_RTL),$(CODEC_SDC),$(CODEC),rst_n)

codec-synth: $(CODEC)/1_synth.v

# top, with the partitions as black boxes until their views exist
$(eval $(call stage_inputs,$(TOP)/1_synth,,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl))
$(TOP)/1_synth.v: $(TOP)/1_synth.inputs
	$(call synthesize,cwa_top,$(TOP_RTL),$(TOP_SDC),$(TOP),rst_n hresetn,cwa_bank cwa_codec)

top-synth: $(TOP)/1_synth.v

FORCE:

include mk/equiv.mk
include mk/codec.mk
include mk/top.mk
include mk/route.mk
include mk/checks.mk
include mk/sim_checks.mk
include mk/final.mk
include mk/signoff.mk
include mk/handoff.mk
include mk/power.mk
