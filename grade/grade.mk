# release 2.0: the 1 GHz speed grade
# Both levels are laid out again at 1.0 ns from the release 1.1 function, with the partition and top
# flows run on folders of their own. Release 1.1 and the states before it are left as they are.

GRADE_DIR = build/1ghz
GRADE_SHARD_SDC = constraints/icm_shard_1ghz.sdc
GRADE_TOP_SDC = constraints/eurydome_icm_1ghz.sdc

# the gap: release 1.1's routed databases timed against the speed grade's constraints
# Each level alone at the slow corner, with the flow's extraction, and both levels flat at the slow
# corner, listing every endpoint below GAP_SLACK_MAX ps.
GAP_DIR = $(GRADE_DIR)/gap
GAP_SLACK_MAX = 50
gap_session = mkdir -p $(GAP_DIR) && env SIGNOFF_MODE=func $(1) GAP_ENDPOINTS=$(2) GAP_SLACK_MAX=$(GAP_SLACK_MAX) \
  $(PNR) -log $(basename $(2)).log scripts/timing_gap.tcl > /dev/null || { tail -20 $(basename $(2)).log; exit 1; }

$(GAP_DIR)/icm_shard.txt: scripts/timing_gap.tcl grade/gap_classes.tcl $(GRADE_SHARD_SDC) $(RING_RESULTS_DIR)/final.odb
	$(call gap_session,$(pnr_env) RESULTS_DIR=$(RING_RESULTS_DIR) SDC_FILE=$(GRADE_SHARD_SDC) \
	  GAP_CLASSES=grade/gap_classes.tcl GAP_CLASS_LIST=gap_classes GAP_CLASS_REPORT=$(GAP_DIR)/icm_shard_classes.txt,$@)

$(GAP_DIR)/eurydome_icm.txt: scripts/timing_gap.tcl grade/gap_classes.tcl $(GRADE_TOP_SDC) $(RING_TOP_RESULTS_DIR)/final.odb
	$(call gap_session,$(top_env) SHARD_SLOW_LIB=$(RING_RESULTS_DIR)/icm_shard_SS.lib \
	  SLOW_LIB_FILES="$(strip $(SLOW_LIB_FILES)) $(RING_RESULTS_DIR)/icm_shard_SS.lib" \
	  ADDITIONAL_LEFS=$(RING_RESULTS_DIR)/icm_shard.lef RESULTS_DIR=$(RING_TOP_RESULTS_DIR) \
	  SDC_FILE=$(GRADE_TOP_SDC) GAP_CLASSES=grade/gap_classes.tcl GAP_CLASS_LIST=gap_top_classes \
	  GAP_CLASS_REPORT=$(GAP_DIR)/eurydome_icm_classes.txt,$@)

$(GAP_DIR)/netlists/icm_shard.v: $(RING_RESULTS_DIR)/final.odb
	$(call layout_netlist,$<,$@)

$(GAP_DIR)/netlists/eurydome_icm.v: $(RING_TOP_RESULTS_DIR)/final.odb
	$(call layout_netlist,$<,$@)

$(GAP_DIR)/flat.txt: scripts/timing_gap.tcl scripts/flat_timing.tcl $(GRADE_TOP_SDC) \
    $(GAP_DIR)/netlists/icm_shard.v $(GAP_DIR)/netlists/eurydome_icm.v
	$(call gap_session,FLAT_LIBS="$(strip $(call flat_libs,SS))" \
	  FLAT_NETLISTS="$(GAP_DIR)/netlists/eurydome_icm.v $(GAP_DIR)/netlists/icm_shard.v" \
	  FLAT_TOP=eurydome_icm FLAT_INSTANCES="$(PARTITION_INSTANCES)" \
	  FLAT_TOP_SPEF=$(RING_TOP_RESULTS_DIR)/final.spef FLAT_PARTITION_SPEF=$(RING_RESULTS_DIR)/final.spef \
	  FLAT_SDC=$(GRADE_TOP_SDC) FLAT_MODE=func FLAT_CORNER=SS FLAT_CLOCK=clk \
	  FLAT_TYPICAL_ONLY="fakeram_256x128 fakeregfile_64x64" FLAT_REPORT=$(GAP_DIR)/flat_summary.txt \
	  GAP_PINS=$(GAP_DIR)/flat_pins.txt GAP_INSTANCE=u_shard0,$@)

