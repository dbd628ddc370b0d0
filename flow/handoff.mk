# hand-off views of both levels in each state: 1.0 frozen, after the late change, release 1.1, the
# 1 GHz grade, release 2.1's base with spare cells, and release 2.2
# Every view is taken from a level's routed database as it stands in its layout folder.

HANDOFF_DIR = build/handoff
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift

# layout folders, the ECO's written by the ECO flow
HANDOFF_SHARD_FROZEN ?= build/pnr/icm_shard
HANDOFF_SHARD_ECO ?= build/eco/pnr/icm_shard
HANDOFF_TOP_FROZEN ?= build/pnr/eurydome_icm
HANDOFF_TOP_ECO ?= build/eco/pnr/eurydome_icm
HANDOFF_SHARD_RING ?= build/ring/pnr/icm_shard
HANDOFF_TOP_RING ?= build/ring/pnr/eurydome_icm
HANDOFF_SHARD_1GHZ ?= build/1ghz/pnr/icm_shard
HANDOFF_TOP_1GHZ ?= build/1ghz/pnr/eurydome_icm
HANDOFF_SHARD_SPARE ?= build/spare/pnr/icm_shard
HANDOFF_TOP_SPARE ?= build/spare/pnr/eurydome_icm
HANDOFF_SHARD_R22 ?= build/r22/pnr/icm_shard
HANDOFF_TOP_R22 ?= build/r22/pnr/eurydome_icm
HANDOFF_SHARD_R23 ?= build/r23/pnr/icm_shard
HANDOFF_TOP_R23 ?= build/r23/pnr/eurydome_icm
HANDOFF_SHARD_R24 ?= build/r24/pnr/icm_shard
HANDOFF_TOP_R24 ?= build/r24/pnr/eurydome_icm

# the targets and scripts that write the copied files, for the manifests
handoff_origin_icm_shard_frozen_db ?= pnr-fill, flow/final.tcl
handoff_origin_icm_shard_frozen_gds ?= pnr-final, scripts/merge_gds.py
handoff_origin_icm_shard_frozen_lef ?= pnr-final, flow/abstract.tcl
handoff_origin_icm_shard_frozen_lib ?= pnr-final, flow/views.tcl
handoff_origin_icm_shard_eco_db ?= eco-route, flow/eco_change.tcl
handoff_origin_icm_shard_eco_gds ?= eco-views, scripts/merge_gds.py
handoff_origin_icm_shard_eco_lef ?= eco-views, flow/abstract.tcl
handoff_origin_icm_shard_eco_lib ?= eco-views, flow/views.tcl
handoff_origin_eurydome_icm_frozen_db ?= pnr-top-final, flow/top_final.tcl
handoff_origin_eurydome_icm_frozen_gds ?= pnr-top-final, scripts/merge_gds.py
handoff_origin_eurydome_icm_eco_db ?= eco-top, flow/top_eco.tcl
handoff_origin_eurydome_icm_eco_gds ?= eco-top, scripts/merge_gds.py
handoff_origin_icm_shard_ring_db ?= ring-route, flow/ring_change.tcl
handoff_origin_icm_shard_ring_gds ?= ring-views, scripts/merge_gds.py
handoff_origin_icm_shard_ring_lef ?= ring-views, flow/abstract.tcl
handoff_origin_icm_shard_ring_lib ?= ring-views, flow/views.tcl
handoff_origin_eurydome_icm_ring_db ?= ring-top, flow/ring_top.tcl
handoff_origin_eurydome_icm_ring_gds ?= ring-top, scripts/merge_gds.py
handoff_origin_icm_shard_1ghz_db ?= grade-shard, flow/final.tcl
handoff_origin_icm_shard_1ghz_gds ?= grade-shard, scripts/merge_gds.py
handoff_origin_icm_shard_1ghz_lef ?= grade-shard, flow/abstract.tcl
handoff_origin_icm_shard_1ghz_lib ?= grade-shard, flow/views.tcl
handoff_origin_eurydome_icm_1ghz_db ?= grade-top, flow/top_final.tcl
handoff_origin_eurydome_icm_1ghz_gds ?= grade-top, scripts/merge_gds.py
handoff_origin_icm_shard_spare_db ?= spare-shard, flow/final.tcl
handoff_origin_icm_shard_spare_gds ?= spare-shard, scripts/merge_gds.py
handoff_origin_icm_shard_spare_lef ?= spare-shard, flow/abstract.tcl
handoff_origin_icm_shard_spare_lib ?= spare-shard, flow/views.tcl
handoff_origin_eurydome_icm_spare_db ?= spare-top, flow/top_final.tcl
handoff_origin_eurydome_icm_spare_gds ?= spare-top, scripts/merge_gds.py
handoff_origin_icm_shard_r22_db ?= r22-shard, flow/final.tcl
handoff_origin_icm_shard_r22_gds ?= r22-shard, scripts/merge_gds.py
handoff_origin_icm_shard_r22_lef ?= r22-shard, flow/abstract.tcl
handoff_origin_icm_shard_r22_lib ?= r22-shard, flow/views.tcl
handoff_origin_eurydome_icm_r22_db ?= r22-top, flow/top_final.tcl
handoff_origin_eurydome_icm_r22_gds ?= r22-top, scripts/merge_gds.py
handoff_origin_icm_shard_r23_db ?= r23-shard, flow/final.tcl
handoff_origin_icm_shard_r23_gds ?= r23-shard, scripts/merge_gds.py
handoff_origin_icm_shard_r23_lef ?= r23-shard, flow/abstract.tcl
handoff_origin_icm_shard_r23_lib ?= r23-shard, flow/views.tcl
handoff_origin_eurydome_icm_r23_db ?= r23-top, flow/top_final.tcl
handoff_origin_eurydome_icm_r23_gds ?= r23-top, scripts/merge_gds.py
handoff_origin_icm_shard_r24_db ?= r24-shard, flow/final.tcl
handoff_origin_icm_shard_r24_gds ?= r24-shard, scripts/merge_gds.py
handoff_origin_icm_shard_r24_lef ?= r24-shard, flow/abstract.tcl
handoff_origin_icm_shard_r24_lib ?= r24-shard, flow/views.tcl
handoff_origin_eurydome_icm_r24_db ?= r24-top, flow/top_final.tcl
handoff_origin_eurydome_icm_r24_gds ?= r24-top, scripts/merge_gds.py

