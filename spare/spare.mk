# release 2.1: the 1 GHz grade with spare cells, the base of metal-only changes
# Both levels are laid out again from the grade's netlists, with spare cell groups added after global
# placement and scan_en timed at the shift rate. Release 2.0 and the states before it stay as they are.

SPARE_DIR = build/spare
SPARE_SHARD_SDC = constraints/icm_shard_spare.sdc
SPARE_TOP_SDC = constraints/eurydome_icm_spare.sdc
SPARE_RESULTS_DIR = $(SPARE_DIR)/pnr/icm_shard
SPARE_TOP_RESULTS_DIR = $(SPARE_DIR)/pnr/eurydome_icm

# groups
# Each group holds the cells of a small fix: two-input gates for an enable or a clear on a few bits,
# AO22, AOI22 and OAI22 for a 2:1 select, inverters, a buffer for hold or a long wire, and one
# register. The plan derives the mix, the pitch and the reach.
SPARE_GROUP = INVx1_ASAP7_75t_R 2 inv BUFx2_ASAP7_75t_R 1 buf NAND2x1_ASAP7_75t_R 1 nand2_ \
  NOR2x1_ASAP7_75t_R 1 nor2_ AND2x2_ASAP7_75t_R 2 and2_ OR2x2_ASAP7_75t_R 1 or2_ \
  AO22x1_ASAP7_75t_R 1 ao22_ AOI22x1_ASAP7_75t_R 1 aoi22_ OAI22x1_ASAP7_75t_R 1 oai22_ SDFHx1_ASAP7_75t_R 1 flop
SPARE_TIE = TIELOx1_ASAP7_75t_R
SPARE_REACH = 25
SPARE_SHARD_PITCH = 20
SPARE_TOP_PITCH = 20

spare_shard_settings = FINAL_SOURCE=11_eco
spare_top_settings =
spare_words = SPARE_GROUP="$(SPARE_GROUP)" SPARE_TIE=$(SPARE_TIE) SPARE_REACH=$(SPARE_REACH) SPARE_CLOCK=clk \
  STITCH_SOURCE=4_spare_cells

$(eval $(call content_stamp,$(call stamp,spare_shard_settings),/dev/null,$(spare_shard_settings) $(spare_words) $(SPARE_SHARD_PITCH)))
$(eval $(call content_stamp,$(call stamp,spare_top_settings),/dev/null,$(spare_top_settings) $(spare_words) $(SPARE_TOP_PITCH)))

spare_flow = $(MAKE) --no-print-directory SPARE_LAYOUT=1 \
  RESULTS_DIR=$(SPARE_RESULTS_DIR) SYNTH_NETLIST_FILES=$(GRADE_SHARD_NETLIST) SDC_FILE=$(SPARE_SHARD_SDC) \
  TOP_RESULTS_DIR=$(SPARE_TOP_RESULTS_DIR) TOP_SYNTH_NETLIST=$(GRADE_TOP_NETLIST) TOP_SDC_FILE=$(SPARE_TOP_SDC) \
  SHARD_VIEWS=$(SPARE_RESULTS_DIR) $(spare_shard_settings) $(spare_top_settings)

ifdef SPARE_LAYOUT
$(RESULTS_DIR)/1_floorplan.odb: $(call stamp,spare_shard_settings)
$(TOP_RESULTS_DIR)/1_floorplan.odb: $(call stamp,spare_top_settings)
pnr_env += $(spare_words) SPARE_PITCH=$(SPARE_SHARD_PITCH)
top_env += $(spare_words) SPARE_PITCH=$(SPARE_TOP_PITCH)

$(RESULTS_DIR)/4_spare_cells.odb: flow/spare_cells.tcl $(RESULTS_DIR)/4_global_place.odb
	$(call pnr_stage,4_spare_cells,spare_cells)
$(RESULTS_DIR)/5_scan_stitch.odb: $(RESULTS_DIR)/4_spare_cells.odb

$(TOP_RESULTS_DIR)/4_spare_cells.odb: flow/spare_cells.tcl $(TOP_RESULTS_DIR)/4_global_place.odb
	$(call top_stage,4_spare_cells,spare_cells)
$(TOP_RESULTS_DIR)/5_scan_stitch.odb: $(TOP_RESULTS_DIR)/4_spare_cells.odb
endif

.PHONY: spare-place spare-cts spare-global-route spare-route spare-shard spare-top-place spare-top
spare-place spare-cts spare-global-route spare-route spare-shard: $(GRADE_SHARD_NETLIST) $(call stamp,spare_shard_settings)
	$(spare_flow) $(patsubst spare-%,pnr-%,$(subst spare-shard,spare-final,$@))
spare-top-place spare-top: $(GRADE_TOP_NETLIST) $(call stamp,spare_top_settings) spare-shard
	$(spare_flow) $(if $(filter spare-top,$@),pnr-top-final,pnr-top-place)

