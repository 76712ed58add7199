# final revision: the frozen rtl/, tb/ and model/ with the patches of eco/final/ applied to a copy
REVISION_FINAL ?= $(BUILD)/final
FINAL_PATCHES = $(wildcard eco/final/rtl.patch eco/final/tb.patch eco/final/model.patch)
FINAL_TREES = $(sort $(shell find rtl tb model -type f -not -path '*/__pycache__/*'))

.PHONY: final-sources final-model

$(eval $(call stage_inputs,$(REVISION_FINAL)/sources,,$(FINAL_TREES) $(FINAL_PATCHES)))
$(REVISION_FINAL)/sources.done: $(REVISION_FINAL)/sources.inputs
	rm -rf $(REVISION_FINAL)/rtl $(REVISION_FINAL)/tb $(REVISION_FINAL)/model $@
	cp -r rtl tb model $(REVISION_FINAL)/
	@for patch in $(FINAL_PATCHES); do \
	  echo "apply $$patch"; \
	  patch -p1 --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(REVISION_FINAL) < $$patch || exit 1; \
	done
	touch $@

final-sources: $(REVISION_FINAL)/sources.done

# forwarding model, run with the base models by make model
FINAL_PROTOCOL = $(REVISION_FINAL)/protocol

final-model:
	@mkdir -p $(FINAL_PROTOCOL)
	rumur --threads 2 --pack-state off --deadlock-detection stuttering \
		--output $(FINAL_PROTOCOL)/forwarding.c eco/final/forwarding.m > $(FINAL_PROTOCOL)/forwarding.log 2>&1
	cc -std=c11 -O2 -mcx16 -o $(FINAL_PROTOCOL)/forwarding $(FINAL_PROTOCOL)/forwarding.c -lpthread
	@start=$$(date +%s); \
	timeout 300 $(FINAL_PROTOCOL)/forwarding > $(FINAL_PROTOCOL)/forwarding.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	summary=$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' $(FINAL_PROTOCOL)/forwarding.log | tail -1 \
		| awk '{print $$1 " states, " $$3 " rules"}'); \
	if [ $$status -eq 0 ]; then echo "forwarding: PASS, $$summary, $$seconds s"; \
	else echo "forwarding: FAIL (exit $$status), $$summary, $$seconds s, see $(FINAL_PROTOCOL)/forwarding.log"; exit 1; fi

model: final-model