# one session of flow/handoff.tcl: $(1) log, $(2) variables
# SDC_FOR_VIEWS and SIGNOFF_MODE are cleared, so that each step sees only the mode that it is given.
handoff_session = mkdir -p $(dir $(1)) && \
  env -u SDC_FOR_VIEWS -u SIGNOFF_MODE PLATFORM_DIR=$(PLATFORM_DIR) $(2) \
  $(PNR) -log $(1) flow/handoff.tcl > /dev/null || { tail -20 $(1); exit 1; }

# $(1) level, $(2) state, $(3) layout folder, $(4) constraints, $(5) partition's hand-off folder at the top
define handoff_common
$(1)_$(2)_logs = $(HANDOFF_DIR)/logs/$(1)_$(2)
$(1)_$(2)_env = DESIGN_NAME=$(1) HANDOFF_SOURCE=$(3) SDC_FILE=$(4) \
  SLOW_LIB_FILES="$(strip $(SLOW_LIB_FILES)) $(if $(5),$(5)/icm_shard_SS.lib)" \
  TYPICAL_LIB_FILES="$(strip $(TYPICAL_LIB_FILES)) $(if $(5),$(5)/icm_shard_TT.lib)" \
  FAST_LIB_FILES="$(strip $(FAST_LIB_FILES)) $(if $(5),$(5)/icm_shard_FF.lib)"

$(HANDOFF_DIR)/$(1)/$(2)/$(1).odb: $(3)/final.odb
	mkdir -p $$(@D) && cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(2)/$(1).def: $(3)/final.def
	mkdir -p $$(@D) && cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(2)/$(1).gds: $(3)/final.gds
	mkdir -p $$(@D) && cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(2)/$(1).v: $(3)/final.odb flow/handoff.tcl
	@echo "hand-off $(1) $(2): netlist"
	@$$(call handoff_session,$$($(1)_$(2)_logs)/netlist.log,$$($(1)_$(2)_env) HANDOFF_STEP=netlist HANDOFF_OUT=$$@)

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(2)/$(1)_$(corner).spef): \
    $(HANDOFF_DIR)/$(1)/$(2)/$(1)_%.spef: $(3)/final.odb flow/handoff.tcl
	@echo "hand-off $(1) $(2): parasitics $$*"
	@$$(call handoff_session,$$($(1)_$(2)_logs)/spef_$$*.log,$$($(1)_$(2)_env) HANDOFF_STEP=spef HANDOFF_OUT=$$@)

