.PHONY: signoff layouts signoff-layouts signoff-partitions signoff-tops signoff-pending \
	$(foreach revision,base final,$(foreach level,cwa_bank cwa_codec cwa_top,signoff-run-$(revision)-$(level))) \
	signoff-bank signoff-codec signoff-top signoff-final-bank signoff-final-codec signoff-final-top

# every level of both revisions from a clean checkout to GDS, then the sign-off command and the project's own
# checks on each. Runs that don't depend on each other go side by side: the partitions of both revisions first,
# then the two tops, whose levels check reads their own partitions' runs. A failed run or check doesn't stop the
# others. The target ends with one verdict line a revision and level, compares the own checks that failed with
# the rows of signoff/pending, and fails if any run or check failed.
SIGNOFF_CORES ?= 4
SIGNOFF_LEVELS = cwa_bank cwa_codec cwa_top
SIGNOFF_STEPS = $(BUILD)/signoff/steps
PENDING = signoff/pending

layouts: bank-gds codec-gds top-gds

# runs side by side and cores a run: runs times cores stays within the machine's cores, and runs times a run's
# peak memory within its memory. The four partition runs side by side used at most 27.8 GB in all, and the two
# tops 36.7 GB (run 026). A bank's whole run at 3 cores took 84 CPU minutes, and a codec's run takes about twice
# a bank's (run 021), so with all four partitions side by side each codec gets about twice a bank's cores and the
# four end near together.
NPROC := $(shell nproc)
MEMORY_GB := $(shell awk '/^MemTotal/ { print int($$2 / 1048576) }' /proc/meminfo)
SIGNOFF_MEMORY_GB_partition = 8
SIGNOFF_MEMORY_GB_top = 20

# $(call side_by_side,RUNS WANTED,PEAK GB): as many runs as memory allows, at least one
side_by_side = $(shell runs=$(1); fit=$$(( $(MEMORY_GB) / $(2) )); [ $$fit -lt $$runs ] && runs=$$fit; \
	[ $$runs -lt 1 ] && runs=1; echo $$runs)
# $(call share,CORES,PARTS): CORES over PARTS, at least one
share = $(shell cores=$$(( $(1) / $(2) )); [ $$cores -lt 1 ] && cores=1; echo $$cores)

PARTITION_RUNS := $(call side_by_side,4,$(SIGNOFF_MEMORY_GB_partition))
ifeq ($(PARTITION_RUNS),4)
SIGNOFF_CORES_cwa_bank := $(call share,$(NPROC),6)
SIGNOFF_CORES_cwa_codec := $(call share,$(shell echo $$(( $(NPROC) - 2 * $(SIGNOFF_CORES_cwa_bank) ))),2)
else
SIGNOFF_CORES_cwa_bank := $(call share,$(NPROC),$(PARTITION_RUNS))
SIGNOFF_CORES_cwa_codec := $(SIGNOFF_CORES_cwa_bank)
endif
TOP_RUNS := $(call side_by_side,2,$(SIGNOFF_MEMORY_GB_top))
SIGNOFF_CORES_cwa_top := $(call share,$(NPROC),$(TOP_RUNS))

# $(call signoff_level,CONFIG,NAME): a whole run, kept under build/signoff/NAME, with its output in
# build/signoff/NAME.txt
define signoff_level
@mkdir -p $(BUILD)/signoff
signoff run signoff/$(1).toml -j $(SIGNOFF_CORES) --record > $(BUILD)/signoff/$(2).txt 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|OPEN|N/A|SIGNOFF)' $(BUILD)/signoff/$(2).txt; exit $$status
endef

# a level's run with its layout made first, and the run alone, which the steps use once every layout is made
signoff-bank: bank-gds
	$(call signoff_level,cwa_bank,cwa_bank)

signoff-codec: codec-gds
	$(call signoff_level,cwa_codec,cwa_codec)

signoff-top: top-gds
	$(call signoff_level,cwa_top,cwa_top)

signoff-final-bank: final-bank-gds
	$(call signoff_level,final/cwa_bank,cwa_bank-final)

signoff-final-codec: final-codec-gds
	$(call signoff_level,final/cwa_codec,cwa_codec-final)

signoff-final-top: final-top-gds
	$(call signoff_level,final/cwa_top,cwa_top-final)

signoff-run-base-cwa_bank:
	$(call signoff_level,cwa_bank,cwa_bank)

signoff-run-base-cwa_codec:
	$(call signoff_level,cwa_codec,cwa_codec)

