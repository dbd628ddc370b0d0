# release 1.1: outstanding ring accesses
# The late change's source stays as it is. Release 1.1 is a second copy with the late change's patches
# and then this folder's applied in order.

RING_DIR = build/ring
RING_SRC = $(RING_DIR)/src
RING_PATCHES = $(sort $(wildcard eco/ring/*.patch))

$(eval $(call content_stamp,$(call stamp,ring_src),$(wildcard rtl/*.sv rtl/macros/*.sv tb/*.sv tb/*.txt) $(ECO_PATCHES) $(RING_PATCHES),))

$(RING_SRC)/applied: $(call stamp,ring_src)
	rm -rf $(RING_SRC)
	mkdir -p $(RING_SRC)
	cp -r rtl tb $(RING_SRC)/
	for patch in $(ECO_PATCHES) $(RING_PATCHES); do patch -d $(RING_SRC) -p1 --no-backup-if-mismatch < $$patch; done
	touch $@

.PHONY: ring-src
ring-src: $(RING_SRC)/applied

# synthesis of both levels from the patched RTL
# The stamps sum the patched RTL alone, so a change to the testbench patches copies the sources again
# but leaves both netlists as they are.
RING_SHARD_FILES = $(addprefix $(RING_SRC)/,$(SHARD_FILES))
RING_TOP_FILES = $(addprefix $(RING_SRC)/,$(TOP_FILES))
RING_SHARD_NETLIST = $(RING_DIR)/synth/icm_shard/icm_shard.v
RING_TOP_NETLIST = $(RING_DIR)/synth/eurydome_icm/eurydome_icm.v

$(sort $(RING_SHARD_FILES) $(RING_TOP_FILES)): $(RING_SRC)/applied
	@test -e $@

$(eval $(call content_stamp,$(call stamp,ring_synth_icm_shard),$(RING_SHARD_FILES) constraints/icm_shard.sdc tools/synth.tcl,$(shard_synth_words) $(synth_version)))
$(eval $(call content_stamp,$(call stamp,ring_synth_eurydome_icm),$(RING_TOP_FILES) constraints/eurydome_icm.sdc tools/synth.tcl,$(top_synth_words) $(synth_version)))

$(RING_SHARD_NETLIST): $(call stamp,ring_synth_icm_shard)
	$(call synthesize_into,icm_shard,$(RING_SHARD_FILES),$(shard_synth_words),$(@D))

$(RING_TOP_NETLIST): $(call stamp,ring_synth_eurydome_icm)
	$(call synthesize_into,eurydome_icm,$(RING_TOP_FILES),$(top_synth_words),$(@D))

.PHONY: ring-synth
ring-synth: $(RING_SHARD_NETLIST) $(RING_TOP_NETLIST)

# functional patch of each level

# Both levels start from their databases after the late change. Those are read and never made from
# here, so they are summed into stamps and are no prerequisites. The late change kept the chain order
# of release 1.0.
RING_PATCH_DIR = $(RING_DIR)/patch
RING_SHARD_START = $(ECO_RESULTS_DIR)
RING_TOP_START = $(ECO_TOP_RESULTS_DIR)
RING_SHARD_VIEW_START = $(RING_SHARD_START)/$(DESIGN_NAME)_SS.lib
RING_START_CHAINS := $(RESULTS_DIR)/7_cts.chains
RING_TOP_START_CHAINS := $(TOP_RESULTS_DIR)/scan_stitch.chains
RING_SHARD_EDITS = $(RING_PATCH_DIR)/icm_shard/edits.tcl
RING_TOP_EDITS = $(RING_PATCH_DIR)/eurydome_icm/edits.tcl
RING_SCAN_CHAINS = $(RING_PATCH_DIR)/icm_shard/scan.chains
RING_TOP_SCAN_CHAINS = $(RING_PATCH_DIR)/eurydome_icm/scan.chains

# $(1) stamp, $(2) release files
define release_stamp
$(1): FORCE
	@for file in $(2); do test -e $$$$file || { echo "no start file $$$$file"; exit 1; }; done
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.$$$$$$$$; \
	  if cmp -s $$@.$$$$$$$$ $$@; then rm -f $$@.$$$$$$$$; else mv -f $$@.$$$$$$$$ $$@; fi
endef
$(eval $(call release_stamp,$(call stamp,ring_start),$(addprefix $(RING_SHARD_START)/final.,odb def spef) $(RING_START_CHAINS)))
$(eval $(call release_stamp,$(call stamp,ring_top_start),$(addprefix $(RING_TOP_START)/final.,odb def) \
  $(RING_SHARD_VIEW_START) $(RING_TOP_START_CHAINS)))

$(RING_PATCH_DIR)/icm_shard/start.v: $(call stamp,ring_start)
	$(call layout_netlist,$(RING_SHARD_START)/final.odb,$@)

$(RING_PATCH_DIR)/eurydome_icm/start.v: $(call stamp,ring_top_start)
	$(call layout_netlist,$(RING_TOP_START)/final.odb,$@)

# New registers become scan flops on the clock net of their nearest register and join its chain,
# and new cells and nets take a prefix of their own. The station's new address decode differs from
# the old logic on single addresses, which random vectors miss: every endpoint that looks unchanged is
# compared on all values of its start points (by trial up to 20 of them, else by the solver), and a
# layout net is reused only where the trial shows it equal. At the top the partition is a black box,
# whose pins the late change's view gives, since release 1.1 keeps them.
ring_patch_words = --hold scan_en=0 --ignore-port 'scan_out*' --prefix ring_ --sync-first-stage $(SYNC_FIRST_STAGE) \
  --prove-support 20 --sat-command '$(SAT_SOLVER)'
$(eval $(call content_stamp,$(call stamp,ring_patch_icm_shard),scripts/eco_patch.py \
  $(RING_PATCH_DIR)/icm_shard/start.v $(RING_SHARD_NETLIST) $(call stamp,ring_start),$(ring_patch_words)))
$(eval $(call content_stamp,$(call stamp,ring_patch_eurydome_icm),scripts/eco_patch.py \
  $(RING_PATCH_DIR)/eurydome_icm/start.v $(RING_TOP_NETLIST) $(call stamp,ring_top_start),$(ring_patch_words)))

$(RING_SHARD_EDITS): $(call stamp,ring_patch_icm_shard)
	$(PYTHON) scripts/eco_patch.py --layout $(RING_PATCH_DIR)/icm_shard/start.v --patched $(RING_SHARD_NETLIST) \
	  --liberty $(LIB_FILES) $(ring_patch_words) --chains $(RING_START_CHAINS) --chains-out $(RING_SCAN_CHAINS) \
	  --tcl $@ --report $(@D)/report.txt

$(RING_TOP_EDITS): $(call stamp,ring_patch_eurydome_icm)
	$(PYTHON) scripts/eco_patch.py --layout $(RING_PATCH_DIR)/eurydome_icm/start.v --patched $(RING_TOP_NETLIST) \
	  --liberty $(LIB_FILES) $(RING_SHARD_VIEW_START) $(ring_patch_words) \
	  --chains $(RING_TOP_START_CHAINS) --chains-out $(RING_TOP_SCAN_CHAINS) --tcl $@ --report $(@D)/report.txt

$(RING_SCAN_CHAINS): $(RING_SHARD_EDITS)
	@test -e $@
$(RING_TOP_SCAN_CHAINS): $(RING_TOP_EDITS)
	@test -e $@

# The late change's edits must come out of the extended patch script unchanged.
$(RING_PATCH_DIR)/late_change/edits.tcl: scripts/eco_patch.py
	mkdir -p $(@D)
	$(PYTHON) scripts/eco_patch.py --layout $(ECO_PATCH_DIR)/start.v --patched $(ECO_SHARD_NETLIST) \
	  --liberty $(LIB_FILES) --hold scan_en=0 --ignore-port 'scan_out*' \
	  --tcl $@ --report $(@D)/report.txt > $(@D)/patch.log
	cmp $@ $(ECO_EDITS)

.PHONY: ring-patch ring-patch-late
ring-patch: $(RING_SHARD_EDITS) $(RING_TOP_EDITS)
ring-patch-late: $(RING_PATCH_DIR)/late_change/edits.tcl

# layout of the partition
# The late change's ECO stage applies the edits to its database. The stage's own figures time the
# flow's constraints, and its wrapper adds those of the sign-off modes.
RING_RESULTS_DIR = $(RING_DIR)/pnr/icm_shard
$(eval $(call content_stamp,$(call stamp,ring_route_icm_shard),flow/ring_change.tcl flow/eco_change.tcl flow/load.tcl \
  $(RING_SHARD_EDITS) $(SDC_FILE) $(call stamp,ring_start),))

$(RING_RESULTS_DIR)/final.odb: private RESULTS_DIR = $(RING_RESULTS_DIR)
$(RING_RESULTS_DIR)/final.odb: private pnr_env += ECO_START=$(RING_SHARD_START)/final.odb \
  ECO_START_SPEF=$(RING_SHARD_START)/final.spef ECO_EDITS=$(RING_SHARD_EDITS)
$(RING_RESULTS_DIR)/final.odb: $(call stamp,ring_route_icm_shard)
	$(call pnr_stage,ring_change,ring_change)

$(RING_RESULTS_DIR)/final.def $(RING_RESULTS_DIR)/final.v $(RING_RESULTS_DIR)/final.spef: $(RING_RESULTS_DIR)/final.odb
	@test -e $@

$(RING_RESULTS_DIR)/final.gds: scripts/merge_gds.py $(RING_RESULTS_DIR)/final.def
	@echo "GDS merge, release 1.1"
	$(PYTHON_KLAYOUT) scripts/merge_gds.py --def $(RING_RESULTS_DIR)/final.def --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --gds $(GDS_FILES) --allow-empty '$(GDS_ALLOW_EMPTY)' \
	  --out $@ > $(RING_RESULTS_DIR)/final_gds.log 2>&1 || { tail -20 $(RING_RESULTS_DIR)/final_gds.log; exit 1; }

$(RING_RESULTS_DIR)/$(DESIGN_NAME).lef: private RESULTS_DIR = $(RING_RESULTS_DIR)
$(RING_RESULTS_DIR)/$(DESIGN_NAME).lef: flow/abstract.tcl $(RING_RESULTS_DIR)/final.odb
	$(call pnr_stage,abstract,abstract)

# one corner a session, as the late change writes them
$(RING_RESULTS_DIR)/$(DESIGN_NAME)_%.lib: private RESULTS_DIR = $(RING_RESULTS_DIR)
$(RING_RESULTS_DIR)/$(DESIGN_NAME)_%.lib: flow/views.tcl $(RING_RESULTS_DIR)/final.odb $(RING_RESULTS_DIR)/final.spef $(SDC_FILE)
	@echo "place and route: view $*" && cd $(CURDIR) && \
	  env $(pnr_env) VIEW_CORNER=$(view_corner_$*) VIEW_TAG=$* SDC_FOR_VIEWS=1 \
	  $(PNR) -log $(RESULTS_DIR)/view_$*.log flow/views.tcl > /dev/null \
	  || { tail -20 $(RESULTS_DIR)/view_$*.log; exit 1; }

ring_views = $(RING_RESULTS_DIR)/final.gds $(RING_RESULTS_DIR)/$(DESIGN_NAME).lef \
  $(foreach tag,SS TT FF,$(RING_RESULTS_DIR)/$(DESIGN_NAME)_$(tag).lib)

.PHONY: ring-route ring-views
ring-route: $(RING_RESULTS_DIR)/final.def $(RING_RESULTS_DIR)/final.v $(RING_RESULTS_DIR)/final.spef $(ring_views)
ring-views: ring-route

# layout of the top
# The top's edits go into its database after the late change, timed with the partition views of
# release 1.1.
RING_TOP_RESULTS_DIR = $(RING_DIR)/pnr/eurydome_icm
ring_top_views = $(RING_RESULTS_DIR)/$(DESIGN_NAME).lef $(RING_RESULTS_DIR)/$(DESIGN_NAME)_SS.lib \
  $(RING_RESULTS_DIR)/$(DESIGN_NAME)_FF.lib
$(eval $(call content_stamp,$(call stamp,ring_route_eurydome_icm),flow/ring_top.tcl flow/load.tcl $(RING_TOP_EDITS) \
  $(TOP_SDC_FILE) $(ring_top_views) $(call stamp,ring_top_start),))

$(RING_TOP_RESULTS_DIR)/final.odb: private TOP_RESULTS_DIR = $(RING_TOP_RESULTS_DIR)
$(RING_TOP_RESULTS_DIR)/final.odb: private SHARD_VIEWS = $(RING_RESULTS_DIR)
$(RING_TOP_RESULTS_DIR)/final.odb: private top_env += ECO_START=$(RING_TOP_START) ECO_EDITS=$(RING_TOP_EDITS)
$(RING_TOP_RESULTS_DIR)/final.odb: $(call stamp,ring_route_eurydome_icm)
	$(call top_stage,ring,ring_top)

$(RING_TOP_RESULTS_DIR)/final.def: $(RING_TOP_RESULTS_DIR)/final.odb
	@test -e $@

$(RING_TOP_RESULTS_DIR)/final.gds: scripts/merge_gds.py $(RING_TOP_RESULTS_DIR)/final.def $(RING_RESULTS_DIR)/final.gds \
    $(RING_RESULTS_DIR)/$(DESIGN_NAME).lef
	@echo "top GDS merge, release 1.1"
	$(PYTHON_KLAYOUT) scripts/merge_gds.py --def $(RING_TOP_RESULTS_DIR)/final.def --tech $(KLAYOUT_TECH) \
	  --lef $(abspath $(TECH_LEF) $(SC_LEF) $(RING_RESULTS_DIR)/$(DESIGN_NAME).lef) \
	  --gds $(GDS_FILES) $(RING_RESULTS_DIR)/final.gds \
	  --out $@ > $(RING_TOP_RESULTS_DIR)/final_gds.log 2>&1 || { tail -20 $(RING_TOP_RESULTS_DIR)/final_gds.log; exit 1; }

.PHONY: ring-top
ring-top: $(RING_TOP_RESULTS_DIR)/final.gds

# equivalence of each level's layout with the patched RTL, the top's with the partition as a black box
$(eval $(call content_stamp,$(call stamp,eq_ring_icm_shard),$(RING_SHARD_FILES) $(RING_SHARD_NETLIST) \
  tools/equivalence/job.py tools/equivalence/netlist.tcl,))
$(eval $(call content_stamp,$(call stamp,eq_ring_eurydome_icm),$(RING_TOP_FILES) $(RING_TOP_NETLIST) \
  tools/equivalence/job.py tools/equivalence/netlist.tcl,))

$(RING_DIR)/equiv/icm_shard/pass: $(call stamp,eq_ring_icm_shard) $(RING_RESULTS_DIR)/final.odb
	$(call layout_netlist,$(RING_RESULTS_DIR)/final.odb,$(RING_DIR)/equiv_netlist/icm_shard.v)
	$(call equivalence,icm_shard,$(RING_SHARD_FILES),$(RING_DIR)/equiv_netlist/icm_shard.v,$(@D),$(eq_clocks),--scan --hints $(RING_DIR)/synth/icm_shard/stages,$(ASAP7_USE_VT))
	touch $@

$(RING_DIR)/equiv/eurydome_icm/pass: $(call stamp,eq_ring_eurydome_icm) $(RING_TOP_RESULTS_DIR)/final.odb
	$(call layout_netlist,$(RING_TOP_RESULTS_DIR)/final.odb,$(RING_DIR)/equiv_netlist/eurydome_icm.v)
	$(call equivalence,eurydome_icm,$(RING_TOP_FILES),$(RING_DIR)/equiv_netlist/eurydome_icm.v,$(@D),$(eq_clocks),--scan --hints $(RING_DIR)/synth/eurydome_icm/stages,$(ASAP7_USE_VT),icm_shard)
	touch $@

# the synthesized netlists against the same RTL, which the edits copy from
$(RING_DIR)/equiv/synth_icm_shard/pass: $(call stamp,eq_ring_icm_shard)
	$(call equivalence,icm_shard,$(RING_SHARD_FILES),$(RING_SHARD_NETLIST),$(@D),$(eq_clocks),--hints $(RING_DIR)/synth/icm_shard/stages,$(SYNTH_VT))
	touch $@

$(RING_DIR)/equiv/synth_eurydome_icm/pass: $(call stamp,eq_ring_eurydome_icm)
	$(call equivalence,eurydome_icm,$(RING_TOP_FILES),$(RING_TOP_NETLIST),$(@D),$(eq_clocks),--hints $(RING_DIR)/synth/eurydome_icm/stages,$(SYNTH_VT),icm_shard)
	touch $@

.PHONY: ring-equiv ring-shard-equiv ring-top-equiv ring-equiv-synth
ring-equiv-synth: $(RING_DIR)/equiv/synth_icm_shard/pass $(RING_DIR)/equiv/synth_eurydome_icm/pass
ring-shard-equiv: $(RING_DIR)/equiv/icm_shard/pass
ring-top-equiv: $(RING_DIR)/equiv/eurydome_icm/pass
ring-equiv: ring-shard-equiv ring-top-equiv

# changed cells and wires of each level against its start, and a spoiled copy that must fail
.PHONY: ring-compare ring-compare-bad ring-top-compare
ring-compare: $(RING_RESULTS_DIR)/final.def $(call stamp,ring_start)
	$(compare_layout) --layers --start $(RING_SHARD_START)/final.def --eco $(RING_RESULTS_DIR)/final.def

ring-compare-bad: $(RING_RESULTS_DIR)/final.def $(call stamp,ring_start)
	mkdir -p $(RING_DIR)/compare_bad
	$(compare_layout) --spoil $(RING_RESULTS_DIR)/final.def $(RING_DIR)/compare_bad/final.def
	@$(call expect_failure,$(compare_layout) --start $(RING_SHARD_START)/final.def --eco $(RING_DIR)/compare_bad/final.def,an ECO with every twentieth cell moved)

ring-top-compare: $(RING_TOP_RESULTS_DIR)/final.def $(call stamp,ring_top_start)
	$(compare_layout) --layers --start $(RING_TOP_START)/final.def --eco $(RING_TOP_RESULTS_DIR)/final.def

# The cells that each level's edit removes, as the sign-off configurations of release 1.1 list them
# under [frozen] except.
.PHONY: ring-except
ring-except:
	@for level in icm_shard eurydome_icm; do \
	  printf '%s: ' $$level; \
	  awk '/^removed cells/ {on = 1; next} on && NF == 0 {exit} on {printf "%s\"%s\"", sep, $$1; sep = ", "} \
	    END {print ""}' $(RING_PATCH_DIR)/$$level/report.txt; \
	done
