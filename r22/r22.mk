# release 2.2: release 2.1's function with the allocator and the register crossings mended
# Both levels are laid out again from netlists of their own, with the base's spare groups and
# constraints. The earlier states stay as they are.

R22_DIR = build/r22
R22_SRC = $(R22_DIR)/src
R22_SHARD_SDC = constraints/icm_shard_r22.sdc
R22_TOP_SDC = constraints/eurydome_icm_r22.sdc
R22_RESULTS_DIR = $(R22_DIR)/pnr/icm_shard
R22_TOP_RESULTS_DIR = $(R22_DIR)/pnr/eurydome_icm

# sources: release 2.1's, the monitor patches applied after the 1 GHz grade's, then this folder's
MONITOR_PATCHES = $(sort $(wildcard eco/monitor/*.patch))
R22_PATCHES = $(sort $(wildcard r22/*.patch))
R22_SHARD_FILES = $(addprefix $(R22_SRC)/,$(SHARD_FILES))
R22_TOP_FILES = $(addprefix $(R22_SRC)/,$(TOP_FILES))

$(eval $(call content_stamp,$(call stamp,r22_src),$(wildcard rtl/*.sv rtl/macros/*.sv tb/*.sv tb/*.txt) \
  $(ECO_PATCHES) $(RING_PATCHES) $(GRADE_PATCHES) $(MONITOR_PATCHES) $(R22_PATCHES),))

$(R22_SRC)/applied: $(call stamp,r22_src)
	rm -rf $(R22_SRC)
	mkdir -p $(R22_SRC)
	cp -r rtl tb $(R22_SRC)/
	for patch in $(ECO_PATCHES) $(RING_PATCHES) $(GRADE_PATCHES) $(MONITOR_PATCHES) $(R22_PATCHES); do \
	  patch -d $(R22_SRC) -p1 --no-backup-if-mismatch < $$patch; done
	touch $@

$(sort $(R22_SHARD_FILES) $(R22_TOP_FILES)): $(R22_SRC)/applied
	@test -e $@

.PHONY: r22-src
r22-src: $(R22_SRC)/applied

# synthesis at 1.0 ns with the grade's words
R22_SHARD_NETLIST = $(R22_DIR)/synth/icm_shard/icm_shard.v
R22_TOP_NETLIST = $(R22_DIR)/synth/eurydome_icm/eurydome_icm.v
r22_shard_synth_words = -vt "$(GRADE_SYNTH_VT)" -effort high -sdc $(R22_SHARD_SDC)
r22_top_synth_words = -vt "$(GRADE_SYNTH_VT)" -effort high -sdc $(R22_TOP_SDC) -blackbox icm_shard

$(eval $(call content_stamp,$(call stamp,r22_synth_icm_shard),$(R22_SHARD_FILES) $(R22_SHARD_SDC) tools/synth.tcl,$(r22_shard_synth_words) $(synth_version)))
$(eval $(call content_stamp,$(call stamp,r22_synth_eurydome_icm),$(R22_TOP_FILES) $(R22_TOP_SDC) tools/synth.tcl,$(r22_top_synth_words) $(synth_version)))

$(R22_SHARD_NETLIST): $(call stamp,r22_synth_icm_shard)
	$(call synthesize_into,icm_shard,$(R22_SHARD_FILES),$(r22_shard_synth_words),$(@D))

$(R22_TOP_NETLIST): $(call stamp,r22_synth_eurydome_icm)
	$(call synthesize_into,eurydome_icm,$(R22_TOP_FILES),$(r22_top_synth_words),$(@D))

.PHONY: r22-synth
r22-synth: $(R22_SHARD_NETLIST) $(R22_TOP_NETLIST)

# layout, with the spare groups and settings of release 2.1's base
r22_flow = $(MAKE) --no-print-directory SPARE_LAYOUT=1 \
  RESULTS_DIR=$(R22_RESULTS_DIR) SYNTH_NETLIST_FILES=$(R22_SHARD_NETLIST) SDC_FILE=$(R22_SHARD_SDC) \
  TOP_RESULTS_DIR=$(R22_TOP_RESULTS_DIR) TOP_SYNTH_NETLIST=$(R22_TOP_NETLIST) TOP_SDC_FILE=$(R22_TOP_SDC) \
  SHARD_VIEWS=$(R22_RESULTS_DIR) $(spare_shard_settings) $(spare_top_settings)

.PHONY: r22-place r22-cts r22-global-route r22-route r22-shard r22-top-place r22-top
r22-place r22-cts r22-global-route r22-route r22-shard: $(R22_SHARD_NETLIST) $(call stamp,spare_shard_settings)
	$(r22_flow) $(patsubst r22-%,pnr-%,$(subst r22-shard,r22-final,$@))
r22-top-place r22-top: $(R22_TOP_NETLIST) $(call stamp,spare_top_settings) r22-shard
	$(r22_flow) $(if $(filter r22-top,$@),pnr-top-final,pnr-top-place)

# equivalence of each level's layout with this release's RTL
$(eval $(call content_stamp,$(call stamp,eq_r22_icm_shard),$(R22_SHARD_FILES) $(R22_SHARD_NETLIST) \
  tools/equivalence/job.py tools/equivalence/netlist.tcl,))
$(eval $(call content_stamp,$(call stamp,eq_r22_eurydome_icm),$(R22_TOP_FILES) $(R22_TOP_NETLIST) \
  tools/equivalence/job.py tools/equivalence/netlist.tcl,))

$(R22_DIR)/equiv/icm_shard/pass: $(call stamp,eq_r22_icm_shard) $(R22_RESULTS_DIR)/final.odb
	$(call layout_netlist,$(R22_RESULTS_DIR)/final.odb,$(R22_DIR)/equiv_netlist/icm_shard.v)
	$(call equivalence,icm_shard,$(R22_SHARD_FILES),$(R22_DIR)/equiv_netlist/icm_shard.v,$(@D),$(eq_clocks),--scan --hints $(R22_DIR)/synth/icm_shard/stages,$(ASAP7_USE_VT))
	touch $@

$(R22_DIR)/equiv/eurydome_icm/pass: $(call stamp,eq_r22_eurydome_icm) $(R22_TOP_RESULTS_DIR)/final.odb
	$(call layout_netlist,$(R22_TOP_RESULTS_DIR)/final.odb,$(R22_DIR)/equiv_netlist/eurydome_icm.v)
	$(call equivalence,eurydome_icm,$(R22_TOP_FILES),$(R22_DIR)/equiv_netlist/eurydome_icm.v,$(@D),$(eq_clocks),--scan --hints $(R22_DIR)/synth/eurydome_icm/stages,$(ASAP7_USE_VT),icm_shard)
	touch $@

.PHONY: r22-equiv r22-shard-equiv r22-top-equiv
r22-shard-equiv: $(R22_DIR)/equiv/icm_shard/pass
r22-top-equiv: $(R22_DIR)/equiv/eurydome_icm/pass
r22-equiv: r22-shard-equiv r22-top-equiv

# the register crossing alone, with a reset reaching its toggles at different edges
# The bench holds one toggle of a half for an edge after the other domain's reset falls, as a later
# arrival of that reset would. It must pass on this release's crossing and fail on release 2.1's.
R22_CROSSING_FILES = rtl/icm_cfg_crossing.sv rtl/icm_sync2.sv rtl/icm_reset_sync.sv
R22_CROSSING_BENCH = $(R22_SRC)/tb/icm_crossing_tb.sv
R22_OLD_SRC = $(R22_DIR)/old_src

$(R22_OLD_SRC)/applied: $(call stamp,r22_src)
	rm -rf $(R22_OLD_SRC)
	mkdir -p $(R22_OLD_SRC)
	cp -r rtl tb $(R22_OLD_SRC)/
	for patch in $(ECO_PATCHES) $(RING_PATCHES) $(GRADE_PATCHES) $(MONITOR_PATCHES); do \
	  patch -d $(R22_OLD_SRC) -p1 --no-backup-if-mismatch < $$patch > /dev/null; done
	touch $@

.PHONY: check-crossing-reset check-crossing-reset-bad
check-crossing-reset: $(R22_SRC)/applied
	$(call four_state_sim,icm_crossing_tb,$(addprefix $(R22_SRC)/,$(R22_CROSSING_FILES)) $(R22_CROSSING_BENCH),$(R22_DIR)/crossing/sim.log) \
	  || { tail -20 $(R22_DIR)/crossing/sim.log; exit 1; }
	tail -2 $(R22_DIR)/crossing/sim.log

check-crossing-reset-bad: $(R22_SRC)/applied $(R22_OLD_SRC)/applied
	@$(call expect_failure,$(call four_state_sim,icm_crossing_tb,$(addprefix $(R22_OLD_SRC)/,$(R22_CROSSING_FILES)) $(R22_CROSSING_BENCH),$(R22_DIR)/crossing_bad/sim.log),release 2.1's crossing)
	grep -m 2 'BENCH FAIL\|rror' $(R22_DIR)/crossing_bad/sim.log || true

# own checks on this release's layouts and its sign-off runs
R22_CHECK_DIR = build/checks-r22
r22_check_words = SHARD_FINAL_DEF=$(R22_RESULTS_DIR)/final.def TOP_FINAL_DEF=$(R22_TOP_RESULTS_DIR)/final.def \
  SHARD_FINAL_ODB=$(R22_RESULTS_DIR)/final.odb TOP_FINAL_ODB=$(R22_TOP_RESULTS_DIR)/final.odb \
  SHARD_LEF=$(R22_RESULTS_DIR)/icm_shard.lef SCAN_CHAINS=$(R22_RESULTS_DIR)/7_cts.chains \
  TOP_SCAN_CHAINS=$(R22_TOP_RESULTS_DIR)/scan_stitch.chains \
  SHARD_OUT=$(SIGNOFF_DIR)/icm_shard_r22 TOP_OUT=$(SIGNOFF_DIR)/eurydome_icm_r22 CHECK_DIR=$(R22_CHECK_DIR) \
  FLAT_TOP_SDC=$(R22_TOP_SDC) UTILIZATION_CEILING=55 \
  xprop_files="$(R22_TOP_FILES) $(wildcard rtl/macros/*.sv) $(R22_SRC)/tb/icm_xprop_tb.sv"

# sign-off, beside the other states in make signoff
.PHONY: r22-shard-views signoff-run-shard-r22 r22-top-layout signoff-run-top-r22 own-checks-r22
r22-shard-views: r22-synth
	@$(MAKE) --no-print-directory r22-shard
signoff-run-shard-r22: r22-shard-views
	@$(MAKE) --no-print-directory r22-shard-equiv
	$(call signoff_run,icm_shard_r22)
# The top's level check reads the partition's finished run, so only the top's layout goes ahead of it.
r22-top-layout: r22-shard-views
	@$(MAKE) --no-print-directory r22-top
	@$(MAKE) --no-print-directory r22-top-equiv
signoff-run-top-r22: r22-top-layout signoff-run-shard-r22
	$(call signoff_run,eurydome_icm_r22)
own-checks-r22: signoff-run-shard-r22 signoff-run-top-r22
	$(call signoff_step,own-checks-r22,own-checks check-crossing-reset check-crossing-reset-bad $(r22_check_words))

signoff-levels: signoff-run-shard-r22 signoff-run-top-r22 own-checks-r22
signoff_results += icm_shard_r22 eurydome_icm_r22 own-checks-r22

# picture of the routed top for the README
.PHONY: r22-top-image
r22-top-image: r22-top
	$(r22_flow) pnr-top-image
	mkdir -p doc/figures && cp $(R22_TOP_RESULTS_DIR)/final.png doc/figures/eurydome_icm_r22_layout.png