signoff-run-base-cwa_top:
	$(call signoff_level,cwa_top,cwa_top)

signoff-run-final-cwa_bank:
	$(call signoff_level,final/cwa_bank,cwa_bank-final)

signoff-run-final-cwa_codec:
	$(call signoff_level,final/cwa_codec,cwa_codec-final)

signoff-run-final-cwa_top:
	$(call signoff_level,final/cwa_top,cwa_top-final)

# own checks of a level, by name: utilization, Vt share, layers, bands or channels, the gated SRAM clock pins, the
# reset terms,
# clock reports and the top's skew, the scan shift, at the top the power budget, the flat checks, the four-state
# simulation, the long probe count and the bench at 8 codec lanes, and for the final codec its identity with the
# base codec
OWN_CHECKS_cwa_bank = utilization slvt routing_layers m6_band gated_macros clock_SS clock_FF scan_shift
OWN_CHECKS_cwa_codec = utilization slvt routing_layers m6_band clock_SS clock_FF scan_shift
OWN_CHECKS_cwa_top = utilization slvt routing_layers channels gated_macros reset_terms clock_SS clock_FF clock_skew power_budget scan_shift \
	flat_slvt $(foreach mode,$(FLAT_MODES),$(foreach corner,$(CHECK_CORNERS),flat_timing_$(mode)_$(corner))) \
	four_state probe_count lanes8
OWN_CHECKS_base_cwa_bank = $(OWN_CHECKS_cwa_bank)
OWN_CHECKS_base_cwa_codec = $(OWN_CHECKS_cwa_codec)
OWN_CHECKS_base_cwa_top = $(OWN_CHECKS_cwa_top)
OWN_CHECKS_final_cwa_bank = $(OWN_CHECKS_cwa_bank)
OWN_CHECKS_final_cwa_codec = $(OWN_CHECKS_cwa_codec) unchanged
OWN_CHECKS_final_cwa_top = $(OWN_CHECKS_cwa_top)

# $(call own_check_target,ROOT,LEVEL,NAME): the make target of one own check in its revision's build
own_check_target = $(strip \
	$(if $(filter scan_shift,$(3)),scan-shift-sim LEVEL=$(2),\
	$(if $(filter four_state,$(3)),four-state-sim,\
	$(if $(filter probe_count,$(3)),probe-count-sim,\
	$(if $(filter lanes8,$(3)),lanes8-bench,\
	$(if $(filter flat_slvt,$(3)),$(1)/flat/slvt.txt,\
	$(if $(filter flat_timing_%,$(3)),$(1)/flat/$(3).txt,\
	$(1)/$(2)/checks/$(3).txt)))))))

# $(call own_check_rule,REVISION,LEVEL,NAME): own-check-REVISION-LEVEL-NAME makes one own check. The final codec's
# identity, the final probe count and the final 8-lane bench are targets of the base build, which reads both
# revisions.
define own_check_rule
.PHONY: own-check-$(1)-$(2)-$(3)
own-check-$(1)-$(2)-$(3):
	$(if $(filter unchanged,$(3)),$(MAKE) --no-print-directory final-codec-unchanged,\
	$(if $(filter final-probe_count,$(1)-$(3)),$(MAKE) --no-print-directory final-probe-count-sim,\
	$(if $(filter final-lanes8,$(1)-$(3)),$(MAKE) --no-print-directory final-lanes8-bench,\
	$(if $(filter base,$(1)),$(MAKE) --no-print-directory $(call own_check_target,$(BUILD),$(2),$(3)),\
	$(FINAL_LAYOUT) $(call own_check_target,$(REVISION_FINAL),$(2),$(3))))))
endef

$(foreach revision,base final,$(foreach level,$(SIGNOFF_LEVELS),$(foreach check,$(OWN_CHECKS_$(revision)_$(level)),\
	$(eval $(call own_check_rule,$(revision),$(level),$(check))))))

