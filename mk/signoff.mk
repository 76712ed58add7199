.PHONY: signoff layouts signoff-bank signoff-codec signoff-top signoff-final-bank signoff-final-codec signoff-final-top

# every level of both revisions from a clean checkout to GDS, then the sign-off command and the project's own checks
# on each. The runs go one at a time, partitions first, because a top's run reads its partitions'. A failed run
# doesn't stop the later ones, and the target ends with one verdict line a revision and level, then fails if any
# run or check failed.
SIGNOFF_CORES ?= 4
SIGNOFF_LEVELS = cwa_bank cwa_codec cwa_top

layouts: bank-gds codec-gds top-gds

# $(call signoff_level,CONFIG,NAME): a whole run, kept under build/signoff/NAME, with its output in
# build/signoff/NAME.txt
define signoff_level
@mkdir -p $(BUILD)/signoff
signoff run signoff/$(1).toml -j $(SIGNOFF_CORES) --record > $(BUILD)/signoff/$(2).txt 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|OPEN|N/A|SIGNOFF)' $(BUILD)/signoff/$(2).txt; exit $$status
endef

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

# own checks of one level: utilization, Vt share, layers, bands or channels, clock and scan shift, at the top flat
# timing and the four-state simulation, and for the final codec its identity with the base codec
OWN_CHECKS_cwa_bank = bank-own-checks
OWN_CHECKS_cwa_codec = codec-own-checks
OWN_CHECKS_cwa_top = top-own-checks flat-checks four-state-sim
SIGNOFF_STEPS = base:cwa_bank:signoff-bank base:cwa_codec:signoff-codec base:cwa_top:signoff-top \
	final:cwa_bank:signoff-final-bank final:cwa_codec:signoff-final-codec final:cwa_top:signoff-final-top

signoff: layouts final-layouts
	@failed=0; rm -f $(BUILD)/signoff/verdicts.txt; mkdir -p $(BUILD)/signoff; \
	for step in $(SIGNOFF_STEPS); do \
	  revision=$${step%%:*}; level=$${step#*:}; level=$${level%%:*}; run=$${step##*:}; \
	  name=$$level; [ $$revision = base ] || name=$$level-final; \
	  $(MAKE) --no-print-directory $$run; \
	  verdict=$$(grep '^SIGNOFF ' $(BUILD)/signoff/$$name.txt 2>/dev/null | tail -1 | cut -d' ' -f1-2); \
	  [ -n "$$verdict" ] || verdict="SIGNOFF ERROR (no verdict)"; \
	  [ "$$verdict" = "SIGNOFF PASS" ] || failed=1; \
	  case $$level in \
	    cwa_bank) checks="$(OWN_CHECKS_cwa_bank)";; cwa_codec) checks="$(OWN_CHECKS_cwa_codec)";; *) checks="$(OWN_CHECKS_cwa_top)";; \
	  esac; \
	  own=0; \
	  if [ $$revision = base ]; then \
	    $(MAKE) --no-print-directory -k $$checks || own=1; \
	    $(MAKE) --no-print-directory scan-shift-sim LEVEL=$$level || own=1; \
	  else \
	    $(FINAL_LAYOUT) -k $$checks || own=1; \
	    $(FINAL_LAYOUT) scan-shift-sim LEVEL=$$level || own=1; \
	    if [ $$level = cwa_codec ]; then $(MAKE) --no-print-directory final-codec-unchanged || own=1; fi; \
	  fi; \
	  if [ $$own -eq 0 ]; then result="own checks PASS"; else result="own checks FAIL"; failed=1; fi; \
	  printf '%-6s %-10s %-14s %s\n' $$revision $$level "$$verdict" "$$result" >> $(BUILD)/signoff/verdicts.txt; \
	done; \
	echo "signoff: verdicts by revision and level"; cat $(BUILD)/signoff/verdicts.txt; \
	exit $$failed