$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(2)/$(1)_$(mode).sdc): \
    $(HANDOFF_DIR)/$(1)/$(2)/$(1)_%.sdc: $(3)/final.odb $(HANDOFF_DIR)/$(1)/$(2)/$(1)_SS.spef $(4) \
    $(if $(5),$(5)/icm_shard_SS.lib) flow/handoff.tcl
	@echo "hand-off $(1) $(2): constraints $$*"
	@$$(call handoff_session,$$($(1)_$(2)_logs)/sdc_$$*.log,$$($(1)_$(2)_env) HANDOFF_STEP=sdc \
	  SIGNOFF_MODE=$$* HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(2)/$(1)_SS.spef HANDOFF_OUT=$$@)
endef

# manifest line: $(1) file, $(2) target, $(3) what wrote it
handoff_line = printf '%-28s %-22s %s\n' '$(1)' '$(2)' '$(3)';
# the same for a copy: $(1) file, $(2) target, $(3) source, $(4) its target and script
handoff_copy_line = $(call handoff_line,$(1),$(2),copy of $(3)$(if $(strip $(4)), ($(strip $(4)))))

handoff_manifest_head = echo "$(1) $(2): hand-off views of the routed database in $(3)"; \
  echo "Times are in ps and capacitances in fF. The kit has one set of extraction rules"; \
  echo "(rcx_patterns.rules), so the SS, TT and FF parasitics are the same extraction."; \
  echo; $(call handoff_line,file,make target,written by)

# partition: $(1) state, $(2) layout folder, $(3) group target, $(4) constraints
define handoff_shard
$(call handoff_common,icm_shard,$(1),$(2),$(4),)

$(HANDOFF_DIR)/icm_shard/$(1)/icm_shard.lef: $(2)/icm_shard.lef
	mkdir -p $$(@D) && cp $$< $$@

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/icm_shard/$(1)/icm_shard_$(corner).lib): \
    $(HANDOFF_DIR)/icm_shard/$(1)/icm_shard_%.lib: $(2)/icm_shard_%.lib
	mkdir -p $$(@D) && cp $$< $$@

# pin budgets: worst setup slack at SS behind each pin in func mode, beside the port delays of the
# func constraints as written for the hand-off
$(HANDOFF_DIR)/logs/icm_shard_$(1)/pin_slack.txt: $(2)/final.odb $(HANDOFF_DIR)/icm_shard/$(1)/icm_shard_SS.spef \
    $(4) flow/handoff.tcl
	@echo "hand-off icm_shard $(1): pin slack"
	@$$(call handoff_session,$$(@D)/pin_slack.log,$$(icm_shard_$(1)_env) HANDOFF_STEP=slack SIGNOFF_MODE=func \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/icm_shard/$(1)/icm_shard_SS.spef HANDOFF_OUT=$$@)

$(HANDOFF_DIR)/icm_shard/$(1)/icm_shard_pin_budgets.csv: $(HANDOFF_DIR)/logs/icm_shard_$(1)/pin_slack.txt \
    $(HANDOFF_DIR)/icm_shard/$(1)/icm_shard_func.sdc scripts/pin_budgets.py
	$(PYTHON) scripts/pin_budgets.py --slack $$< --sdc $(HANDOFF_DIR)/icm_shard/$(1)/icm_shard_func.sdc --out $$@

handoff_shard_$(1)_files = icm_shard.odb icm_shard.def icm_shard.gds icm_shard.lef \
  $(foreach corner,$(HANDOFF_CORNERS),icm_shard_$(corner).lib) icm_shard.v \
  $(foreach corner,$(HANDOFF_CORNERS),icm_shard_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),icm_shard_$(mode).sdc) icm_shard_pin_budgets.csv

