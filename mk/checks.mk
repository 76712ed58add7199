.PHONY: own-checks bank-own-checks codec-own-checks top-own-checks flat-checks

# the project's own checks on each level's final layout, for the targets that sign-off does not measure
FINAL ?= 6_final
REVISION ?= base
FLAT ?= $(BUILD)/flat
BANK_LEF ?= $(BANK)/cwa_bank.lef
CODEC_LEF ?= $(CODEC)/cwa_codec.lef
CHECK_CORNERS = SS FF
FLAT_MODES = func shift
LAYOUT_READER = checks/layout.py

# one check script into its report: $(call own_check,REPORT,SCRIPT AND ARGUMENTS)
# a failing report is kept beside the target as REPORT.new
define own_check
@mkdir -p $(dir $(1))
$(PYTHON) $(2) > $(1).new || { cat $(1).new; exit 1; }
mv $(1).new $(1)
endef

# checks of one level: $(call level_checks,RESULTS,LEVEL,SDC,PARTITION LEFS,PARTITION LIBS BY CORNER)
define level_checks
$(1)/checks/utilization.txt: $(1)/$(FINAL).def $(1)/2_4_taps.def checks/utilization.py $(LAYOUT_READER) $(4)
	$$(call own_check,$$@,checks/utilization.py --start $(1)/2_4_taps.def --def $$< --revision $(REVISION) $(if $(4),--lef $(4)))

$(1)/checks/slvt.txt: $(1)/$(FINAL).def checks/slvt_share.py $(LAYOUT_READER) $(4)
	$$(call own_check,$$@,checks/slvt_share.py $$< $(if $(4),--lef $(4)))

$(1)/checks/routing_layers.txt: $(1)/$(FINAL).def checks/routing_layers.py $(LAYOUT_READER) $(4)
	$$(call own_check,$$@,checks/routing_layers.py --def $$< $(if $(4),--lef $(4)))

$(1)/checks/clock_%.txt: $(1)/$(FINAL).odb $(1)/$(FINAL).spef flow/clock_report.tcl $(3)
	@mkdir -p $$(@D)
	CORNER=$$* SIGNOFF_MODE=func CLOCK_STAGE=$(FINAL) REPORT_FILE=$$@.new $(if $(5),PARTITION_LIBS="$$(subst CORNER,$$(subst S,s,$$(subst F,f,$$*)),$(5))") \
		$$(call layout,$(2),clock_report,$(3),$(1),checks/clock_$$*)
	mv $$@.new $$@
endef

$(eval $(call level_checks,$(BANK),cwa_bank,$(BANK_SDC),,))
$(eval $(call level_checks,$(CODEC),cwa_codec,$(CODEC_SDC),,))
$(eval $(call level_checks,$(TOP),cwa_top,$(TOP_SDC),$(BANK_LEF) $(CODEC_LEF),$(BANK)/cwa_bank_CORNER.lib $(CODEC)/cwa_codec_CORNER.lib))

# M6 band of the partitions, channels of the top
$(BANK)/checks/m6_band.txt: $(BANK)/$(FINAL).def checks/m6_band.py $(LAYOUT_READER)
	$(call own_check,$@,checks/m6_band.py --def $<)

$(CODEC)/checks/m6_band.txt: $(CODEC)/$(FINAL).def checks/m6_band.py $(LAYOUT_READER)
	$(call own_check,$@,checks/m6_band.py --def $<)

$(TOP)/checks/channels.txt: $(TOP)/$(FINAL).def checks/channels.py $(LAYOUT_READER) $(BANK_LEF) $(CODEC_LEF)
	$(call own_check,$@,checks/channels.py --def $< --lef $(BANK_LEF) $(CODEC_LEF))

# SRAM clock pins behind their own gates, counted on the level's netlist
GATED_MACRO_PINS_cwa_bank = 18
GATED_MACRO_PINS_cwa_top = 2
GATED_MACRO_READERS = checks/gated_macros.py checks/netlist.py

$(BANK)/checks/gated_macros.txt: $(BANK)/$(FINAL).v $(GATED_MACRO_READERS)
	$(call own_check,$@,checks/gated_macros.py --netlist $< --expect $(GATED_MACRO_PINS_cwa_bank))

$(TOP)/checks/gated_macros.txt: $(TOP)/$(FINAL).v $(GATED_MACRO_READERS)
	$(call own_check,$@,checks/gated_macros.py --netlist $< --clock clk hclk --expect $(GATED_MACRO_PINS_cwa_top))

# registers that read a reset synchronizer's output without being cleared by it, on the top's synthesized netlist
RESET_SOURCES_cwa_top = 3

