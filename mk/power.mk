.PHONY: power-breakdown

# power of every level by group of cells, from the sign-off command's own power runs under build/signoff, which are
# made beforehand with --only power, partitions first
POWER = $(BUILD)/power
POWER_RUNS = $(BUILD)/signoff
POWER_READERS = checks/netlist.py $(LAYOUT_READER)
HOLD_LOGS = 4_1_cts_tree.log 4_1_cts_hold.log 5_2_route_hold.log 5_2_route_hold_ss.log
FINAL_BANK = $(REVISION_FINAL)/cwa_bank
FINAL_CODEC = $(REVISION_FINAL)/cwa_codec
FINAL_TOP = $(REVISION_FINAL)/cwa_top

# $(call power_groups,RUN,CONFIG,LEVEL FOLDER,MORE OPTIONS)
# The level's netlist and logs are read but are no prerequisites, because their rules would rebuild the layout.
define power_groups
$(POWER)/$(1).txt: $(POWER_RUNS)/$(1)/power/instances.tsv $(POWER_RUNS)/$(1)/report.json $(2) checks/power_groups.py \
	$(POWER_READERS)
	$$(call own_check,$$@,checks/power_groups.py --run $(POWER_RUNS)/$(1) --config $(2) --netlist $(3)/$(FINAL).v \
		--hold-logs $(addprefix $(3)/,$(HOLD_LOGS)) --hold-count '$(HOLD_REPAIR_COUNT)' $(4))
endef

$(eval $(call power_groups,cwa_bank,signoff/cwa_bank.toml,$(BANK)))
$(eval $(call power_groups,cwa_codec,signoff/cwa_codec.toml,$(CODEC)))
$(eval $(call power_groups,cwa_top,signoff/cwa_top.toml,$(TOP),--clock clk hclk --lef $(BANK_LEF) $(CODEC_LEF) \
	--liberty $(BANK)/cwa_bank_tt.lib $(CODEC)/cwa_codec_tt.lib \
	--partition-run cwa_bank=$(POWER_RUNS)/cwa_bank cwa_codec=$(POWER_RUNS)/cwa_codec))
$(eval $(call power_groups,cwa_bank-final,signoff/final/cwa_bank.toml,$(FINAL_BANK)))
$(eval $(call power_groups,cwa_codec-final,signoff/final/cwa_codec.toml,$(FINAL_CODEC)))
$(eval $(call power_groups,cwa_top-final,signoff/final/cwa_top.toml,$(FINAL_TOP),--clock clk hclk \
	--lef $(FINAL_BANK)/cwa_bank.lef $(FINAL_CODEC)/cwa_codec.lef \
	--liberty $(FINAL_BANK)/cwa_bank_tt.lib $(FINAL_CODEC)/cwa_codec_tt.lib \
	--partition-run cwa_bank=$(POWER_RUNS)/cwa_bank-final cwa_codec=$(POWER_RUNS)/cwa_codec-final))
$(POWER)/cwa_top.txt: $(POWER_RUNS)/cwa_bank/report.json $(POWER_RUNS)/cwa_codec/report.json
$(POWER)/cwa_top-final.txt: $(POWER_RUNS)/cwa_bank-final/report.json $(POWER_RUNS)/cwa_codec-final/report.json

# cycles with a read and a write together in each bank, from the bench on the RTL with a counter bound into every
# bank; the activity check compares its reads and writes with those of the run's activity
SRAM_PORTS_PLUSARGS ?= +test=workload +period_ns=0.888

# $(call sram_ports,LOG,RTL FILES,BENCH ROOT)
define sram_ports
$(1): $(2) checks/sram_ports.sv
	@mkdir -p $$(dir $$@)
	@{ printf '%s\n' $(SIM_OPTIONS) $(2) checks/sram_ports.sv; sed 's|^|$(3)|' $(3)tb/cwa_top_tb.f; } > $$@.f
	@timeout $(SIM_TIMEOUT) $$(call simulate,$$@.f,cwa_top_tb,$(SIM_SEED)) $(SRAM_PORTS_PLUSARGS) < /dev/null \
		> $$@.new 2>&1 && grep -q "^BENCH PASS" $$@.new && ! grep -q "^BENCH FAIL" $$@.new || \
		{ tail -20 $$@.new; exit 1; }
	@mv $$@.new $$@
endef

$(eval $(call sram_ports,$(POWER)/sram_ports.log,$(TOP_RTL) $(MACRO_MODELS) $(RTL_CELL_MODELS),))
$(eval $(call sram_ports,$(POWER)/sram_ports-final.log,$(FINAL_PROBE_COUNT_RTL) $(RTL_CELL_MODELS),$(REVISION_FINAL)/))

# SRAM accesses, clock gate enables and gated and ungated registers in the workload
# $(call power_activity,RUN,LEVEL FOLDER,DESIGN,MORE OPTIONS)
define power_activity
$(POWER)/$(1)_activity.txt: $(POWER_RUNS)/$(1)/activity/activity.tcl $(POWER_RUNS)/$(1)/report.json \
	$(POWER_RUNS)/$(1)/power/instances.tsv $(3) checks/clock_activity.py $(POWER_READERS)
	$$(call own_check,$$@,checks/clock_activity.py --run $(POWER_RUNS)/$(1) --netlist $(2)/$(FINAL).v --design $(3) $(4))
endef

$(eval $(call power_activity,cwa_bank,$(BANK),designs/cwa_bank.json,--port-counts $(POWER)/sram_ports.log))
$(eval $(call power_activity,cwa_codec,$(CODEC),designs/cwa_codec.json))
$(eval $(call power_activity,cwa_top,$(TOP),designs/cwa_top.json,--clock clk hclk))
$(eval $(call power_activity,cwa_bank-final,$(FINAL_BANK),designs/final/cwa_bank.json,\
	--port-counts $(POWER)/sram_ports-final.log))
$(POWER)/cwa_bank_activity.txt: $(POWER)/sram_ports.log
$(POWER)/cwa_bank-final_activity.txt: $(POWER)/sram_ports-final.log
$(eval $(call power_activity,cwa_codec-final,$(FINAL_CODEC),designs/final/cwa_codec.json))
$(eval $(call power_activity,cwa_top-final,$(FINAL_TOP),designs/final/cwa_top.json,--clock clk hclk))

POWER_LEVELS = cwa_bank cwa_codec cwa_top cwa_bank-final cwa_codec-final cwa_top-final
POWER_REPORTS = $(addprefix $(POWER)/,$(addsuffix .txt,$(POWER_LEVELS) $(addsuffix _activity,$(POWER_LEVELS))))

power-breakdown: $(POWER_REPORTS)
	@grep -h "^run \|^ok \|^FAIL \|^sum \|^registers on \|^loads on \|^  level: " $^