$(HANDOFF_DIR)/icm_shard/$(1)/MANIFEST.txt: $$(addprefix $(HANDOFF_DIR)/icm_shard/$(1)/,$$(handoff_shard_$(1)_files))
	@{ $(call handoff_manifest_head,icm_shard,$(1),$(2)) \
	  $(call handoff_copy_line,icm_shard.odb,$(3),$(2)/final.odb,$(handoff_origin_icm_shard_$(1)_db)) \
	  $(call handoff_copy_line,icm_shard.def,$(3),$(2)/final.def,$(handoff_origin_icm_shard_$(1)_db)) \
	  $(call handoff_copy_line,icm_shard.gds,$(3),$(2)/final.gds,$(handoff_origin_icm_shard_$(1)_gds)) \
	  $(call handoff_copy_line,icm_shard.lef,$(3),$(2)/icm_shard.lef,$(handoff_origin_icm_shard_$(1)_lef)) \
	  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_copy_line,icm_shard_$(corner).lib,$(3),$(2)/icm_shard_$(corner).lib,$(handoff_origin_icm_shard_$(1)_lib))) \
	  $(call handoff_line,icm_shard.v,$(3),flow/handoff.tcl step netlist (no tap or fill cells)) \
	  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_line,icm_shard_$(corner).spef,$(3),flow/handoff.tcl step spef)) \
	  $(foreach mode,$(HANDOFF_MODES),$(call handoff_line,icm_shard_$(mode).sdc,$(3),flow/handoff.tcl step sdc (SIGNOFF_MODE=$(mode)))) \
	  $(call handoff_line,icm_shard_pin_budgets.csv,$(3),flow/handoff.tcl step slack and scripts/pin_budgets.py) \
	} > $$@
	@echo "hand-off icm_shard $(1): $$(@D)"

.PHONY: $(3)
$(3): $(HANDOFF_DIR)/icm_shard/$(1)/MANIFEST.txt
endef

# top: $(1) state, $(2) layout folder, $(3) group target, $(4) constraints
define handoff_top
$(call handoff_common,eurydome_icm,$(1),$(2),$(4),$(HANDOFF_DIR)/icm_shard/$(1))

$(HANDOFF_DIR)/eurydome_icm/$(1)/eurydome_icm.lef: $(2)/final.odb flow/handoff.tcl
	@echo "hand-off eurydome_icm $(1): abstract"
	@$$(call handoff_session,$$(eurydome_icm_$(1)_logs)/lef.log,$$(eurydome_icm_$(1)_env) HANDOFF_STEP=lef HANDOFF_OUT=$$@)

# Each corner's model is written in a session of its own with the partition's view of that corner.
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/eurydome_icm/$(1)/eurydome_icm_$(corner).lib): \
    $(HANDOFF_DIR)/eurydome_icm/$(1)/eurydome_icm_%.lib: $(2)/final.odb $(HANDOFF_DIR)/eurydome_icm/$(1)/eurydome_icm_%.spef \
    $(HANDOFF_DIR)/icm_shard/$(1)/icm_shard_%.lib $(4) flow/handoff.tcl
	@echo "hand-off eurydome_icm $(1): timing model $$*"
	@$$(call handoff_session,$$(eurydome_icm_$(1)_logs)/lib_$$*.log,$$(eurydome_icm_$(1)_env) HANDOFF_STEP=lib \
	  VIEW_CORNER=$$(view_corner_$$*) HANDOFF_SPEF=$(HANDOFF_DIR)/eurydome_icm/$(1)/eurydome_icm_$$*.spef HANDOFF_OUT=$$@)

handoff_top_$(1)_files = eurydome_icm.odb eurydome_icm.def eurydome_icm.gds eurydome_icm.lef \
  $(foreach corner,$(HANDOFF_CORNERS),eurydome_icm_$(corner).lib) eurydome_icm.v \
  $(foreach corner,$(HANDOFF_CORNERS),eurydome_icm_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),eurydome_icm_$(mode).sdc)

