.PHONY: scan-shift-sim four-state-sim

SIM_SEED ?= 1
SIM_TIMEOUT ?= 600
SIM_CELLS ?= $(BUILD)/sim_cells
CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MACRO_MODELS ?= $(sort $(wildcard rtl/macros/*.sv))
# the kit's cells that the RTL instantiates (the macro clock gates), for simulations of the RTL; netlist
# simulations take them with the other cells
RTL_CELL_MODELS ?= $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v

# cell models
# the platform has models of the R cells only, so the L and SL cells get renamed copies, without the
# primitives, which the R copy already defines
$(SIM_CELLS)/cells_R.v: $(wildcard $(CELL_MODELS)/asap7sc7p5t_*.v) $(CELL_MODELS)/empty.v
	@mkdir -p $(@D)
	cat $^ > $@.new
	for vt in L SL; do \
		sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $@.new > $(@D)/cells_$$vt.v; \
	done
	mv $@.new $@

# scan shift simulation of one level's netlist
LEVEL ?= cwa_bank
NETLIST ?= $(BUILD)/$(LEVEL)/6_final.v
BANK_NETLIST ?= $(BANK)/6_final.v
CODEC_NETLIST ?= $(CODEC)/6_final.v
SCAN_CHECKS = $(BUILD)/$(LEVEL)/checks
SCAN_PARTITION_NETLISTS = $(if $(filter cwa_top,$(LEVEL)),$(BANK_NETLIST) $(CODEC_NETLIST))
SCAN_PARTITIONS = $(if $(filter cwa_top,$(LEVEL)),\
	--partition cwa_bank $(BANK_NETLIST) $(BANK)/scan_chains.txt \
	--partition cwa_codec $(CODEC_NETLIST) $(CODEC)/scan_chains.txt)

# the trace checks the netlist against the chain list, and the simulation shifts what the chain list
# gives, so both run and either can fail the target
scan-shift-sim: $(SIM_CELLS)/cells_R.v
	@mkdir -p $(SCAN_CHECKS)
	@rm -f $(SCAN_CHECKS)/scan_shift.txt $(SCAN_CHECKS)/scan_shift.log
	@$(PYTHON) tb/scan/scan_chains.py --design $(LEVEL) $(NETLIST) $(BUILD)/$(LEVEL)/scan_chains.txt \
		$(SCAN_PARTITIONS) --out $(SCAN_CHECKS) > /dev/null; trace=$$?; \
	simulation=1; \
	if [ -f $(SCAN_CHECKS)/scan_shift_pkg.sv ]; then \
		printf '%s\n' $(SIM_OPTIONS) $(SIM_NETLIST_OPTIONS) $(SIM_CELLS)/cells_R.v $(SIM_CELLS)/cells_L.v $(SIM_CELLS)/cells_SL.v \
			$(MACRO_MODELS) $(SCAN_PARTITION_NETLISTS) $(NETLIST) $(SCAN_CHECKS)/scan_shift_pkg.sv \
			$(SCAN_CHECKS)/scan_shift_dut.sv tb/scan/scan_shift_tb.sv > $(SCAN_CHECKS)/scan_shift.f; \
		timeout $(SIM_TIMEOUT) $(call simulate,$(SCAN_CHECKS)/scan_shift.f,scan_shift_tb,$(SIM_SEED)) \
			> $(SCAN_CHECKS)/scan_shift.log 2>&1; simulation=$$?; \
		grep -q "^scan shift: PASS" $(SCAN_CHECKS)/scan_shift.log || simulation=1; \
	fi; \
	{ echo "netlist: $(NETLIST) $(SCAN_PARTITION_NETLISTS)"; cat $(SCAN_CHECKS)/scan_trace.txt; \
	  grep -h "scan shift\|scan_out\[" $(SCAN_CHECKS)/scan_shift.log 2>/dev/null; \
	  if [ $$trace -eq 0 ] && [ $$simulation -eq 0 ]; then echo "scan-shift-sim: PASS"; \
	  else echo "scan-shift-sim: FAIL (trace $$trace, simulation $$simulation)"; fi; } > $(SCAN_CHECKS)/scan_shift.txt; \
	grep -v "^  chain\|^scan shift: chain .* errors 0$$" $(SCAN_CHECKS)/scan_shift.txt | head -40; \
	[ $$trace -eq 0 ] && [ $$simulation -eq 0 ]

# four-state simulation of the top's RTL
FOUR_STATE_RTL ?= $(TOP_RTL) $(MACRO_MODELS) $(RTL_CELL_MODELS)
FOUR_STATE_CHECKS = $(TOP)/checks

four-state-sim:
	@mkdir -p $(FOUR_STATE_CHECKS)
	@rm -f $(FOUR_STATE_CHECKS)/four_state.txt
	@printf '%s\n' $(SIM_OPTIONS) $(FOUR_STATE_RTL) tb/four_state/four_state_tb.sv > $(FOUR_STATE_CHECKS)/four_state.f
	@timeout $(SIM_TIMEOUT) $(call simulate,$(FOUR_STATE_CHECKS)/four_state.f,four_state_tb,$(SIM_SEED)) \
		> $(FOUR_STATE_CHECKS)/four_state.log 2>&1; simulation=$$?; \
	grep -q "^four-state: PASS" $(FOUR_STATE_CHECKS)/four_state.log || simulation=1; \
	{ echo "rtl: $(FOUR_STATE_RTL)"; grep -h "four-state\| is unknown" $(FOUR_STATE_CHECKS)/four_state.log; \
	  if [ $$simulation -eq 0 ]; then echo "four-state-sim: PASS"; else echo "four-state-sim: FAIL"; fi; } \
		> $(FOUR_STATE_CHECKS)/four_state.txt; \
	tail -n +2 $(FOUR_STATE_CHECKS)/four_state.txt | head -30; \
	[ $$simulation -eq 0 ]

# probe counter through both carries into its upper half, a run of the top's bench that takes some 1.6 million
# cycles, so it stays out of CI and out of the design's run list
PROBE_COUNT_PLUSARGS ?= +test=probe_count +seed=1
FINAL_PROBE_COUNT_RTL = $(REVISION_FINAL)/rtl/cwa_pkg.sv \
	$(sort $(wildcard $(addprefix $(REVISION_FINAL)/rtl/,common/*.sv top/*.sv bank/*.sv codec/*.sv))) \
	$(sort $(wildcard $(REVISION_FINAL)/rtl/macros/*.sv))

.PHONY: probe-count-sim final-probe-count-sim

# the log's last line must be BENCH PASS, and the test's own summary must be there, so that a run that falls back
# to another test fails
# $(call probe_count,RTL FILES,BENCH ROOT,FOLDER)
define probe_count
@mkdir -p $(3)
@{ printf '%s\n' $(SIM_OPTIONS) $(1); sed 's|^|$(2)|' $(2)tb/cwa_top_tb.f; } > $(3)/probe_count.f
@start=$$(date +%s); \
timeout $(SIM_TIMEOUT) $(call simulate,$(3)/probe_count.f,cwa_top_tb,$(SIM_SEED)) $(PROBE_COUNT_PLUSARGS) \
	< /dev/null > $(3)/probe_count.log 2>&1; status=$$?; \
seconds=$$(( $$(date +%s) - start )); \
grep -h '^probe_count\|^test probe_count' $(3)/probe_count.log; \
grep -h -m 5 '^ERROR\|^FATAL' $(3)/probe_count.log; \
if [ $$status -eq 0 ] && [ "$$(tail -1 $(3)/probe_count.log)" = "BENCH PASS" ] && \
	! grep -q '^BENCH FAIL' $(3)/probe_count.log && grep -q '^test probe_count ' $(3)/probe_count.log; then \
	echo "$@: PASS ($$seconds s, $(3)/probe_count.log)"; \
else \
	echo "$@: FAIL (exit $$status, $$seconds s, $(3)/probe_count.log)"; exit 1; \
fi
endef

probe-count-sim:
	$(call probe_count,$(TOP_RTL) $(MACRO_MODELS) $(RTL_CELL_MODELS),,$(TOP)/checks)

final-probe-count-sim: final-sources
	$(call probe_count,$(FINAL_PROBE_COUNT_RTL) $(RTL_CELL_MODELS),$(REVISION_FINAL)/,$(REVISION_FINAL)/cwa_top/checks)
