# late change: the fabric port in key_ext
# The frozen RTL and testbench stay as they are. Their ECO versions are a copy with the patches of
# this folder applied, and the ECO works on the signed-off partition database.

ECO_DIR = build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_SHARD_FILES = $(addprefix $(ECO_SRC)/,$(SHARD_FILES))
ECO_SHARD_NETLIST = $(ECO_DIR)/synth/icm_shard/icm_shard.v

$(eval $(call content_stamp,$(call stamp,eco_src),$(wildcard rtl/*.sv rtl/macros/*.sv tb/*.sv tb/*.txt) $(ECO_PATCHES),))

$(ECO_SRC)/applied: $(call stamp,eco_src)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch; done
	touch $@

$(eval $(call content_stamp,$(call stamp,eco_synth_icm_shard),$(call stamp,eco_src) constraints/icm_shard.sdc tools/synth.tcl,$(shard_synth_words) $(synth_version)))

$(ECO_SHARD_NETLIST): $(call stamp,eco_synth_icm_shard) $(ECO_SRC)/applied
	$(call synthesize_into,icm_shard,$(ECO_SHARD_FILES),$(shard_synth_words),$(@D))

.PHONY: eco-src eco-synth
eco-src: $(ECO_SRC)/applied
eco-synth: $(ECO_SHARD_NETLIST)

# ECO of the signed-off partition database
# The start database is read and never rebuilt from here, so it is summed into a stamp instead of
# being a prerequisite.
ECO_START ?= build/pnr/icm_shard/final.odb
ECO_START_DEF = $(basename $(ECO_START)).def
ECO_START_SPEF = $(basename $(ECO_START)).spef
ECO_PATCH_DIR = $(ECO_DIR)/patch
ECO_RESULTS_DIR = $(ECO_DIR)/pnr/icm_shard
ECO_EDITS = $(ECO_PATCH_DIR)/edits.tcl
ECO_CHANGE_LIMIT_PCT = 3.0

$(call stamp,eco_start): FORCE
	@test -e $(ECO_START) || { echo "no start database $(ECO_START)"; exit 1; }
	@mkdir -p $(@D)
	@sha256sum $(ECO_START) $(ECO_START_DEF) $(ECO_START_SPEF) > $@.new; \
	  if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# functional patch: the start's netlist against the patched netlist
$(ECO_PATCH_DIR)/start.v: $(call stamp,eco_start)
	$(call layout_netlist,$(ECO_START),$@)

# The patched netlist is synthesized again whenever the testbench changes, so the edit follows its
# content and not its date.
$(eval $(call content_stamp,$(call stamp,eco_patch),scripts/eco_patch.py $(ECO_PATCH_DIR)/start.v $(ECO_SHARD_NETLIST),))

$(ECO_EDITS): $(call stamp,eco_patch)
	$(PYTHON) scripts/eco_patch.py --layout $(ECO_PATCH_DIR)/start.v --patched $(ECO_SHARD_NETLIST) \
	  --liberty $(LIB_FILES) --hold scan_en=0 --ignore-port 'scan_out*' \
	  --tcl $@ --report $(ECO_PATCH_DIR)/report.txt

# layout stage and hand-off views, with the partition's own scripts run on the ECO folder
# The stage follows the content of the edits, which a change to the patch script alone leaves as they
# are.
$(eval $(call content_stamp,$(call stamp,eco_edits),$(ECO_EDITS),))

$(ECO_RESULTS_DIR)/final.odb: private RESULTS_DIR = $(ECO_RESULTS_DIR)
$(ECO_RESULTS_DIR)/final.odb: private pnr_env += ECO_START=$(ECO_START) ECO_START_SPEF=$(ECO_START_SPEF) \
  ECO_EDITS=$(ECO_EDITS)
$(ECO_RESULTS_DIR)/final.odb: flow/eco_change.tcl flow/load.tcl $(call stamp,eco_edits) $(SDC_FILE) $(call stamp,eco_start)
	$(call pnr_stage,eco_change,eco_change)

$(ECO_RESULTS_DIR)/final.def $(ECO_RESULTS_DIR)/final.v: $(ECO_RESULTS_DIR)/final.odb
	@test -e $@

$(ECO_RESULTS_DIR)/final.gds: scripts/merge_gds.py $(ECO_RESULTS_DIR)/final.def
	@echo "GDS merge"
	$(PYTHON_KLAYOUT) scripts/merge_gds.py --def $(ECO_RESULTS_DIR)/final.def --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --gds $(GDS_FILES) --allow-empty '$(GDS_ALLOW_EMPTY)' \
	  --out $@ > $(ECO_RESULTS_DIR)/final_gds.log 2>&1 || { tail -20 $(ECO_RESULTS_DIR)/final_gds.log; exit 1; }

$(ECO_RESULTS_DIR)/$(DESIGN_NAME).lef: private RESULTS_DIR = $(ECO_RESULTS_DIR)
$(ECO_RESULTS_DIR)/$(DESIGN_NAME).lef: flow/abstract.tcl $(ECO_RESULTS_DIR)/final.odb
	$(call pnr_stage,abstract,abstract)

$(ECO_RESULTS_DIR)/$(DESIGN_NAME)_%.lib: private RESULTS_DIR = $(ECO_RESULTS_DIR)
$(ECO_RESULTS_DIR)/$(DESIGN_NAME)_%.lib: flow/views.tcl $(ECO_RESULTS_DIR)/final.odb $(SDC_FILE)
	@echo "place and route: view $*" && cd $(CURDIR) && \
	  env $(pnr_env) VIEW_CORNER=$(view_corner_$*) VIEW_TAG=$* SDC_FOR_VIEWS=1 \
	  $(PNR) -log $(RESULTS_DIR)/view_$*.log flow/views.tcl > /dev/null \
	  || { tail -20 $(RESULTS_DIR)/view_$*.log; exit 1; }

eco_views = $(ECO_RESULTS_DIR)/final.gds $(ECO_RESULTS_DIR)/$(DESIGN_NAME).lef \
  $(foreach tag,SS TT FF,$(ECO_RESULTS_DIR)/$(DESIGN_NAME)_$(tag).lib)

# changed cells against the limit, and the same on a copy with too many cells moved
compare_layout = $(PYTHON) scripts/compare_layout.py --limit $(ECO_CHANGE_LIMIT_PCT)

.PHONY: eco-patch eco-route eco-views eco-compare eco-compare-bad eco-equiv
eco-patch: $(ECO_EDITS)
eco-route: $(ECO_RESULTS_DIR)/final.odb
eco-views: $(eco_views)

eco-compare: $(ECO_RESULTS_DIR)/final.def $(call stamp,eco_start)
	$(compare_layout) --start $(ECO_START_DEF) --eco $(ECO_RESULTS_DIR)/final.def

eco-compare-bad: $(ECO_RESULTS_DIR)/final.def $(call stamp,eco_start)
	mkdir -p $(ECO_DIR)/compare_bad
	$(compare_layout) --spoil $(ECO_RESULTS_DIR)/final.def $(ECO_DIR)/compare_bad/final.def
	@$(call expect_failure,$(compare_layout) --start $(ECO_START_DEF) --eco $(ECO_DIR)/compare_bad/final.def,an ECO with every twentieth cell moved)

# equivalence of the ECO'd netlist with the patched RTL
$(eval $(call content_stamp,$(call stamp,eq_eco_icm_shard),$(call stamp,eco_src) $(ECO_SHARD_NETLIST) tools/equivalence/job.py tools/equivalence/netlist.tcl,))

$(ECO_DIR)/equiv/pass: $(call stamp,eq_eco_icm_shard) $(ECO_RESULTS_DIR)/final.odb
	$(call layout_netlist,$(ECO_RESULTS_DIR)/final.odb,$(ECO_DIR)/equiv_netlist/icm_shard.v)
	$(call equivalence,icm_shard,$(ECO_SHARD_FILES),$(ECO_DIR)/equiv_netlist/icm_shard.v,$(@D),$(eq_clocks),--scan --hints $(ECO_DIR)/synth/icm_shard/stages,$(ASAP7_USE_VT))
	touch $@

eco-equiv: $(ECO_DIR)/equiv/pass

# The cells that the edit removes, as the ECO's sign-off configuration lists them under [frozen]
# except. The list follows the start database and is renewed whenever that is rebuilt.
.PHONY: eco-except
eco-except:
	@awk '/^removed cells/ {on = 1; next} on && NF == 0 {exit} on {printf "%s\"%s\"", sep, $$1; sep = ", "} \
	  END {print ""}' $(ECO_PATCH_DIR)/report.txt

# ECO of the top: its signed-off database timed again with the ECO'd partition's views
# The top's netlist does not change. Like the partition's, the start is summed into a stamp.
ECO_TOP_RESULTS_DIR = $(ECO_DIR)/pnr/eurydome_icm
ECO_TOP_START ?= $(TOP_RESULTS_DIR)
# taken now, because the stage below runs with TOP_RESULTS_DIR pointed at the ECO folder
eco_top_start := $(ECO_TOP_START)
ECO_TOP_FILES = $(addprefix $(ECO_SRC)/,$(TOP_FILES))

$(call stamp,eco_top_start): FORCE
	@test -e $(eco_top_start)/final.odb || { echo "no start database $(eco_top_start)/final.odb"; exit 1; }
	@mkdir -p $(@D)
	@sha256sum $(eco_top_start)/final.odb > $@.new; \
	  if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(ECO_TOP_RESULTS_DIR)/final.odb: private TOP_RESULTS_DIR = $(ECO_TOP_RESULTS_DIR)
$(ECO_TOP_RESULTS_DIR)/final.odb: private SHARD_VIEWS = $(ECO_RESULTS_DIR)
$(ECO_TOP_RESULTS_DIR)/final.odb: private top_env += ECO_START=$(eco_top_start)
$(ECO_TOP_RESULTS_DIR)/final.odb: flow/top_eco.tcl flow/load.tcl $(eco_views) $(TOP_SDC_FILE) $(call stamp,eco_top_start)
	$(call top_stage,eco,top_eco)

$(ECO_TOP_RESULTS_DIR)/final.def: $(ECO_TOP_RESULTS_DIR)/final.odb
	@test -e $@

$(ECO_TOP_RESULTS_DIR)/final.gds: scripts/merge_gds.py $(ECO_TOP_RESULTS_DIR)/final.def $(ECO_RESULTS_DIR)/final.gds
	@echo "top GDS merge, late change"
	$(PYTHON_KLAYOUT) scripts/merge_gds.py --def $(ECO_TOP_RESULTS_DIR)/final.def --tech $(KLAYOUT_TECH) \
	  --lef $(abspath $(TECH_LEF) $(SC_LEF) $(ECO_RESULTS_DIR)/$(DESIGN_NAME).lef) \
	  --gds $(GDS_FILES) $(ECO_RESULTS_DIR)/final.gds \
	  --out $@ > $(ECO_TOP_RESULTS_DIR)/final_gds.log 2>&1 || { tail -20 $(ECO_TOP_RESULTS_DIR)/final_gds.log; exit 1; }

# The top's layout comes out of its ECO as its start went in, so its sign-off configuration freezes it
# against the start's netlist, and the layout compare below holds its placement.
$(ECO_TOP_RESULTS_DIR)/start.v: $(call stamp,eco_top_start)
	$(call layout_netlist,$(eco_top_start)/final.odb,$@)

.PHONY: eco-top eco-top-compare
eco-top: $(ECO_TOP_RESULTS_DIR)/final.gds $(ECO_TOP_RESULTS_DIR)/start.v

eco-top-compare: $(ECO_TOP_RESULTS_DIR)/final.def $(call stamp,eco_top_start)
	$(compare_layout) --start $(eco_top_start)/final.def --eco $(ECO_TOP_RESULTS_DIR)/final.def