# one step of a revision and level: $(call signoff_step,REVISION,LEVEL). The whole run, then every own
# check, each in its own make so that one failure leaves the others to run; the verdict line and the names of the
# failed checks go under build/signoff/steps
define signoff_step
$(SIGNOFF_STEPS)/$(1)-$(2): FORCE
	@mkdir -p $(SIGNOFF_STEPS)
	@rm -f $$@.verdict $$@.failed
	@name=$(2); [ $(1) = base ] || name=$(2)-final; \
	start=$$$$(date -u +%H:%M); \
	$(MAKE) --no-print-directory SIGNOFF_CORES=$(SIGNOFF_CORES_$(2)) signoff-run-$(1)-$(2) \
	  > $(SIGNOFF_STEPS)/$(1)-$(2).run.log 2>&1; \
	verdict=$$$$(grep '^SIGNOFF ' $(BUILD)/signoff/$$$$name.txt 2>/dev/null | tail -1 | cut -d' ' -f1-2); \
	[ -n "$$$$verdict" ] || verdict="SIGNOFF ERROR (no verdict)"; \
	ran=$$$$(date -u +%H:%M); \
	failed=""; \
	for check in $(OWN_CHECKS_$(1)_$(2)); do \
	  $(MAKE) --no-print-directory own-check-$(1)-$(2)-$$$$check > $(SIGNOFF_STEPS)/$(1)-$(2).$$$$check.log 2>&1 \
	    || failed="$$$$failed $$$$check"; \
	done; \
	echo $$$$failed > $$@.failed; \
	if [ -z "$$$$failed" ]; then result="own checks PASS"; \
	else result="own checks FAIL ($$$$(echo $$$$failed | tr ' ' ','))"; fi; \
	printf '%-6s %-10s %-14s %s, run %s-%s, checks to %s\n' $(1) $(2) "$$$$verdict" "$$$$result" \
	  $$$$start $$$$ran $$$$(date -u +%H:%M) > $$@.verdict; \
	cat $$@.verdict
endef

$(eval $(call signoff_step,base,cwa_bank))
$(eval $(call signoff_step,base,cwa_codec))
$(eval $(call signoff_step,base,cwa_top))
$(eval $(call signoff_step,final,cwa_bank))
$(eval $(call signoff_step,final,cwa_codec))
$(eval $(call signoff_step,final,cwa_top))

PARTITION_STEPS = $(addprefix $(SIGNOFF_STEPS)/,base-cwa_bank base-cwa_codec final-cwa_bank final-cwa_codec)
TOP_STEPS = $(addprefix $(SIGNOFF_STEPS)/,base-cwa_top final-cwa_top)

# layouts one revision after the other, each level at its pinned thread count
signoff-layouts:
	$(MAKE) --no-print-directory layouts
	$(MAKE) --no-print-directory final-layouts

signoff-partitions:
	@echo "signoff: $(words $(PARTITION_STEPS)) partition runs, $(PARTITION_RUNS) side by side, banks at" \
		"$(SIGNOFF_CORES_cwa_bank) cores and codecs at $(SIGNOFF_CORES_cwa_codec), from $$(date -u +%H:%M)"
	@$(MAKE) --no-print-directory -j $(PARTITION_RUNS) $(PARTITION_STEPS)

signoff-tops:
	@echo "signoff: $(words $(TOP_STEPS)) top runs, $(TOP_RUNS) side by side at $(SIGNOFF_CORES_cwa_top) cores," \
		"from $$(date -u +%H:%M)"
	@$(MAKE) --no-print-directory -j $(TOP_RUNS) $(TOP_STEPS)

# the own checks that failed must be exactly the rows of signoff/pending without a colon, whose keys are the run's
# name and the check's (cwa_bank-final.utilization)
signoff-pending:
	@$(PYTHON) checks/pending_agrees.py --pending $(PENDING) --steps $(SIGNOFF_STEPS)

signoff:
	@rm -rf $(SIGNOFF_STEPS) $(BUILD)/signoff/verdicts.txt
	@echo "signoff: layouts from $$(date -u +%H:%M)"
	@$(MAKE) --no-print-directory signoff-layouts
	@$(MAKE) --no-print-directory signoff-partitions
	@$(MAKE) --no-print-directory signoff-tops
	@failed=0; \
	for step in $(PARTITION_STEPS) $(TOP_STEPS); do \
	  if [ -f $$step.verdict ]; then cat $$step.verdict; else echo "$$(basename $$step) SIGNOFF ERROR (no step verdict)"; fi; \
	  grep -q 'SIGNOFF PASS *own checks PASS' $$step.verdict 2>/dev/null || failed=1; \
	done > $(BUILD)/signoff/verdicts.txt; \
	echo "signoff: verdicts by revision and level, to $$(date -u +%H:%M)"; cat $(BUILD)/signoff/verdicts.txt; \
	$(MAKE) --no-print-directory signoff-pending || failed=1; \
	grep -q 'ERROR\|SIGNOFF FAIL\|SIGNOFF OPEN' $(BUILD)/signoff/verdicts.txt && failed=1; \
	exit $$failed
