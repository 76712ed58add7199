EQUIV_BUDGET ?= 1800
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_CELLS = $(sort $(wildcard $(foreach group,AO OA SIMPLE INVBUF SEQ,$(foreach vt,LVT RVT SLVT,$(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))))
# the kit's cells that the RTL instantiates (the SRAM clock gates), for the reference; first, since the first
# Liberty sets the time unit
EQUIV_REF_CELLS = $(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib*)

equiv_comma := ,
equiv_space := $(subst ,, )
equiv_quoted = $(subst $(equiv_space),$(equiv_comma) ,$(strip $(patsubst %,'%',$(1))))

# equivalence of a placed netlist with its RTL, macros compared at their pins, verdict on stdout:
# $(call prove_netlist,TOP,RTL FILES,NETLIST,FOLDER,CLOCKS,MACROS)
# scan_out is tied low in the RTL but driven by the chains in the netlist, so it leaves both sides, wherever it stands
# in the netlist's port list. The checker refuses paths through symbolic links and inputs in its working folder, hence
# the real folder and in/.
define prove_netlist
rm -rf $(4) && mkdir -p $(4)/in
gatesyn ref --top $(1) $(patsubst %,--lib %,$(EQUIV_REF_CELLS)) $(patsubst %,--lib $(EQUIV_LIB_DIR)/%.lib,$(6)) \
	--ignore-assertions --remove-port scan_out \
	--findings $(4)/in/ref.findings -o $(4)/in/ref.v $(2) > $(4)/ref.log 2>&1 || { tail -20 $(4)/ref.log >&2; exit 1; }
perl -0pe 's/(module\s+\w+\s*\([^;]*?)(,\s*scan_out(?=\s*\))|\bscan_out\s*,\s*)/$$1/; s/^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out\s*;/$$1wire$$2 scan_out;/m' $(3) > $(4)/in/net.v
sed -e "s|@TOP@|$(1)|g" -e "s|@LIBERTY@|$(call equiv_quoted,$(EQUIV_CELLS) $(patsubst %,$(EQUIV_LIB_DIR)/%.lib,$(6)))|" \
	-e "s|@CLOCKS@|$(call equiv_quoted,$(5))|" -e "s|@THREADS@|$(THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET)|" \
	tools/equiv.yaml > $(4)/job.yaml
cd "$$(realpath $(4))" && eqcheck --config job.yaml > prove.log 2>&1 || { tail -20 prove.log >&2; exit 1; }
grep -h -o "Verdict: .*" $(4)/prove.log
endef
