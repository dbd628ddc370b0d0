# release 2.3: release 2.2 with register crossings that take the other domain's reset only through
# synchronizers of their own clock
# Both levels are laid out again from netlists of their own, with the base's spare groups, floorplan
# and flow. The earlier states stay as they are.

R23_DIR = build/r23
R23_SRC = $(R23_DIR)/src
R23_SHARD_SDC = constraints/icm_shard_r23.sdc
R23_TOP_SDC = constraints/eurydome_icm_r23.sdc
R23_RESULTS_DIR = $(R23_DIR)/pnr/icm_shard
R23_TOP_RESULTS_DIR = $(R23_DIR)/pnr/eurydome_icm

# sources: release 2.2's, then this folder's patches
R23_PATCHES = $(R22_PATCHES) $(sort $(wildcard r23/*.patch))
R23_SHARD_FILES = $(addprefix $(R23_SRC)/,$(SHARD_FILES))
R23_TOP_FILES = $(addprefix $(R23_SRC)/,$(TOP_FILES))

$(eval $(call content_stamp,$(call stamp,r23_src),$(wildcard rtl/*.sv rtl/macros/*.sv tb/*.sv tb/*.txt) \
  $(ECO_PATCHES) $(RING_PATCHES) $(GRADE_PATCHES) $(MONITOR_PATCHES) $(R23_PATCHES),))

$(R23_SRC)/applied: $(call stamp,r23_src)
	rm -rf $(R23_SRC)
	mkdir -p $(R23_SRC)
	cp -r rtl tb $(R23_SRC)/
	for patch in $(ECO_PATCHES) $(RING_PATCHES) $(GRADE_PATCHES) $(MONITOR_PATCHES) $(R23_PATCHES); do \
	  patch -d $(R23_SRC) -p1 --no-backup-if-mismatch < $$patch; done
	touch $@

$(sort $(R23_SHARD_FILES) $(R23_TOP_FILES)): $(R23_SRC)/applied
	@test -e $@

.PHONY: r23-src
r23-src: $(R23_SRC)/applied

# synthesis at 1.0 ns with the grade's words
R23_SHARD_NETLIST = $(R23_DIR)/synth/icm_shard/icm_shard.v
R23_TOP_NETLIST = $(R23_DIR)/synth/eurydome_icm/eurydome_icm.v
r23_shard_synth_words = -vt "$(GRADE_SYNTH_VT)" -effort high -sdc $(R23_SHARD_SDC)
r23_top_synth_words = -vt "$(GRADE_SYNTH_VT)" -effort high -sdc $(R23_TOP_SDC) -blackbox icm_shard

$(eval $(call content_stamp,$(call stamp,r23_synth_icm_shard),$(R23_SHARD_FILES) $(R23_SHARD_SDC) tools/synth.tcl,$(r23_shard_synth_words) $(synth_version)))
$(eval $(call content_stamp,$(call stamp,r23_synth_eurydome_icm),$(R23_TOP_FILES) $(R23_TOP_SDC) tools/synth.tcl,$(r23_top_synth_words) $(synth_version)))

$(R23_SHARD_NETLIST): $(call stamp,r23_synth_icm_shard)
	$(call synthesize_into,icm_shard,$(R23_SHARD_FILES),$(r23_shard_synth_words),$(@D))

$(R23_TOP_NETLIST): $(call stamp,r23_synth_eurydome_icm)
	$(call synthesize_into,eurydome_icm,$(R23_TOP_FILES),$(r23_top_synth_words),$(@D))

.PHONY: r23-synth
r23-synth: $(R23_SHARD_NETLIST) $(R23_TOP_NETLIST)

# layout, with the spare groups and settings of release 2.1's base
r23_flow = $(MAKE) --no-print-directory SPARE_LAYOUT=1 \
  RESULTS_DIR=$(R23_RESULTS_DIR) SYNTH_NETLIST_FILES=$(R23_SHARD_NETLIST) SDC_FILE=$(R23_SHARD_SDC) \
  TOP_RESULTS_DIR=$(R23_TOP_RESULTS_DIR) TOP_SYNTH_NETLIST=$(R23_TOP_NETLIST) TOP_SDC_FILE=$(R23_TOP_SDC) \
  SHARD_VIEWS=$(R23_RESULTS_DIR) $(spare_shard_settings) $(spare_top_settings)

.PHONY: r23-place r23-cts r23-global-route r23-route r23-shard r23-top-place r23-top
r23-place r23-cts r23-global-route r23-route r23-shard: $(R23_SHARD_NETLIST) $(call stamp,spare_shard_settings)
	$(r23_flow) $(patsubst r23-%,pnr-%,$(subst r23-shard,r23-final,$@))
r23-top-place r23-top: $(R23_TOP_NETLIST) $(call stamp,spare_top_settings) r23-shard
	$(r23_flow) $(if $(filter r23-top,$@),pnr-top-final,pnr-top-place)

# equivalence of each level's layout with this release's RTL
$(eval $(call content_stamp,$(call stamp,eq_r23_icm_shard),$(R23_SHARD_FILES) $(R23_SHARD_NETLIST) \
  tools/equivalence/job.py tools/equivalence/netlist.tcl,))
$(eval $(call content_stamp,$(call stamp,eq_r23_eurydome_icm),$(R23_TOP_FILES) $(R23_TOP_NETLIST) \
  tools/equivalence/job.py tools/equivalence/netlist.tcl,))

$(R23_DIR)/equiv/icm_shard/pass: $(call stamp,eq_r23_icm_shard) $(R23_RESULTS_DIR)/final.odb
	$(call layout_netlist,$(R23_RESULTS_DIR)/final.odb,$(R23_DIR)/equiv_netlist/icm_shard.v)
	$(call equivalence,icm_shard,$(R23_SHARD_FILES),$(R23_DIR)/equiv_netlist/icm_shard.v,$(@D),$(eq_clocks),--scan --hints $(R23_DIR)/synth/icm_shard/stages,$(ASAP7_USE_VT))
	touch $@

$(R23_DIR)/equiv/eurydome_icm/pass: $(call stamp,eq_r23_eurydome_icm) $(R23_TOP_RESULTS_DIR)/final.odb
	$(call layout_netlist,$(R23_TOP_RESULTS_DIR)/final.odb,$(R23_DIR)/equiv_netlist/eurydome_icm.v)
	$(call equivalence,eurydome_icm,$(R23_TOP_FILES),$(R23_DIR)/equiv_netlist/eurydome_icm.v,$(@D),$(eq_clocks),--scan --hints $(R23_DIR)/synth/eurydome_icm/stages,$(ASAP7_USE_VT),icm_shard)
	touch $@

.PHONY: r23-equiv r23-shard-equiv r23-top-equiv
r23-shard-equiv: $(R23_DIR)/equiv/icm_shard/pass
r23-top-equiv: $(R23_DIR)/equiv/eurydome_icm/pass
r23-equiv: r23-shard-equiv r23-top-equiv

# the register crossing alone, with the other domain's reset reaching the loads of a half at
# different edges and each synchronizer one edge early or late
# It must pass on this release's crossing and fail on release 2.2's.
R23_CROSSING_FILES = rtl/icm_cfg_crossing.sv rtl/icm_sync2.sv rtl/icm_reset_sync.sv
R23_CROSSING_BENCH = $(R23_SRC)/tb/icm_crossing_tb.sv

.PHONY: check-crossing-reset-r23 check-crossing-reset-r23-bad
check-crossing-reset-r23: $(R23_SRC)/applied
	$(call four_state_sim,icm_crossing_tb,$(addprefix $(R23_SRC)/,$(R23_CROSSING_FILES)) $(R23_CROSSING_BENCH) \
	  $(R23_SRC)/tb/icm_crossing_loads_r23.sv,$(R23_DIR)/crossing/sim.log) || { tail -20 $(R23_DIR)/crossing/sim.log; exit 1; }
	tail -n 2 $(R23_DIR)/crossing/sim.log

# release 2.2's crossing, with the loads of its reset nets
check-crossing-reset-r23-bad: $(R23_SRC)/applied $(R22_SRC)/applied
	@$(call expect_failure,$(call four_state_sim,icm_crossing_tb,$(addprefix $(R22_SRC)/,$(R23_CROSSING_FILES)) $(R23_CROSSING_BENCH) \
	  $(R23_SRC)/tb/icm_crossing_loads_r22.sv,$(R23_DIR)/crossing_bad/sim.log),release 2.2's crossing)
	grep -m 2 'BENCH FAIL\|rror' $(R23_DIR)/crossing_bad/sim.log || true

# reset domain crossings of both levels' netlists
# A reset of one domain may reach the other's flops only at a synchronizer's first stage. The check
# must pass on this release's netlists and fail on release 2.2's.
rdc_partition_pins = 'icm_shard=clk:clk,ring_clk:ring_clk,ring_rst_n:ring_clk,ring_in:ring_clk,ring_out:ring_clk,*:clk'
rdc_ports = 'ring_in:ring_clk,ring_out:ring_clk,*:clk'
# $(1) netlist, $(2) top, $(3) threshold voltages
check_rdc = $(PYTHON) scripts/check_reset_crossing.py --netlist $(1) --top $(2) \
  --liberty $(call asap7_cells,$(3)) $(macro_libs) --ports $(rdc_ports) \
  $(if $(filter eurydome_icm,$(2)),--blackbox $(rdc_partition_pins))

.PHONY: check-reset-crossing-r23 check-reset-crossing-r23-bad
check-reset-crossing-r23: $(R23_SHARD_NETLIST) $(R23_TOP_NETLIST)
	$(call check_rdc,$(R23_SHARD_NETLIST),icm_shard,$(GRADE_SYNTH_VT)) | tail -n 1
	$(call check_rdc,$(R23_TOP_NETLIST),eurydome_icm,$(GRADE_SYNTH_VT)) | tail -n 1

check-reset-crossing-r23-bad: $(R22_SHARD_NETLIST) $(R22_TOP_NETLIST)
	@$(call expect_failure,$(call check_rdc,$(R22_SHARD_NETLIST),icm_shard,$(GRADE_SYNTH_VT)) > $(R23_DIR)/rdc_bad_shard.log,release 2.2's partition)
	@$(call expect_failure,$(call check_rdc,$(R22_TOP_NETLIST),eurydome_icm,$(GRADE_SYNTH_VT)) > $(R23_DIR)/rdc_bad_top.log,release 2.2's top)
	tail -q -n 1 $(R23_DIR)/rdc_bad_shard.log $(R23_DIR)/rdc_bad_top.log

# own checks on this release's layouts and its sign-off runs
R23_CHECK_DIR = build/checks-r23
r23_check_words = SHARD_FINAL_DEF=$(R23_RESULTS_DIR)/final.def TOP_FINAL_DEF=$(R23_TOP_RESULTS_DIR)/final.def \
  SHARD_FINAL_ODB=$(R23_RESULTS_DIR)/final.odb TOP_FINAL_ODB=$(R23_TOP_RESULTS_DIR)/final.odb \
  SHARD_LEF=$(R23_RESULTS_DIR)/icm_shard.lef SCAN_CHAINS=$(R23_RESULTS_DIR)/7_cts.chains \
  TOP_SCAN_CHAINS=$(R23_TOP_RESULTS_DIR)/scan_stitch.chains \
  SHARD_OUT=$(SIGNOFF_DIR)/icm_shard_r23 TOP_OUT=$(SIGNOFF_DIR)/eurydome_icm_r23 CHECK_DIR=$(R23_CHECK_DIR) \
  FLAT_TOP_SDC=$(R23_TOP_SDC) UTILIZATION_CEILING=55 \
  xprop_files="$(R23_TOP_FILES) $(wildcard rtl/macros/*.sv) $(R23_SRC)/tb/icm_xprop_tb.sv"

# sign-off, beside the other states in make signoff
.PHONY: r23-shard-views signoff-run-shard-r23 r23-top-layout signoff-run-top-r23 own-checks-r23
r23-shard-views: r23-synth
	@$(MAKE) --no-print-directory r23-shard
signoff-run-shard-r23: r23-shard-views
	@$(MAKE) --no-print-directory r23-shard-equiv
	$(call signoff_run,icm_shard_r23)
# The top's level check reads the partition's finished run, so only the top's layout goes ahead of it.
r23-top-layout: r23-shard-views
	@$(MAKE) --no-print-directory r23-top
	@$(MAKE) --no-print-directory r23-top-equiv
signoff-run-top-r23: r23-top-layout signoff-run-shard-r23
	$(call signoff_run,eurydome_icm_r23)
own-checks-r23: signoff-run-shard-r23 signoff-run-top-r23
	$(call signoff_step,own-checks-r23,own-checks check-crossing-reset-r23 check-crossing-reset-r23-bad \
  check-reset-crossing-r23 check-reset-crossing-r23-bad $(r23_check_words))

signoff-levels: signoff-run-shard-r23 signoff-run-top-r23 own-checks-r23
signoff_results += icm_shard_r23 eurydome_icm_r23 own-checks-r23

# picture of the routed top for the README
.PHONY: r23-top-image
r23-top-image: r23-top
	$(r23_flow) pnr-top-image
	mkdir -p doc/figures && cp $(R23_TOP_RESULTS_DIR)/final.png doc/figures/eurydome_icm_r23_layout.png
