THREADS ?= 4

# a level's own pinned thread count where the Makefile sets one, since runs repeat exactly only at a fixed count
level_threads = $(or $(THREADS_$(1)),$(THREADS))

# synthesis of one level: $(call synthesize,TOP,RTL FILES,SDC,RESULTS,RESETS,PARTITIONS)
define synthesize
DESIGN=$(1) RTL_FILES="$(2)" SDC_FILE=$(3) RESULTS_DIR=$(4) RESETS="$(5)" BLACKBOXES="$(6)" THREADS=$(call level_threads,$(1)) \
	gatesyn --run-record $(4)/1_synth.run.json tools/synth.tcl > $(4)/1_synth.log 2>&1 || { tail -20 $(4)/1_synth.log; exit 1; }
endef

# one layout step, a script in flow/: $(call layout,LEVEL,SCRIPT,SDC,RESULTS,LOG)
define layout
LEVEL=$(1) SDC_FILE=$(3) RESULTS_DIR=$(4) THREADS=$(call level_threads,$(1)) \
	laypnr -threads $(call level_threads,$(1)) -no_init -exit flow/$(2).tcl > $(4)/$(5).log 2>&1 || { tail -20 $(4)/$(5).log; exit 1; }
endef

# simulation: $(call simulate,FILE LIST,TOP,SEED)
define simulate
poppy sim -f $(1) --top $(2) --seed $(3)
endef

# equivalence of a netlist with its RTL: $(call prove,JOB FILE)
define prove
eqcheck --config $(1)
endef

# clock tree options of the layout tool: skew bound for the register tree
CTS_OPTIONS ?= -max_skew 30

# simulator options of the simulation checks: a thread limit, and a netlist run without its cells' timing
SIM_OPTIONS ?= --threads 2
SIM_NETLIST_OPTIONS ?= -nospecify

# hold repair's count of the buffers it inserted, as printed in a layout log, with the count as the group
HOLD_REPAIR_COUNT ?= Inserted ([0-9]+) hold buffers