$(HANDOFF_DIR)/eurydome_icm/$(1)/MANIFEST.txt: $$(addprefix $(HANDOFF_DIR)/eurydome_icm/$(1)/,$$(handoff_top_$(1)_files))
	@{ $(call handoff_manifest_head,eurydome_icm,$(1),$(2)) \
	  $(call handoff_copy_line,eurydome_icm.odb,$(3),$(2)/final.odb,$(handoff_origin_eurydome_icm_$(1)_db)) \
	  $(call handoff_copy_line,eurydome_icm.def,$(3),$(2)/final.def,$(handoff_origin_eurydome_icm_$(1)_db)) \
	  $(call handoff_copy_line,eurydome_icm.gds,$(3),$(2)/final.gds,$(handoff_origin_eurydome_icm_$(1)_gds)) \
	  $(call handoff_line,eurydome_icm.lef,$(3),flow/handoff.tcl step lef) \
	  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_line,eurydome_icm_$(corner).lib,$(3),flow/handoff.tcl step lib with icm_shard_$(corner).lib)) \
	  $(call handoff_line,eurydome_icm.v,$(3),flow/handoff.tcl step netlist (no tap or fill cells)) \
	  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_line,eurydome_icm_$(corner).spef,$(3),flow/handoff.tcl step spef)) \
	  $(foreach mode,$(HANDOFF_MODES),$(call handoff_line,eurydome_icm_$(mode).sdc,$(3),flow/handoff.tcl step sdc (SIGNOFF_MODE=$(mode)))) \
	  echo; echo "The partition's views of the same state are in ../../icm_shard/$(1)."; \
	} > $$@
	@echo "hand-off eurydome_icm $(1): $$(@D)"

.PHONY: $(3)
$(3): $(HANDOFF_DIR)/eurydome_icm/$(1)/MANIFEST.txt
endef

$(eval $(call handoff_shard,frozen,$(HANDOFF_SHARD_FROZEN),handoff-shard-frozen,constraints/icm_shard.sdc))
$(eval $(call handoff_shard,eco,$(HANDOFF_SHARD_ECO),handoff-shard-eco,constraints/icm_shard.sdc))
$(eval $(call handoff_top,frozen,$(HANDOFF_TOP_FROZEN),handoff-top-frozen,constraints/eurydome_icm.sdc))
$(eval $(call handoff_top,eco,$(HANDOFF_TOP_ECO),handoff-top-eco,constraints/eurydome_icm.sdc))
$(eval $(call handoff_shard,ring,$(HANDOFF_SHARD_RING),handoff-shard-ring,constraints/icm_shard.sdc))
$(eval $(call handoff_top,ring,$(HANDOFF_TOP_RING),handoff-top-ring,constraints/eurydome_icm.sdc))
$(eval $(call handoff_shard,1ghz,$(HANDOFF_SHARD_1GHZ),handoff-shard-1ghz,constraints/icm_shard_1ghz.sdc))
$(eval $(call handoff_top,1ghz,$(HANDOFF_TOP_1GHZ),handoff-top-1ghz,constraints/eurydome_icm_1ghz.sdc))
$(eval $(call handoff_shard,spare,$(HANDOFF_SHARD_SPARE),handoff-shard-spare,constraints/icm_shard_spare.sdc))
$(eval $(call handoff_top,spare,$(HANDOFF_TOP_SPARE),handoff-top-spare,constraints/eurydome_icm_spare.sdc))
$(eval $(call handoff_shard,r22,$(HANDOFF_SHARD_R22),handoff-shard-r22,constraints/icm_shard_r22.sdc))
$(eval $(call handoff_top,r22,$(HANDOFF_TOP_R22),handoff-top-r22,constraints/eurydome_icm_r22.sdc))
$(eval $(call handoff_shard,r23,$(HANDOFF_SHARD_R23),handoff-shard-r23,constraints/icm_shard_r23.sdc))
$(eval $(call handoff_top,r23,$(HANDOFF_TOP_R23),handoff-top-r23,constraints/eurydome_icm_r23.sdc))
$(eval $(call handoff_shard,r24,$(HANDOFF_SHARD_R24),handoff-shard-r24,constraints/icm_shard_r24.sdc))
$(eval $(call handoff_top,r24,$(HANDOFF_TOP_R24),handoff-top-r24,constraints/eurydome_icm_r24.sdc))

.PHONY: handoff handoff-frozen handoff-eco handoff-ring handoff-1ghz handoff-spare handoff-r22 handoff-r23 handoff-r24
handoff-frozen: handoff-shard-frozen handoff-top-frozen
handoff-eco: handoff-shard-eco handoff-top-eco
handoff-ring: handoff-shard-ring handoff-top-ring
handoff-1ghz: handoff-shard-1ghz handoff-top-1ghz
handoff-spare: handoff-shard-spare handoff-top-spare
handoff-r22: handoff-shard-r22 handoff-top-r22
handoff-r23: handoff-shard-r23 handoff-top-r23
handoff-r24: handoff-shard-r24 handoff-top-r24
handoff: handoff-frozen handoff-eco handoff-ring handoff-1ghz handoff-spare handoff-r22 handoff-r23 handoff-r24