.PHONY: grade-gap
grade-gap: $(GAP_DIR)/icm_shard.txt $(GAP_DIR)/eurydome_icm.txt $(GAP_DIR)/flat.txt

# sources: release 1.1 with this folder's patches applied after the late change's and release 1.1's
GRADE_SRC = $(GRADE_DIR)/src
GRADE_PATCHES = $(sort $(wildcard grade/*.patch))
GRADE_SHARD_FILES = $(addprefix $(GRADE_SRC)/,$(SHARD_FILES))
GRADE_TOP_FILES = $(addprefix $(GRADE_SRC)/,$(TOP_FILES))

$(eval $(call content_stamp,$(call stamp,grade_src),$(wildcard rtl/*.sv rtl/macros/*.sv tb/*.sv tb/*.txt) \
  $(ECO_PATCHES) $(RING_PATCHES) $(GRADE_PATCHES),))

$(GRADE_SRC)/applied: $(call stamp,grade_src)
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r rtl tb $(GRADE_SRC)/
	for patch in $(ECO_PATCHES) $(RING_PATCHES) $(GRADE_PATCHES); do \
	  patch -d $(GRADE_SRC) -p1 --no-backup-if-mismatch < $$patch; done
	touch $@

$(sort $(GRADE_SHARD_FILES) $(GRADE_TOP_FILES)): $(GRADE_SRC)/applied
	@test -e $@

.PHONY: grade-src
grade-src: $(GRADE_SRC)/applied

# synthesis at 1.0 ns
# The partition's deepest paths (the allocator's free search and the hit resolve behind the pending
# write) missed 1.0 ns by up to 51 ps on the release 1.1 layout, so both levels are synthesized at
# the higher effort, which rebuilds the logic for the shorter clock.
GRADE_SYNTH_VT = $(SYNTH_VT)
GRADE_SHARD_NETLIST = $(GRADE_DIR)/synth/icm_shard/icm_shard.v
GRADE_TOP_NETLIST = $(GRADE_DIR)/synth/eurydome_icm/eurydome_icm.v
grade_shard_synth_words = -vt "$(GRADE_SYNTH_VT)" -effort high -sdc $(GRADE_SHARD_SDC)
grade_top_synth_words = -vt "$(GRADE_SYNTH_VT)" -effort high -sdc $(GRADE_TOP_SDC) -blackbox icm_shard

$(eval $(call content_stamp,$(call stamp,grade_synth_icm_shard),$(GRADE_SHARD_FILES) $(GRADE_SHARD_SDC) tools/synth.tcl,$(grade_shard_synth_words) $(synth_version)))
$(eval $(call content_stamp,$(call stamp,grade_synth_eurydome_icm),$(GRADE_TOP_FILES) $(GRADE_TOP_SDC) tools/synth.tcl,$(grade_top_synth_words) $(synth_version)))

$(GRADE_SHARD_NETLIST): $(call stamp,grade_synth_icm_shard)
	$(call synthesize_into,icm_shard,$(GRADE_SHARD_FILES),$(grade_shard_synth_words),$(@D))

$(GRADE_TOP_NETLIST): $(call stamp,grade_synth_eurydome_icm)
	$(call synthesize_into,eurydome_icm,$(GRADE_TOP_FILES),$(grade_top_synth_words),$(@D))

.PHONY: grade-synth
grade-synth: $(GRADE_SHARD_NETLIST) $(GRADE_TOP_NETLIST)

# layout
# The partition's and the top's flows run again in a make of their own, on this grade's folders and
# with the settings below. A change of the settings starts each flow again from its floorplan.
GRADE_RESULTS_DIR = $(GRADE_DIR)/pnr/icm_shard
GRADE_TOP_RESULTS_DIR = $(GRADE_DIR)/pnr/eurydome_icm
grade_shard_settings = FINAL_SOURCE=11_eco
grade_top_settings =

$(eval $(call content_stamp,$(call stamp,grade_shard_settings),/dev/null,$(grade_shard_settings)))
$(eval $(call content_stamp,$(call stamp,grade_top_settings),/dev/null,$(grade_top_settings)))

grade_flow = $(MAKE) --no-print-directory GRADE_LAYOUT=1 \
  RESULTS_DIR=$(GRADE_RESULTS_DIR) SYNTH_NETLIST_FILES=$(GRADE_SHARD_NETLIST) SDC_FILE=$(GRADE_SHARD_SDC) \
  TOP_RESULTS_DIR=$(GRADE_TOP_RESULTS_DIR) TOP_SYNTH_NETLIST=$(GRADE_TOP_NETLIST) TOP_SDC_FILE=$(GRADE_TOP_SDC) \
  SHARD_VIEWS=$(GRADE_RESULTS_DIR) $(grade_shard_settings) $(grade_top_settings)

ifdef GRADE_LAYOUT
$(RESULTS_DIR)/1_floorplan.odb: $(call stamp,grade_shard_settings)
$(TOP_RESULTS_DIR)/1_floorplan.odb: $(call stamp,grade_top_settings)
endif

# $(1) the flow's target
.PHONY: grade-place grade-cts grade-global-route grade-route grade-shard grade-top-place grade-top
grade-place grade-cts grade-global-route grade-route grade-shard: $(GRADE_SHARD_NETLIST) $(call stamp,grade_shard_settings)
	$(grade_flow) $(patsubst grade-%,pnr-%,$(subst grade-shard,grade-final,$@))
grade-top-place grade-top: $(GRADE_TOP_NETLIST) $(call stamp,grade_top_settings) grade-shard
	$(grade_flow) $(if $(filter grade-top,$@),pnr-top-final,pnr-top-place)

# equivalence of each level's layout with the grade's RTL, the top's with the partition as a black
# box, and of the synthesized netlists with the same RTL
$(eval $(call content_stamp,$(call stamp,eq_grade_icm_shard),$(GRADE_SHARD_FILES) $(GRADE_SHARD_NETLIST) \
  tools/equivalence/job.py tools/equivalence/netlist.tcl,))
$(eval $(call content_stamp,$(call stamp,eq_grade_eurydome_icm),$(GRADE_TOP_FILES) $(GRADE_TOP_NETLIST) \
  tools/equivalence/job.py tools/equivalence/netlist.tcl,))

$(GRADE_DIR)/equiv/icm_shard/pass: $(call stamp,eq_grade_icm_shard) $(GRADE_RESULTS_DIR)/final.odb
	$(call layout_netlist,$(GRADE_RESULTS_DIR)/final.odb,$(GRADE_DIR)/equiv_netlist/icm_shard.v)
	$(call equivalence,icm_shard,$(GRADE_SHARD_FILES),$(GRADE_DIR)/equiv_netlist/icm_shard.v,$(@D),$(eq_clocks),--scan --hints $(GRADE_DIR)/synth/icm_shard/stages,$(ASAP7_USE_VT))
	touch $@

$(GRADE_DIR)/equiv/eurydome_icm/pass: $(call stamp,eq_grade_eurydome_icm) $(GRADE_TOP_RESULTS_DIR)/final.odb
	$(call layout_netlist,$(GRADE_TOP_RESULTS_DIR)/final.odb,$(GRADE_DIR)/equiv_netlist/eurydome_icm.v)
	$(call equivalence,eurydome_icm,$(GRADE_TOP_FILES),$(GRADE_DIR)/equiv_netlist/eurydome_icm.v,$(@D),$(eq_clocks),--scan --hints $(GRADE_DIR)/synth/eurydome_icm/stages,$(ASAP7_USE_VT),icm_shard)
	touch $@

$(GRADE_DIR)/equiv/synth_icm_shard/pass: $(call stamp,eq_grade_icm_shard)
	$(call equivalence,icm_shard,$(GRADE_SHARD_FILES),$(GRADE_SHARD_NETLIST),$(@D),$(eq_clocks),--hints $(GRADE_DIR)/synth/icm_shard/stages,$(GRADE_SYNTH_VT))
	touch $@

$(GRADE_DIR)/equiv/synth_eurydome_icm/pass: $(call stamp,eq_grade_eurydome_icm)
	$(call equivalence,eurydome_icm,$(GRADE_TOP_FILES),$(GRADE_TOP_NETLIST),$(@D),$(eq_clocks),--hints $(GRADE_DIR)/synth/eurydome_icm/stages,$(GRADE_SYNTH_VT),icm_shard)
	touch $@

.PHONY: grade-equiv grade-shard-equiv grade-top-equiv grade-equiv-synth
grade-equiv-synth: $(GRADE_DIR)/equiv/synth_icm_shard/pass $(GRADE_DIR)/equiv/synth_eurydome_icm/pass
grade-shard-equiv: $(GRADE_DIR)/equiv/icm_shard/pass
grade-top-equiv: $(GRADE_DIR)/equiv/eurydome_icm/pass
grade-equiv: grade-shard-equiv grade-top-equiv

# own checks on the grade's layouts and sign-off runs
# The partition's utilization has a ceiling of 55% in the release 1.1 outline, so that the faster
# partition fits the same top floorplan.
GRADE_CHECK_DIR = build/checks-1ghz
grade_check_words = SHARD_FINAL_DEF=$(GRADE_RESULTS_DIR)/final.def TOP_FINAL_DEF=$(GRADE_TOP_RESULTS_DIR)/final.def \
  SHARD_FINAL_ODB=$(GRADE_RESULTS_DIR)/final.odb TOP_FINAL_ODB=$(GRADE_TOP_RESULTS_DIR)/final.odb \
  SHARD_LEF=$(GRADE_RESULTS_DIR)/icm_shard.lef SCAN_CHAINS=$(GRADE_RESULTS_DIR)/7_cts.chains \
  TOP_SCAN_CHAINS=$(GRADE_TOP_RESULTS_DIR)/scan_stitch.chains \
  SHARD_OUT=$(SIGNOFF_DIR)/icm_shard_1ghz TOP_OUT=$(SIGNOFF_DIR)/eurydome_icm_1ghz CHECK_DIR=$(GRADE_CHECK_DIR) \
  FLAT_TOP_SDC=$(GRADE_TOP_SDC) UTILIZATION_CEILING=55 \
  xprop_files="$(GRADE_TOP_FILES) $(wildcard rtl/macros/*.sv) $(GRADE_SRC)/tb/icm_xprop_tb.sv"

# sign-off of the grade, beside the other states in make signoff
# The equivalence of a layout is a make of its own after the layout's, because this make has no rule
# for the layout folders' files.
.PHONY: signoff-run-shard-1ghz signoff-run-top-1ghz own-checks-1ghz
signoff-run-shard-1ghz:
	@$(MAKE) --no-print-directory grade-shard
	@$(MAKE) --no-print-directory grade-shard-equiv
	$(call signoff_run,icm_shard_1ghz)
signoff-run-top-1ghz: signoff-run-shard-1ghz
	@$(MAKE) --no-print-directory grade-top
	@$(MAKE) --no-print-directory grade-top-equiv
	$(call signoff_run,eurydome_icm_1ghz)
own-checks-1ghz: signoff-run-top-1ghz
	$(call signoff_step,own-checks-1ghz,own-checks $(grade_check_words))
