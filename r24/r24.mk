# release 2.4: release 2.3 with register crossings whose halves take their own domain's reset through
# a synchronizer of their own clock, as do the station and the registers behind each crossing
# Both levels are laid out again from netlists of their own, with the base's spare groups, floorplan
# and flow. The earlier states stay as they are.

R24_DIR = build/r24
R24_SRC = $(R24_DIR)/src
R24_SHARD_SDC = constraints/icm_shard_r24.sdc
R24_TOP_SDC = constraints/eurydome_icm_r24.sdc
R24_RESULTS_DIR = $(R24_DIR)/pnr/icm_shard
R24_TOP_RESULTS_DIR = $(R24_DIR)/pnr/eurydome_icm

# sources: release 2.3's, then this folder's patches
R24_PATCHES = $(R23_PATCHES) $(sort $(wildcard r24/*.patch))
R24_SHARD_FILES = $(addprefix $(R24_SRC)/,$(SHARD_FILES))
R24_TOP_FILES = $(addprefix $(R24_SRC)/,$(TOP_FILES))

$(eval $(call content_stamp,$(call stamp,r24_src),$(wildcard rtl/*.sv rtl/macros/*.sv tb/*.sv tb/*.txt) \
  $(ECO_PATCHES) $(RING_PATCHES) $(GRADE_PATCHES) $(MONITOR_PATCHES) $(R24_PATCHES),))

$(R24_SRC)/applied: $(call stamp,r24_src)
	rm -rf $(R24_SRC)
	mkdir -p $(R24_SRC)
	cp -r rtl tb $(R24_SRC)/
	for patch in $(ECO_PATCHES) $(RING_PATCHES) $(GRADE_PATCHES) $(MONITOR_PATCHES) $(R24_PATCHES); do \
	  patch -d $(R24_SRC) -p1 --no-backup-if-mismatch < $$patch; done
	touch $@

$(sort $(R24_SHARD_FILES) $(R24_TOP_FILES)): $(R24_SRC)/applied
	@test -e $@

.PHONY: r24-src
r24-src: $(R24_SRC)/applied

# synthesis at 1.0 ns with the grade's words
R24_SHARD_NETLIST = $(R24_DIR)/synth/icm_shard/icm_shard.v
R24_TOP_NETLIST = $(R24_DIR)/synth/eurydome_icm/eurydome_icm.v
r24_shard_synth_words = -vt "$(GRADE_SYNTH_VT)" -effort high -sdc $(R24_SHARD_SDC)
r24_top_synth_words = -vt "$(GRADE_SYNTH_VT)" -effort high -sdc $(R24_TOP_SDC) -blackbox icm_shard

$(eval $(call content_stamp,$(call stamp,r24_synth_icm_shard),$(R24_SHARD_FILES) $(R24_SHARD_SDC) tools/synth.tcl,$(r24_shard_synth_words) $(synth_version)))
$(eval $(call content_stamp,$(call stamp,r24_synth_eurydome_icm),$(R24_TOP_FILES) $(R24_TOP_SDC) tools/synth.tcl,$(r24_top_synth_words) $(synth_version)))

$(R24_SHARD_NETLIST): $(call stamp,r24_synth_icm_shard)
	$(call synthesize_into,icm_shard,$(R24_SHARD_FILES),$(r24_shard_synth_words),$(@D))

$(R24_TOP_NETLIST): $(call stamp,r24_synth_eurydome_icm)
	$(call synthesize_into,eurydome_icm,$(R24_TOP_FILES),$(r24_top_synth_words),$(@D))

.PHONY: r24-synth
r24-synth: $(R24_SHARD_NETLIST) $(R24_TOP_NETLIST)

# layout, with the spare groups and settings of release 2.1's base
r24_flow = $(MAKE) --no-print-directory SPARE_LAYOUT=1 \
  RESULTS_DIR=$(R24_RESULTS_DIR) SYNTH_NETLIST_FILES=$(R24_SHARD_NETLIST) SDC_FILE=$(R24_SHARD_SDC) \
  TOP_RESULTS_DIR=$(R24_TOP_RESULTS_DIR) TOP_SYNTH_NETLIST=$(R24_TOP_NETLIST) TOP_SDC_FILE=$(R24_TOP_SDC) \
  SHARD_VIEWS=$(R24_RESULTS_DIR) $(spare_shard_settings) $(spare_top_settings)

.PHONY: r24-place r24-cts r24-global-route r24-route r24-shard r24-top-place r24-top
r24-place r24-cts r24-global-route r24-route r24-shard: $(R24_SHARD_NETLIST) $(call stamp,spare_shard_settings)
	$(r24_flow) $(patsubst r24-%,pnr-%,$(subst r24-shard,r24-final,$@))
r24-top-place r24-top: $(R24_TOP_NETLIST) $(call stamp,spare_top_settings) r24-shard
	$(r24_flow) $(if $(filter r24-top,$@),pnr-top-final,pnr-top-place)

# equivalence of each level's layout with this release's RTL
$(eval $(call content_stamp,$(call stamp,eq_r24_icm_shard),$(R24_SHARD_FILES) $(R24_SHARD_NETLIST) \
  tools/equivalence/job.py tools/equivalence/netlist.tcl,))
$(eval $(call content_stamp,$(call stamp,eq_r24_eurydome_icm),$(R24_TOP_FILES) $(R24_TOP_NETLIST) \
  tools/equivalence/job.py tools/equivalence/netlist.tcl,))

$(R24_DIR)/equiv/icm_shard/pass: $(call stamp,eq_r24_icm_shard) $(R24_RESULTS_DIR)/final.odb
	$(call layout_netlist,$(R24_RESULTS_DIR)/final.odb,$(R24_DIR)/equiv_netlist/icm_shard.v)
	$(call equivalence,icm_shard,$(R24_SHARD_FILES),$(R24_DIR)/equiv_netlist/icm_shard.v,$(@D),$(eq_clocks),--scan --hints $(R24_DIR)/synth/icm_shard/stages,$(ASAP7_USE_VT))
	touch $@

$(R24_DIR)/equiv/eurydome_icm/pass: $(call stamp,eq_r24_eurydome_icm) $(R24_TOP_RESULTS_DIR)/final.odb
	$(call layout_netlist,$(R24_TOP_RESULTS_DIR)/final.odb,$(R24_DIR)/equiv_netlist/eurydome_icm.v)
	$(call equivalence,eurydome_icm,$(R24_TOP_FILES),$(R24_DIR)/equiv_netlist/eurydome_icm.v,$(@D),$(eq_clocks),--scan --hints $(R24_DIR)/synth/eurydome_icm/stages,$(ASAP7_USE_VT),icm_shard)
	touch $@

.PHONY: r24-equiv r24-shard-equiv r24-top-equiv
r24-shard-equiv: $(R24_DIR)/equiv/icm_shard/pass
r24-top-equiv: $(R24_DIR)/equiv/eurydome_icm/pass
r24-equiv: r24-shard-equiv r24-top-equiv

# the register crossing alone, with each domain's reset reaching the loads of a half at different
# edges and each synchronizer one edge early or late
# It must pass on this release's crossing and fail on release 2.3's.
R24_CROSSING_FILES = rtl/icm_cfg_crossing.sv rtl/icm_sync2.sv rtl/icm_reset_sync.sv
R24_CROSSING_BENCH = $(R24_SRC)/tb/icm_crossing_tb.sv

.PHONY: check-crossing-reset-r24 check-crossing-reset-r24-bad
check-crossing-reset-r24: $(R24_SRC)/applied
	$(call four_state_sim,icm_crossing_tb,$(addprefix $(R24_SRC)/,$(R24_CROSSING_FILES)) $(R24_CROSSING_BENCH) \
	  $(R24_SRC)/tb/icm_crossing_loads_r24.sv,$(R24_DIR)/crossing/sim.log) || { tail -20 $(R24_DIR)/crossing/sim.log; exit 1; }
	tail -n 2 $(R24_DIR)/crossing/sim.log

# release 2.3's crossing, with the loads of its reset nets
check-crossing-reset-r24-bad: $(R24_SRC)/applied $(R23_SRC)/applied
	@$(call expect_failure,$(call four_state_sim,icm_crossing_tb,$(addprefix $(R23_SRC)/,$(R24_CROSSING_FILES)) $(R24_CROSSING_BENCH) \
	  $(R24_SRC)/tb/icm_crossing_loads_r23.sv,$(R24_DIR)/crossing_bad/sim.log),release 2.3's crossing)
	grep -m 2 'BENCH FAIL\|rror' $(R24_DIR)/crossing_bad/sim.log || true

# release 2.4's crossing as first written, with the ring half's core reset level taken straight from
# rst_n: a core reset pulse that no ring_clk edge samples lets the ring half take a late answer
R24_EARLY_PATCH = r24/early/rtl.patch
R24_EARLY_SRC = $(R24_DIR)/early/src

$(R24_EARLY_SRC)/applied: $(R24_SRC)/applied $(R24_EARLY_PATCH)
	rm -rf $(R24_EARLY_SRC)
	mkdir -p $(R24_EARLY_SRC)
	cp -r $(R24_SRC)/rtl $(R24_EARLY_SRC)/
	patch -d $(R24_EARLY_SRC) -p1 --no-backup-if-mismatch < $(R24_EARLY_PATCH)
	touch $@

.PHONY: check-crossing-reset-r24-early
check-crossing-reset-r24-early: $(R24_SRC)/applied $(R24_EARLY_SRC)/applied
	@$(call expect_failure,$(call four_state_sim,icm_crossing_tb,$(addprefix $(R24_EARLY_SRC)/,$(R24_CROSSING_FILES)) \
	  $(R24_CROSSING_BENCH) $(R24_SRC)/tb/icm_crossing_loads_r24.sv,$(R24_DIR)/crossing_early/sim.log),the early crossing)
	@grep -q 'BENCH FAIL from .*hold answers back' $(R24_DIR)/crossing_early/sim.log \
	  || { echo "the early crossing failed for another reason"; tail -20 $(R24_DIR)/crossing_early/sim.log; exit 1; }
	grep -m 1 'BENCH FAIL from' $(R24_DIR)/crossing_early/sim.log

# reset domain crossings of both levels' netlists, each domain's own reset included
# A reset that asserts asynchronously to a clock may reach a register crossing's flops of that clock,
# and the readers of its strobe, only at a synchronizer's first stage. The check must pass on this
# release's netlists and fail on release 2.3's.
.PHONY: check-reset-crossing-r24 check-reset-crossing-r24-bad
# $(1) netlist, $(2) top, $(3) threshold voltages
check_rdc_own = $(call check_rdc,$(1),$(2),$(3)) --crossing u_crossing

check-reset-crossing-r24: $(R24_SHARD_NETLIST) $(R24_TOP_NETLIST)
	$(call check_rdc_own,$(R24_SHARD_NETLIST),icm_shard,$(GRADE_SYNTH_VT)) | tail -n 1
	$(call check_rdc_own,$(R24_TOP_NETLIST),eurydome_icm,$(GRADE_SYNTH_VT)) | tail -n 1

check-reset-crossing-r24-bad: $(R23_SHARD_NETLIST) $(R23_TOP_NETLIST)
	@$(call expect_failure,$(call check_rdc_own,$(R23_SHARD_NETLIST),icm_shard,$(GRADE_SYNTH_VT)) > $(R24_DIR)/rdc_bad_shard.log,release 2.3's partition)
	@$(call expect_failure,$(call check_rdc_own,$(R23_TOP_NETLIST),eurydome_icm,$(GRADE_SYNTH_VT)) > $(R24_DIR)/rdc_bad_top.log,release 2.3's top)
	tail -q -n 1 $(R24_DIR)/rdc_bad_shard.log $(R24_DIR)/rdc_bad_top.log

# own checks on this release's layouts and its sign-off runs
R24_CHECK_DIR = build/checks-r24
r24_check_words = SHARD_FINAL_DEF=$(R24_RESULTS_DIR)/final.def TOP_FINAL_DEF=$(R24_TOP_RESULTS_DIR)/final.def \
  SHARD_FINAL_ODB=$(R24_RESULTS_DIR)/final.odb TOP_FINAL_ODB=$(R24_TOP_RESULTS_DIR)/final.odb \
  SHARD_LEF=$(R24_RESULTS_DIR)/icm_shard.lef SCAN_CHAINS=$(R24_RESULTS_DIR)/7_cts.chains \
  TOP_SCAN_CHAINS=$(R24_TOP_RESULTS_DIR)/scan_stitch.chains \
  SHARD_OUT=$(SIGNOFF_DIR)/icm_shard_r24 TOP_OUT=$(SIGNOFF_DIR)/eurydome_icm_r24 CHECK_DIR=$(R24_CHECK_DIR) \
  FLAT_TOP_SDC=$(R24_TOP_SDC) UTILIZATION_CEILING=55 \
  xprop_files="$(R24_TOP_FILES) $(wildcard rtl/macros/*.sv) $(R24_SRC)/tb/icm_xprop_tb.sv"

# sign-off, beside the other states in make signoff
.PHONY: r24-shard-views signoff-run-shard-r24 r24-top-layout signoff-run-top-r24 own-checks-r24
r24-shard-views: r24-synth
	@$(MAKE) --no-print-directory r24-shard
signoff-run-shard-r24: r24-shard-views
	@$(MAKE) --no-print-directory r24-shard-equiv
	$(call signoff_run,icm_shard_r24)
# The top's level check reads the partition's finished run, so only the top's layout goes ahead of it.
r24-top-layout: r24-shard-views
	@$(MAKE) --no-print-directory r24-top
	@$(MAKE) --no-print-directory r24-top-equiv
signoff-run-top-r24: r24-top-layout signoff-run-shard-r24
	$(call signoff_run,eurydome_icm_r24)
own-checks-r24: signoff-run-shard-r24 signoff-run-top-r24
	$(call signoff_step,own-checks-r24,own-checks check-crossing-reset-r24 check-crossing-reset-r24-bad \
  check-crossing-reset-r24-early check-reset-crossing-r24 check-reset-crossing-r24-bad $(r24_check_words))

signoff-levels: signoff-run-shard-r24 signoff-run-top-r24 own-checks-r24
signoff_results += icm_shard_r24 eurydome_icm_r24 own-checks-r24

# picture of the routed top for the README
.PHONY: r24-top-image
r24-top-image: r24-top
	$(r24_flow) pnr-top-image
	mkdir -p doc/figures && cp $(R24_TOP_RESULTS_DIR)/final.png doc/figures/eurydome_icm_r24_layout.png