# equivalence of each level's layout with the grade's RTL
# The spares are outside every cone of the function: their gates drive nothing, and the flops take
# their own QN only through the scan input, which the check holds off.
$(eval $(call content_stamp,$(call stamp,eq_spare_icm_shard),$(GRADE_SHARD_FILES) $(GRADE_SHARD_NETLIST) \
  tools/equivalence/job.py tools/equivalence/netlist.tcl,))
$(eval $(call content_stamp,$(call stamp,eq_spare_eurydome_icm),$(GRADE_TOP_FILES) $(GRADE_TOP_NETLIST) \
  tools/equivalence/job.py tools/equivalence/netlist.tcl,))

$(SPARE_DIR)/equiv/icm_shard/pass: $(call stamp,eq_spare_icm_shard) $(SPARE_RESULTS_DIR)/final.odb
	$(call layout_netlist,$(SPARE_RESULTS_DIR)/final.odb,$(SPARE_DIR)/equiv_netlist/icm_shard.v)
	$(call equivalence,icm_shard,$(GRADE_SHARD_FILES),$(SPARE_DIR)/equiv_netlist/icm_shard.v,$(@D),$(eq_clocks),--scan --hints $(GRADE_DIR)/synth/icm_shard/stages,$(ASAP7_USE_VT))
	touch $@

$(SPARE_DIR)/equiv/eurydome_icm/pass: $(call stamp,eq_spare_eurydome_icm) $(SPARE_TOP_RESULTS_DIR)/final.odb
	$(call layout_netlist,$(SPARE_TOP_RESULTS_DIR)/final.odb,$(SPARE_DIR)/equiv_netlist/eurydome_icm.v)
	$(call equivalence,eurydome_icm,$(GRADE_TOP_FILES),$(SPARE_DIR)/equiv_netlist/eurydome_icm.v,$(@D),$(eq_clocks),--scan --hints $(GRADE_DIR)/synth/eurydome_icm/stages,$(ASAP7_USE_VT),icm_shard)
	touch $@

.PHONY: spare-equiv spare-shard-equiv spare-top-equiv
spare-shard-equiv: $(SPARE_DIR)/equiv/icm_shard/pass
spare-top-equiv: $(SPARE_DIR)/equiv/eurydome_icm/pass
spare-equiv: spare-shard-equiv spare-top-equiv

# own checks on the base's layouts and its sign-off runs
# The spare flops are on the chains, so the scan check counts them like every register.
SPARE_CHECK_DIR = build/checks-spare
spare_check_words = SHARD_FINAL_DEF=$(SPARE_RESULTS_DIR)/final.def TOP_FINAL_DEF=$(SPARE_TOP_RESULTS_DIR)/final.def \
  SHARD_FINAL_ODB=$(SPARE_RESULTS_DIR)/final.odb TOP_FINAL_ODB=$(SPARE_TOP_RESULTS_DIR)/final.odb \
  SHARD_LEF=$(SPARE_RESULTS_DIR)/icm_shard.lef SCAN_CHAINS=$(SPARE_RESULTS_DIR)/7_cts.chains \
  TOP_SCAN_CHAINS=$(SPARE_TOP_RESULTS_DIR)/scan_stitch.chains \
  SHARD_OUT=$(SIGNOFF_DIR)/icm_shard_spare TOP_OUT=$(SIGNOFF_DIR)/eurydome_icm_spare CHECK_DIR=$(SPARE_CHECK_DIR) \
  FLAT_TOP_SDC=$(SPARE_TOP_SDC) UTILIZATION_CEILING=55 \
  xprop_files="$(GRADE_TOP_FILES) $(wildcard rtl/macros/*.sv) $(GRADE_SRC)/tb/icm_xprop_tb.sv"

# sign-off of the base, beside the other states in make signoff
# The top's layout starts as soon as the partition's views exist, while the partition's sign-off runs.
.PHONY: spare-shard-views signoff-run-shard-spare signoff-run-top-spare own-checks-spare
spare-shard-views:
	@$(MAKE) --no-print-directory spare-shard

# Both the grade's and the base's layouts start from the grade's netlists, so this make writes them
# once before either sub-make starts.
signoff-run-shard-1ghz spare-shard-views: grade-synth
signoff-run-shard-spare: spare-shard-views
	@$(MAKE) --no-print-directory spare-shard-equiv
	$(call signoff_run,icm_shard_spare)
# The top's level check reads the partition's finished run, so only the top's layout goes ahead of it.
.PHONY: spare-top-layout
spare-top-layout: spare-shard-views
	@$(MAKE) --no-print-directory spare-top
	@$(MAKE) --no-print-directory spare-top-equiv
signoff-run-top-spare: spare-top-layout signoff-run-shard-spare
	$(call signoff_run,eurydome_icm_spare)
own-checks-spare: signoff-run-shard-spare signoff-run-top-spare
	$(call signoff_step,own-checks-spare,own-checks $(spare_check_words))

signoff-levels: signoff-run-shard-spare signoff-run-top-spare own-checks-spare
signoff_results += icm_shard_spare eurydome_icm_spare own-checks-spare