$(TOP)/checks/reset_terms.txt: $(TOP)/1_synth.v checks/reset_terms.py checks/netlist.py
	$(call own_check,$@,checks/reset_terms.py --netlist $< --expect-sources $(RESET_SOURCES_cwa_top))

# power on the workload at TT against the specification's budget, from the whole sign-off runs of the
# revision: the top's run, and the bank's and the codec's with their counts in the top
SIGNOFF_RUNS ?= $(BUILD)/signoff
RUN_SUFFIX = $(if $(filter final,$(REVISION)),-final)
POWER_LIMIT_MW_base = 215
POWER_LIMIT_MW_final = 219
BANK_POWER_LIMIT_MW = 41.5
POWER_BUDGET_RUNS = $(addprefix $(SIGNOFF_RUNS)/,$(addsuffix $(RUN_SUFFIX),cwa_top cwa_bank cwa_codec))

$(TOP)/checks/power_budget.txt: checks/power_budget.py $(addsuffix /report.json,$(POWER_BUDGET_RUNS))
	$(call own_check,$@,checks/power_budget.py --top-run $(word 1,$(POWER_BUDGET_RUNS)) \
		--partition-run $(word 2,$(POWER_BUDGET_RUNS))=4 $(word 3,$(POWER_BUDGET_RUNS))=1 \
		--design-limit $(POWER_LIMIT_MW_$(REVISION)) --partition-limit $(word 2,$(POWER_BUDGET_RUNS))=$(BANK_POWER_LIMIT_MW))

# skew over the top's registers at SS, held to the specification's clock tree target
CLOCK_SKEW_LIMIT_PS = 60

$(TOP)/checks/clock_skew.txt: $(TOP)/checks/clock_SS.txt checks/clock_skew.py
	$(call own_check,$@,checks/clock_skew.py --report $< --group registers --corner SS --limit $(CLOCK_SKEW_LIMIT_PS))

# SLVT share over the flat design, the top with four banks and the codec
$(FLAT)/slvt.txt: $(TOP)/$(FINAL).def $(BANK)/$(FINAL).def $(CODEC)/$(FINAL).def checks/slvt_share.py $(LAYOUT_READER)
	$(call own_check,$@,checks/slvt_share.py $(TOP)/$(FINAL).def $(BANK)/$(FINAL).def $(CODEC)/$(FINAL).def \
		--lef $(BANK_LEF) $(CODEC_LEF))

# flat timing of the top with every partition's netlist and parasitics, by mode and corner
FLAT_NETLISTS = $(TOP)/$(FINAL).v $(BANK)/$(FINAL).v $(CODEC)/$(FINAL).v
FLAT_PARASITICS = $(TOP)/$(FINAL).spef $(BANK)/$(FINAL).spef $(CODEC)/$(FINAL).spef
FLAT_INSTANCES = u_bank0 $(BANK)/$(FINAL).spef u_bank1 $(BANK)/$(FINAL).spef u_bank2 $(BANK)/$(FINAL).spef \
	u_bank3 $(BANK)/$(FINAL).spef u_codec $(CODEC)/$(FINAL).spef
FLAT_REPORTS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(CHECK_CORNERS),$(FLAT)/flat_timing_$(mode)_$(corner).txt))

$(FLAT_REPORTS): $(FLAT)/flat_timing_%.txt: $(FLAT_NETLISTS) $(FLAT_PARASITICS) flow/flat_timing.tcl $(TOP_SDC)
	@mkdir -p $(@D)
	SIGNOFF_MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) REPORT_FILE=$@.new \
		NETLISTS="$(FLAT_NETLISTS)" TOP_SPEF=$(TOP)/$(FINAL).spef INSTANCE_SPEFS="$(FLAT_INSTANCES)" \
		$(call layout,cwa_top,flat_timing,$(TOP_SDC),$(FLAT),flat_timing_$*)
	mv $@.new $@

bank-own-checks: $(addprefix $(BANK)/checks/,utilization.txt slvt.txt routing_layers.txt m6_band.txt gated_macros.txt \
	$(foreach corner,$(CHECK_CORNERS),clock_$(corner).txt))
codec-own-checks: $(addprefix $(CODEC)/checks/,utilization.txt slvt.txt routing_layers.txt m6_band.txt \
	$(foreach corner,$(CHECK_CORNERS),clock_$(corner).txt))
top-own-checks: $(addprefix $(TOP)/checks/,utilization.txt slvt.txt routing_layers.txt channels.txt gated_macros.txt reset_terms.txt \
	$(foreach corner,$(CHECK_CORNERS),clock_$(corner).txt) clock_skew.txt)
flat-checks: $(FLAT)/slvt.txt $(FLAT_REPORTS)

own-checks: bank-own-checks codec-own-checks top-own-checks flat-checks
