# release 2.1: the monitoring registers cleared by a ring write, as a metal-only change
# The change's sources are release 1.1's with this folder's monitor patches applied last. The change
# is made on the routed base with spare cells, through those spares alone.

METAL_DIR = build/metal
METAL_SRC = $(METAL_DIR)/src
METAL_PATCHES = $(sort $(wildcard eco/monitor/*.patch))
METAL_SHARD_FILES = $(addprefix $(METAL_SRC)/,$(SHARD_FILES))
METAL_TOP_FILES = $(addprefix $(METAL_SRC)/,$(TOP_FILES))

$(eval $(call content_stamp,$(call stamp,metal_src),$(wildcard rtl/*.sv rtl/macros/*.sv tb/*.sv tb/*.txt) \
  $(ECO_PATCHES) $(RING_PATCHES) $(GRADE_PATCHES) $(METAL_PATCHES),))

$(METAL_SRC)/applied: $(call stamp,metal_src)
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r rtl tb $(METAL_SRC)/
	for patch in $(ECO_PATCHES) $(RING_PATCHES) $(GRADE_PATCHES) $(METAL_PATCHES); do \
	  patch -d $(METAL_SRC) -p1 --no-backup-if-mismatch < $$patch; done
	touch $@

$(sort $(METAL_SHARD_FILES) $(METAL_TOP_FILES)): $(METAL_SRC)/applied
	@test -e $@

.PHONY: metal-src
metal-src: $(METAL_SRC)/applied

# synthesis of the patched partition, with the grade's words, so that its netlist is built as the
# base's was and only the changed logic differs
METAL_SHARD_NETLIST = $(METAL_DIR)/synth/icm_shard/icm_shard.v

$(eval $(call content_stamp,$(call stamp,metal_synth_icm_shard),$(METAL_SHARD_FILES) $(GRADE_SHARD_SDC) tools/synth.tcl,$(grade_shard_synth_words) $(synth_version)))

$(METAL_SHARD_NETLIST): $(call stamp,metal_synth_icm_shard)
	$(call synthesize_into,icm_shard,$(METAL_SHARD_FILES),$(grade_shard_synth_words),$(@D))

.PHONY: metal-synth
metal-synth: $(METAL_SHARD_NETLIST)

# functional patch on the routed base with spares
# The base is read and never rebuilt from here, so it is summed into a stamp. Spare cells stay out of
# the comparison, and a changed register input is patched around its old net where the solver proves
# it, which keeps the patch within what the spares can give.
METAL_START_DIR = $(SPARE_RESULTS_DIR)
METAL_START = $(METAL_START_DIR)/final.odb
METAL_START_DEF = $(METAL_START_DIR)/final.def
METAL_SDC = $(SPARE_SHARD_SDC)
METAL_PATCH_DIR = $(METAL_DIR)/patch
METAL_EDITS = $(METAL_PATCH_DIR)/edits.json
METAL_LEFS = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)

$(eval $(call release_stamp,$(call stamp,metal_start),$(addprefix $(METAL_START_DIR)/final.,odb def spef)))

$(METAL_PATCH_DIR)/start.v: $(call stamp,metal_start)
	$(call layout_netlist,$(METAL_START),$@)

metal_patch_words = --hold scan_en=0 --ignore-port 'scan_out*' --prefix metal_ --prove-support 20 \
  --sat-command '$(SAT_SOLVER)' --leave-cells 'spare_*' --local-patches
$(eval $(call content_stamp,$(call stamp,metal_patch),scripts/eco_patch.py $(METAL_PATCH_DIR)/start.v \
  $(METAL_SHARD_NETLIST),$(metal_patch_words)))

$(METAL_PATCH_DIR)/patch.json: $(call stamp,metal_patch)
	$(PYTHON) scripts/eco_patch.py --layout $(METAL_PATCH_DIR)/start.v --patched $(METAL_SHARD_NETLIST) \
	  --liberty $(LIB_FILES) $(metal_patch_words) --tcl $(@D)/patch.tcl --report $(@D)/patch.txt --json $@

# the patch mapped onto the spare masters and bound to the nearest free spares
# OAI22's A1 is a small pin inside A2, and the router left violations at the AND2's A in group 19,
# so those spares stay unused.
METAL_AVOID_SPARES = 'spare_g*_oai22_0' spare_g19_and2_1
# A mapped gate's output with more readers than this is split among spare buffers.
METAL_MAX_FANOUT = 4
# A counter bit cleared by the change takes the clear on its own last gate's reset input, which
# spares one gate for every bit and keeps the bit's data path as it was.
METAL_MAP_OPTIONS = --gate-inputs --timing-rounds 10 --avoid-inputs $(METAL_AVOID_INPUTS)
# At these two reset inputs the router found no way in that keeps clear of the neighbouring data
# net's line end (run metal-3), so their bits take the clear at the register's input.
METAL_AVOID_INPUTS = _22749_/B _22763_/B
$(eval $(call content_stamp,$(call stamp,metal_map),scripts/spare_map.py scripts/metal_def.py \
  $(METAL_PATCH_DIR)/patch.json $(call stamp,metal_start),$(METAL_AVOID_SPARES) $(METAL_MAX_FANOUT) $(METAL_MAP_OPTIONS)))

spare_map = $(PYTHON) scripts/spare_map.py --patch $(METAL_PATCH_DIR)/patch.json --liberty $(LIB_FILES) \
  --lef $(METAL_LEFS) --def $(METAL_START_DEF) --work $(METAL_PATCH_DIR)/map --avoid $(METAL_AVOID_SPARES) \
  --max-fanout $(METAL_MAX_FANOUT) $(METAL_MAP_OPTIONS) --edits $(METAL_EDITS) --report $(METAL_PATCH_DIR)/spares.txt

# The binding weighs each path by the start layout's arrival at the existing nets that the change reads.
$(METAL_PATCH_DIR)/drivers.txt: $(call stamp,metal_map)
	$(spare_map) --write-drivers $@

$(METAL_PATCH_DIR)/arrivals.rpt: private RESULTS_DIR = $(METAL_PATCH_DIR)
$(METAL_PATCH_DIR)/arrivals.rpt: private SDC_FILE = $(METAL_SDC)
$(METAL_PATCH_DIR)/arrivals.rpt: private pnr_env += METAL_DEF=$(METAL_START_DEF) METAL_SPEF=$(METAL_START_DIR)/final.spef \
  METAL_DRIVERS=$(METAL_PATCH_DIR)/drivers.txt METAL_ARRIVALS=$(METAL_PATCH_DIR)/arrivals.rpt
$(METAL_PATCH_DIR)/arrivals.rpt: $(METAL_PATCH_DIR)/drivers.txt flow/metal_arrivals.tcl flow/load.tcl $(METAL_SDC)
	$(call pnr_stage,metal_arrivals,metal_arrivals)

$(METAL_EDITS): $(METAL_PATCH_DIR)/arrivals.rpt
	$(spare_map) --arrivals $<

.PHONY: metal-patch
metal-patch: $(METAL_EDITS)

# routing of the change
# Every net that keeps its wiring is fixed in a scratch layout, and only the new nets and the
# branches of nets that gain pins are routed, on M1 to M3. A tie net that loses inputs lies within
# its group, so it is routed again whole when all its wire is on M1 to M3, since stubs left on the
# lost inputs shut their new nets out. Any other net that loses an input gives back the wire on M1 to M3
# that led only to it, for the same reason.
METAL_ROUTE_DIR = $(METAL_DIR)/route
METAL_RESULTS_DIR = $(METAL_DIR)/pnr/icm_shard
# The branch of _07631_ from its driver's pin ended beside that net's own line end (run metal-4), so
# it starts from another of the net's pins.
metal_route_words = --prune-cells '*' --route-whole 'spare_g*_low' --attempts 3 --avoid _22689_/Y
metal_route_env = METAL_SCRATCH=$(METAL_ROUTE_DIR)/scratch.def METAL_ROUTED=$(METAL_ROUTE_DIR)/routed.def \
  METAL_DIR=$(METAL_ROUTE_DIR) METAL_BOTTOM_LAYER=M1 METAL_TOP_LAYER=M3
$(eval $(call content_stamp,$(call stamp,metal_route),flow/metal_route.tcl scripts/metal_wires.py scripts/metal_def.py \
  $(METAL_EDITS) $(call stamp,metal_start),$(metal_route_words) $(metal_route_env)))

$(METAL_ROUTE_DIR)/routed.def: $(call stamp,metal_route)
	@echo "place and route: metal route"
	mkdir -p $(@D)
	env $(pnr_env) $(metal_route_env) $(PYTHON) scripts/metal_wires.py route --def $(METAL_START_DEF) \
	  --lef $(METAL_LEFS) --liberty $(LIB_FILES) --edits $(METAL_EDITS) --patched $(@D)/patched.def \
	  --scratch $(@D)/scratch.def --changes $(@D)/changes.json $(metal_route_words) \
	  --run '$(PNR) -log $(@D)/route.log flow/metal_route.tcl > /dev/null' --log $(@D)/route.log \
	  --drc $(@D)/route_drc.rpt

$(METAL_RESULTS_DIR)/final.def: $(METAL_ROUTE_DIR)/routed.def scripts/metal_wires.py
	mkdir -p $(@D)
	$(PYTHON) scripts/metal_wires.py splice --patched $(METAL_ROUTE_DIR)/patched.def --routed $< \
	  --lef $(METAL_LEFS) --changes $(METAL_ROUTE_DIR)/changes.json --out $@ --summary $(METAL_ROUTE_DIR)/summary.json

# database, netlist, extraction and figures of the change, and the start's figures timed the same way
$(METAL_RESULTS_DIR)/final.odb $(METAL_RESULTS_DIR)/base.rpt: private RESULTS_DIR = $(METAL_RESULTS_DIR)
$(METAL_RESULTS_DIR)/final.odb $(METAL_RESULTS_DIR)/base.rpt: private SDC_FILE = $(METAL_SDC)
$(METAL_RESULTS_DIR)/final.odb: private pnr_env += METAL_DEF=$(METAL_RESULTS_DIR)/final.def METAL_TAG=final
$(METAL_RESULTS_DIR)/final.odb: flow/metal_final.tcl flow/load.tcl $(METAL_RESULTS_DIR)/final.def $(METAL_SDC)
	$(call pnr_stage,metal_final,metal_final)

$(METAL_RESULTS_DIR)/base.rpt: private pnr_env += METAL_DEF=$(METAL_START_DEF) METAL_TAG=base
$(METAL_RESULTS_DIR)/base.rpt: flow/metal_final.tcl flow/load.tcl $(call stamp,metal_start) $(METAL_SDC)
	$(call pnr_stage,metal_base,metal_final)

$(METAL_RESULTS_DIR)/final.v $(METAL_RESULTS_DIR)/final.spef $(METAL_RESULTS_DIR)/final.rpt: $(METAL_RESULTS_DIR)/final.odb
	@test -e $@

# report of the change for its run record: spares used and left, nets and layers changed, and the
# stage's guard that components and every layer from V3 up are as at the start
metal_check = $(PYTHON) scripts/metal_check.py --start $(METAL_START_DEF) --lef $(METAL_LEFS)

$(METAL_RESULTS_DIR)/metal.txt: scripts/metal_check.py $(METAL_RESULTS_DIR)/final.odb $(METAL_RESULTS_DIR)/base.rpt
	$(metal_check) --final $(METAL_RESULTS_DIR)/final.def --changes $(METAL_ROUTE_DIR)/changes.json \
	  --edits $(METAL_EDITS) --log $(METAL_RESULTS_DIR)/metal_final.log --drc $(METAL_RESULTS_DIR)/final_drc.rpt \
	  --antenna $(METAL_RESULTS_DIR)/final_antenna.rpt --before $(METAL_RESULTS_DIR)/base.rpt \
	  --after $(METAL_RESULTS_DIR)/final.rpt --report $@ || true

.PHONY: metal-route metal-check metal-check-bad
metal-route: $(addprefix $(METAL_RESULTS_DIR)/,final.def final.odb final.v final.spef final.rpt metal.txt)

metal-check: $(METAL_RESULTS_DIR)/metal.txt
	$(metal_check) --final $(METAL_RESULTS_DIR)/final.def --changes $(METAL_ROUTE_DIR)/changes.json \
	  --edits $(METAL_EDITS) --log $(METAL_RESULTS_DIR)/metal_final.log --drc $(METAL_RESULTS_DIR)/final_drc.rpt \
	  --antenna $(METAL_RESULTS_DIR)/final_antenna.rpt --before $(METAL_RESULTS_DIR)/base.rpt \
	  --after $(METAL_RESULTS_DIR)/final.rpt --report $(METAL_DIR)/check.txt

metal-check-bad: $(METAL_RESULTS_DIR)/final.def
	mkdir -p $(METAL_DIR)/check_bad
	$(metal_check) --spoil $(METAL_RESULTS_DIR)/final.def $(METAL_DIR)/check_bad/final.def
	@$(call expect_failure,$(metal_check) --final $(METAL_DIR)/check_bad/final.def,a change with one M4 wire moved)

# views of the changed partition, written from its own layout, one Liberty view a corner
$(METAL_RESULTS_DIR)/final.gds: scripts/merge_gds.py $(METAL_RESULTS_DIR)/final.def
	@echo "GDS merge, metal change"
	$(PYTHON_KLAYOUT) scripts/merge_gds.py --def $(METAL_RESULTS_DIR)/final.def --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --gds $(GDS_FILES) --allow-empty '$(GDS_ALLOW_EMPTY)' \
	  --out $@ > $(METAL_RESULTS_DIR)/final_gds.log 2>&1 || { tail -20 $(METAL_RESULTS_DIR)/final_gds.log; exit 1; }

$(METAL_RESULTS_DIR)/$(DESIGN_NAME).lef: private RESULTS_DIR = $(METAL_RESULTS_DIR)
$(METAL_RESULTS_DIR)/$(DESIGN_NAME).lef: flow/abstract.tcl $(METAL_RESULTS_DIR)/final.odb
	$(call pnr_stage,abstract,abstract)

$(METAL_RESULTS_DIR)/$(DESIGN_NAME)_%.lib: private RESULTS_DIR = $(METAL_RESULTS_DIR)
$(METAL_RESULTS_DIR)/$(DESIGN_NAME)_%.lib: private SDC_FILE = $(METAL_SDC)
$(METAL_RESULTS_DIR)/$(DESIGN_NAME)_%.lib: flow/views.tcl $(METAL_RESULTS_DIR)/final.odb $(METAL_SDC)
	@echo "place and route: view $* of the metal change" && cd $(CURDIR) && \
	  env $(pnr_env) VIEW_CORNER=$(view_corner_$*) VIEW_TAG=$* SDC_FOR_VIEWS=1 \
	  $(PNR) -log $(RESULTS_DIR)/view_$*.log flow/views.tcl > /dev/null \
	  || { tail -20 $(RESULTS_DIR)/view_$*.log; exit 1; }

metal_views = $(METAL_RESULTS_DIR)/final.gds $(METAL_RESULTS_DIR)/$(DESIGN_NAME).lef \
  $(foreach tag,SS TT FF,$(METAL_RESULTS_DIR)/$(DESIGN_NAME)_$(tag).lib)

.PHONY: metal-views
metal-views: metal-route $(metal_views)

# the top: the base's routed database timed again with the changed partition's views
# The top's netlist, cells and wires do not change. Its start is summed into a stamp.
METAL_TOP_RESULTS_DIR = $(METAL_DIR)/pnr/eurydome_icm
metal_top_start := $(SPARE_TOP_RESULTS_DIR)
$(eval $(call release_stamp,$(call stamp,metal_top_start),$(addprefix $(metal_top_start)/final.,odb def)))

$(METAL_TOP_RESULTS_DIR)/final.odb: private TOP_RESULTS_DIR = $(METAL_TOP_RESULTS_DIR)
$(METAL_TOP_RESULTS_DIR)/final.odb: private TOP_SDC_FILE = $(SPARE_TOP_SDC)
$(METAL_TOP_RESULTS_DIR)/final.odb: private TOP_SYNTH_NETLIST = $(GRADE_TOP_NETLIST)
$(METAL_TOP_RESULTS_DIR)/final.odb: private SHARD_VIEWS = $(METAL_RESULTS_DIR)
$(METAL_TOP_RESULTS_DIR)/final.odb: private top_env += METAL_START=$(metal_top_start)
$(METAL_TOP_RESULTS_DIR)/final.odb: flow/top_metal.tcl flow/load.tcl $(metal_views) $(SPARE_TOP_SDC) \
    $(call stamp,metal_top_start)
	$(call top_stage,metal,top_metal)

$(METAL_TOP_RESULTS_DIR)/final.def $(METAL_TOP_RESULTS_DIR)/final.spef: $(METAL_TOP_RESULTS_DIR)/final.odb
	@test -e $@

$(METAL_TOP_RESULTS_DIR)/final.gds: scripts/merge_gds.py $(METAL_TOP_RESULTS_DIR)/final.def $(METAL_RESULTS_DIR)/final.gds
	@echo "top GDS merge, metal change"
	$(PYTHON_KLAYOUT) scripts/merge_gds.py --def $(METAL_TOP_RESULTS_DIR)/final.def --tech $(KLAYOUT_TECH) \
	  --lef $(abspath $(TECH_LEF) $(SC_LEF) $(METAL_RESULTS_DIR)/$(DESIGN_NAME).lef) \
	  --gds $(GDS_FILES) $(METAL_RESULTS_DIR)/final.gds \
	  --out $@ > $(METAL_TOP_RESULTS_DIR)/final_gds.log 2>&1 || { tail -20 $(METAL_TOP_RESULTS_DIR)/final_gds.log; exit 1; }

# The top's layout comes out as its start went in, and the sign-off's [frozen] refuses a start that
# is the final layout itself, so it freezes the top against the start's netlist, and the layout
# compare below holds every layer.
$(METAL_TOP_RESULTS_DIR)/start.v: $(call stamp,metal_top_start)
	$(call layout_netlist,$(metal_top_start)/final.odb,$@)

.PHONY: metal-top metal-top-compare
metal-top: $(METAL_TOP_RESULTS_DIR)/final.gds $(METAL_TOP_RESULTS_DIR)/start.v

metal-top-compare: $(METAL_TOP_RESULTS_DIR)/final.def $(call stamp,metal_top_start)
	$(compare_layout) --layers --start $(metal_top_start)/final.def --eco $(METAL_TOP_RESULTS_DIR)/final.def

# equivalence of each level's layout with the patched RTL, the top's with the partition as a black box
$(eval $(call content_stamp,$(call stamp,eq_metal_icm_shard),$(METAL_SHARD_FILES) $(METAL_SHARD_NETLIST) \
  tools/equivalence/job.py tools/equivalence/netlist.tcl,))
$(eval $(call content_stamp,$(call stamp,eq_metal_eurydome_icm),$(METAL_TOP_FILES) $(GRADE_TOP_NETLIST) \
  tools/equivalence/job.py tools/equivalence/netlist.tcl,))

$(METAL_DIR)/equiv/icm_shard/pass: $(call stamp,eq_metal_icm_shard) $(METAL_RESULTS_DIR)/final.odb
	$(call layout_netlist,$(METAL_RESULTS_DIR)/final.odb,$(METAL_DIR)/equiv_netlist/icm_shard.v)
	$(call equivalence,icm_shard,$(METAL_SHARD_FILES),$(METAL_DIR)/equiv_netlist/icm_shard.v,$(@D),$(eq_clocks),--scan --hints $(METAL_DIR)/synth/icm_shard/stages,$(ASAP7_USE_VT))
	touch $@

$(METAL_DIR)/equiv/eurydome_icm/pass: $(call stamp,eq_metal_eurydome_icm) $(METAL_TOP_RESULTS_DIR)/final.odb
	$(call layout_netlist,$(METAL_TOP_RESULTS_DIR)/final.odb,$(METAL_DIR)/equiv_netlist/eurydome_icm.v)
	$(call equivalence,eurydome_icm,$(METAL_TOP_FILES),$(METAL_DIR)/equiv_netlist/eurydome_icm.v,$(@D),$(eq_clocks),--scan --hints $(GRADE_DIR)/synth/eurydome_icm/stages,$(ASAP7_USE_VT),icm_shard)
	touch $@

.PHONY: metal-equiv metal-shard-equiv metal-top-equiv
metal-shard-equiv: $(METAL_DIR)/equiv/icm_shard/pass
metal-top-equiv: $(METAL_DIR)/equiv/eurydome_icm/pass
metal-equiv: metal-shard-equiv metal-top-equiv

# own checks on the changed layouts and their sign-off runs
# No spare flop is used, so the chains are the base's.
METAL_CHECK_DIR = build/checks-metal
metal_check_words = SHARD_FINAL_DEF=$(METAL_RESULTS_DIR)/final.def TOP_FINAL_DEF=$(METAL_TOP_RESULTS_DIR)/final.def \
  SHARD_FINAL_ODB=$(METAL_RESULTS_DIR)/final.odb TOP_FINAL_ODB=$(METAL_TOP_RESULTS_DIR)/final.odb \
  SHARD_LEF=$(METAL_RESULTS_DIR)/icm_shard.lef SCAN_CHAINS=$(SPARE_RESULTS_DIR)/7_cts.chains \
  TOP_SCAN_CHAINS=$(SPARE_TOP_RESULTS_DIR)/scan_stitch.chains \
  SHARD_OUT=$(SIGNOFF_DIR)/icm_shard_metal TOP_OUT=$(SIGNOFF_DIR)/eurydome_icm_metal CHECK_DIR=$(METAL_CHECK_DIR) \
  FLAT_TOP_SDC=$(SPARE_TOP_SDC) UTILIZATION_CEILING=55 TOP_FILES="$(METAL_TOP_FILES)" \
  xprop_files="$(METAL_TOP_FILES) $(wildcard rtl/macros/*.sv) $(METAL_SRC)/tb/icm_xprop_tb.sv"

# sign-off of the change, beside the other states in make signoff
# The change starts from the routed base as soon as it exists, while the base's sign-off runs.
.PHONY: metal-shard-views signoff-run-shard-metal signoff-run-top-metal own-checks-metal
metal-shard-views: spare-shard-views
	@$(MAKE) --no-print-directory metal-views
signoff-run-shard-metal: metal-shard-views
	@$(MAKE) --no-print-directory metal-shard-equiv
	$(call signoff_run,icm_shard_metal)
# The top's layout goes ahead of the partition's run, and its own run follows that run.
.PHONY: metal-top-layout
metal-top-layout: metal-shard-views spare-top-layout
	@$(MAKE) --no-print-directory metal-top metal-top-equiv
signoff-run-top-metal: metal-top-layout signoff-run-shard-metal
	$(call signoff_run,eurydome_icm_metal)
own-checks-metal: signoff-run-shard-metal signoff-run-top-metal
	$(call signoff_step,own-checks-metal,own-checks metal-top-compare $(metal_check_words))

signoff-levels: signoff-run-shard-metal signoff-run-top-metal own-checks-metal
signoff_results += icm_shard_metal eurydome_icm_metal own-checks-metal
