# synthesis, place and route, simulation and equivalence commands
# Each run keeps to 4 threads.

SYNTH = gatesyn
PNR = laypnr -exit -no_init -no_splash -threads 4
SIM = poppy sim
SIM_VERILATE = poppy verilate
EQCHECK = eqcheck

# The tree builder spends skew on data paths unless a limit on skew is given.
CTS_ARGS = -max_skew 40

tool_versions = $(SYNTH) --version; laypnr -version; poppy --version; $(EQCHECK) --version
synth_version = $(shell $(SYNTH) --version)

# slow corner cells, as the synthesis script reads them
asap7_lib = $(FLOW_HOME)/platforms/asap7/lib/NLDM
asap7_cells = $(foreach vt,$(1),$(foreach part, \
  INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz \
  OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,$(asap7_lib)/asap7sc7p5t_$(part)))
macro_libs = $(asap7_lib)/fakeram_256x128.lib $(asap7_lib)/fakeregfile_64x64.lib

# synthesis of one level: $(1) top, $(2) sources, $(3) more words for the script
define synthesize
$(call synthesize_into,$(1),$(2),$(3),build/synth/$(1))
endef

# the same into a folder of its own: $(4) the folder
define synthesize_into
	rm -rf $(4)
	mkdir -p $(4)
	$(SYNTH) tools/synth.tcl $(1) $(4) $(3) $(2) > $(4)/synth.log 2>&1 \
	  || { tail -30 $(4)/synth.log; exit 1; }
	grep -E '^(Note|Warning): \[FLOW-04[0-2]\]' $(4)/synth.log || true
endef

# Equivalence of a netlist with the RTL: $(1) top, $(2) sources, $(3) netlist, $(4) job folder,
# $(5) clocks, $(6) more words for the job (--hints, --scan), $(7) Vt flavours, $(8) black boxes.
# The checker refuses paths through links and inputs in its own folder, so the job runs in the
# real folder with copies one level below.
define equivalence
	rm -rf $(4)
	mkdir -p $(4)/in
	$(SYNTH) ref --top $(1) $(addprefix --lib ,$(call asap7_cells,$(7)) $(macro_libs)) \
	  $(if $(findstring --scan,$(6)),--remove-port scan_out) $(addprefix --blackbox ,$(8)) \
	  -o $(4)/in/ref.v --findings $(4)/in/ref.findings $(2) > $(4)/ref.log 2>&1 \
	  || { tail -20 $(4)/ref.log; exit 1; }
	$(PYTHON) tools/equivalence/job.py --folder $(4) --top $(1) --reference $(4)/in/ref.v --netlist $(3) \
	  --libs $(call asap7_cells,$(7)) $(macro_libs) --clocks $(5) $(6)
	cd $$(realpath $(4)) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 \
	  || { tail -30 eqcheck.out; exit 1; }
	grep -h 'Verdict' $(4)/eqcheck.out
endef

# the netlist of a placed database, for the equivalence check: $(1) database, $(2) netlist
define layout_netlist
	mkdir -p $(dir $(2))
	env ODB=$(1) NETLIST=$(2) $(PNR) -log $(2).log tools/equivalence/netlist.tcl > /dev/null
endef

.PHONY: tool-versions
tool-versions:
	@$(tool_versions)

include tools/checks.mk
include tools/ring.mk
