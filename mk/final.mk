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

# final revision's bench: the runs of designs/final/cwa_top.json in the simulator on the assembled sources, one log
# a run in build/final/bench; fails once all have run if any did not end in BENCH PASS
FINAL_BENCH = $(REVISION_FINAL)/bench
FINAL_DESIGN = designs/final/cwa_top.json

.PHONY: final-bench

# the bench runs of a revision: $(call run_bench,SOURCES,FOLDER,DESIGN,NAME); BENCH_TESTS picks runs by a pattern
BENCH_TESTS ?= .
define run_bench
	@mkdir -p $(2)
	@{ printf '%s\n' $(SIM_OPTIONS); \
	  ls $(1)/rtl/cwa_pkg.sv $(1)/rtl/common/*.sv $(1)/rtl/bank/*.sv \
	    $(1)/rtl/codec/*.sv $(1)/rtl/top/*.sv $(1)/rtl/macros/*.sv \
	    $(RTL_CELL_MODELS); \
	  sed 's|^|$(1)/|' $(1)/tb/cwa_top_tb.f; } > $(2)/bench.f
	@$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
		$(3) | grep -E -- '$(BENCH_TESTS)' > $(2)/runs.txt
	@passed=0; failed=0; \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | sed 's/+//g; s/ /,/g'); \
	  log=$(2)/$$name.log; \
	  start=$$(date +%s); \
	  timeout $(SIM_TIMEOUT) $(call simulate,$(2)/bench.f,cwa_top_tb,$(SIM_SEED)) $$plusargs < /dev/null > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $$status -eq 0 ] && [ "$$(grep '^BENCH ' $$log | tail -1)" = "BENCH PASS" ]; then \
	    passed=$$((passed + 1)); echo "PASS $$name ($$seconds s)"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$name ($$seconds s, exit $$status)"; \
	    grep -m 3 '^ERROR\|^FATAL' $$log | sed 's/^/    /'; \
	  fi; \
	  grep '^FIGURE' $$log | sed 's/^/    /'; \
	done < $(2)/runs.txt; \
	echo "$(4): $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

final-bench: final-sources
	$(call run_bench,$(REVISION_FINAL),$(FINAL_BENCH),$(FINAL_DESIGN),final-bench)

# the base revision's bench, outside the sign-off command's own bench check
.PHONY: bench
bench:
	$(call run_bench,.,$(BUILD)/bench,designs/cwa_top.json,bench)

# both revisions' bench runs at 8 codec lanes, where the codec reads its block buffers through the slicer: a copy
# of the revision's rtl/, tb/ and model/ with the package's lane count set to 8, the one edit the specification
# gives for it. The copy is made anew at each run.
LANES8 = $(BUILD)/lanes8
FINAL_LANES8 = $(REVISION_FINAL)/lanes8
LANES_LINE = ^  localparam int CODEC_LANES = 16;$$

.PHONY: lanes8-bench final-lanes8-bench

# $(call lanes8_sources,SOURCES,COPY): fails unless exactly the lane count's line changed
define lanes8_sources
	@rm -rf $(2) && mkdir -p $(2) && cp -r $(1)/rtl $(1)/tb $(1)/model $(2)/
	@sed -i 's/$(LANES_LINE)/  localparam int CODEC_LANES = 8;/' $(2)/rtl/cwa_pkg.sv
	@changed=$$(diff $(1)/rtl/cwa_pkg.sv $(2)/rtl/cwa_pkg.sv | grep -c '^[<>]'); \
	if [ "$$changed" != 2 ] || ! grep -q '^  localparam int CODEC_LANES = 8;$$' $(2)/rtl/cwa_pkg.sv; then \
	  echo "$(2)/rtl/cwa_pkg.sv: the lane count's line was not set to 8 ($$changed lines changed)"; exit 1; \
	fi
endef

lanes8-bench:
	$(call lanes8_sources,.,$(LANES8))
	$(call run_bench,$(LANES8),$(LANES8)/bench,designs/cwa_top.json,lanes8-bench)

final-lanes8-bench: final-sources
	$(call lanes8_sources,$(REVISION_FINAL),$(FINAL_LANES8))
	$(call run_bench,$(FINAL_LANES8),$(FINAL_LANES8)/bench,$(FINAL_DESIGN),final-lanes8-bench)

# the bench runs of a source tree made elsewhere (make tree-bench TREE=DIR TREE_DESIGN=FILE), which CI uses to see
# a run fail on a copy with a fault
TREE_DESIGN ?= $(FINAL_DESIGN)

.PHONY: tree-bench
tree-bench:
	@[ -n "$(TREE)" ] && [ -f "$(TREE)/rtl/cwa_pkg.sv" ] || { echo "tree-bench: TREE=$(TREE) holds no rtl/cwa_pkg.sv"; exit 1; }
	$(call run_bench,$(TREE),$(TREE)/bench,$(TREE_DESIGN),tree-bench)

# final revision's layouts: the base flow, outlines, pins, macros and grid on the final sources, each level in its
# own folder under build/final
FINAL_LAYOUT = $(MAKE) --no-print-directory BUILD=$(REVISION_FINAL) REVISION_FINAL=$(REVISION_FINAL) REVISION=final \
	SIGNOFF_RUNS=$(BUILD)/signoff \
	BANK_RTL='$$(REVISION_FINAL)/rtl/cwa_pkg.sv $$(REVISION_FINAL)/rtl/common/cwa_clock_gate.sv $$(REVISION_FINAL)/rtl/common/cwa_rf64x64.sv $$(sort $$(wildcard $$(REVISION_FINAL)/rtl/bank/*.sv))' \
	CODEC_RTL='$$(REVISION_FINAL)/rtl/cwa_pkg.sv $$(sort $$(wildcard $$(REVISION_FINAL)/rtl/codec/*.sv))' \
	TOP_RTL='$$(REVISION_FINAL)/rtl/cwa_pkg.sv $$(sort $$(wildcard $$(addprefix $$(REVISION_FINAL)/rtl/,common/*.sv top/*.sv bank/*.sv codec/*.sv)))'

.PHONY: final-layouts final-bank-gds final-codec-gds final-top-gds final-own-checks

final-bank-gds: final-sources
	$(FINAL_LAYOUT) bank-gds

final-codec-gds: final-sources
	$(FINAL_LAYOUT) codec-gds

final-top-gds: final-sources
	$(FINAL_LAYOUT) top-gds

final-layouts: final-sources
	$(FINAL_LAYOUT) bank-gds codec-gds top-gds

final-own-checks: final-layouts
	$(FINAL_LAYOUT) own-checks

# the final revision leaves the codec as it is, so its rebuilt layout must equal the base revision's
FINAL_UNCHANGED = $(REVISION_FINAL)/cwa_codec/checks/unchanged.txt

.PHONY: final-codec-unchanged

final-codec-unchanged: $(FINAL_UNCHANGED)

$(FINAL_UNCHANGED): $(REVISION_FINAL)/cwa_codec/6_final.def $(CODEC)/6_final.def checks/unchanged.py
	$(call own_check,$@,checks/unchanged.py --base $(CODEC) --final $(REVISION_FINAL)/cwa_codec \
		1_synth.v 6_final.def 6_final.v 6_final.spef)
