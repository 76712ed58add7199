.PHONY: signoff layouts signoff-bank signoff-codec signoff-top

# every level from a clean checkout to GDS, then the sign-off command on each level and the project's own checks.
# The runs go one at a time, partitions first, because the top's run reads theirs. A verdict of FAIL doesn't stop
# the later runs; the target fails at the end if any run or check failed.
SIGNOFF_CORES ?= 4
SIGNOFF_LEVELS = cwa_bank cwa_codec cwa_top

layouts: bank-gds codec-gds top-gds

# $(call signoff_level,LEVEL): a whole run, kept under build/signoff/LEVEL, with its last lines in build/signoff/LEVEL.txt
define signoff_level
@mkdir -p $(BUILD)/signoff
signoff run signoff/$(1).toml -j $(SIGNOFF_CORES) --record > $(BUILD)/signoff/$(1).txt 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|OPEN|N/A|SIGNOFF)' $(BUILD)/signoff/$(1).txt; exit $$status
endef

signoff-bank: bank-gds
	$(call signoff_level,cwa_bank)

signoff-codec: codec-gds
	$(call signoff_level,cwa_codec)

signoff-top: top-gds
	$(call signoff_level,cwa_top)

signoff: layouts
	@failed=""; \
	for target in signoff-bank signoff-codec signoff-top own-checks four-state-sim; do \
		$(MAKE) --no-print-directory -k $$target || failed="$$failed $$target"; \
	done; \
	for level in $(SIGNOFF_LEVELS); do \
		$(MAKE) --no-print-directory scan-shift-sim LEVEL=$$level || failed="$$failed scan-shift-sim:$$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; echo "signoff: every run and check passed"
