# place and route of the icm_shard partition
# PNR (the place-and-route tool) and OPENROAD come from the including Makefile

OPENROAD ?= openroad -exit -no_init
PYTHON ?= python3

# design and inputs
DESIGN_NAME ?= icm_shard
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SYNTH_NETLIST_FILES ?= build/synth/icm_shard/icm_shard.v
SDC_FILE ?= constraints/icm_shard.sdc
RESULTS_DIR ?= build/pnr/icm_shard

# libraries
# Placement is timed at the slow corner alone, the clock tree and every later stage at the slow and
# fast corners. The memories have one typical view, which serves every corner under its derate.
ASAP7_USE_VT ?= RVT LVT SLVT
lib_dir = $(PLATFORM_DIR)/lib/NLDM
vt_tags = $(patsubst %VT,%,$(ASAP7_USE_VT))
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEF = $(foreach tag,$(vt_tags),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
corner_libs = $(foreach vt,$(ASAP7_USE_VT), \
  $(lib_dir)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(lib_dir)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(lib_dir)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(lib_dir)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(lib_dir)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
  $(lib_dir)/fakeram_256x128.lib $(lib_dir)/fakeregfile_64x64.lib
LIB_FILES = $(call corner_libs,SS)
SLOW_LIB_FILES = $(LIB_FILES)
FAST_LIB_FILES = $(call corner_libs,FF)
TYPICAL_LIB_FILES = $(call corner_libs,TT)
DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# floorplan
# Core from the plan until RTL freeze: macros 4 x (16.72 x 84.0) + 4 x (8.36 x 28.0) = 6,554 um2,
# standard cells about 3,900 um2 as routed, so (6,554 + 3,900) / 0.52 = 20,100 um2, which is
# 129.4 x 155.3 um at a height of 1.2 times the width. scripts/outline.py redoes this sum from the
# first full pass's cell area.
CORE_WIDTH ?= 129.438
CORE_HEIGHT ?= 155.25
CORE_MARGIN ?= 1.08
PLACE_SITE ?= asap7sc7p5t
TAP_CELL_NAME ?= TAPCELL_ASAP7_75t_R
MACRO_PLACE_HALO ?= 2.0
# the table SRAMs sit inside the table ways, the context SRAMs in the context store
TABLE_SRAMS ?= *u_way*

# routing
MIN_ROUTING_LAYER ?= M2
MAX_ROUTING_LAYER ?= M6
IO_PLACER_H ?= M4

# scan
# Registers of this name in the two-flop synchronizer are its first stages and stay off the chains.
SYNC_FIRST_STAGE ?= meta

# placement
# The plan reaches 52% as routed, so the placement, before the clock tree and the hold buffers,
# must not be above it.
PLACE_DENSITY ?= 0.62
UTILIZATION_MAX ?= 52
PORT_REGISTER_STRIP ?= 10.0
SLVT_SHARE_MAX ?= 0.28

pnr_env = DESIGN_NAME=$(DESIGN_NAME) PLATFORM_DIR=$(PLATFORM_DIR) \
  SYNTH_NETLIST_FILES=$(SYNTH_NETLIST_FILES) SDC_FILE=$(SDC_FILE) RESULTS_DIR=$(RESULTS_DIR) \
  TECH_LEF="$(TECH_LEF)" SC_LEF="$(SC_LEF)" ADDITIONAL_LEFS="$(ADDITIONAL_LEFS)" \
  LIB_FILES="$(strip $(LIB_FILES))" DONT_USE_CELLS="$(DONT_USE_CELLS)" \
  CORE_WIDTH=$(CORE_WIDTH) CORE_HEIGHT=$(CORE_HEIGHT) CORE_MARGIN=$(CORE_MARGIN) \
  PLACE_SITE=$(PLACE_SITE) TAP_CELL_NAME=$(TAP_CELL_NAME) MACRO_PLACE_HALO=$(MACRO_PLACE_HALO) \
  TABLE_SRAMS='$(TABLE_SRAMS)' \
  MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
  IO_PLACER_H=$(IO_PLACER_H) SYNC_FIRST_STAGE=$(SYNC_FIRST_STAGE) \
  PLACE_DENSITY=$(PLACE_DENSITY) PORT_REGISTER_STRIP=$(PORT_REGISTER_STRIP) \
  SLVT_SHARE_MAX=$(SLVT_SHARE_MAX)

pnr_stage = @echo "place and route: $(1)" && cd $(CURDIR) && mkdir -p $(RESULTS_DIR) && \
  env $(pnr_env) $(PNR) -log $(RESULTS_DIR)/$(1).log flow/$(2).tcl > /dev/null \
  || { tail -20 $(RESULTS_DIR)/$(1).log; exit 1; }

# stages
$(RESULTS_DIR)/1_floorplan.odb: flow/floorplan.tcl flow/load.tcl $(SYNTH_NETLIST_FILES) $(SDC_FILE) flow/flow.mk
	$(call pnr_stage,1_floorplan,floorplan)

$(RESULTS_DIR)/2_pdn.odb: flow/pdn.tcl $(RESULTS_DIR)/1_floorplan.odb
	$(call pnr_stage,2_pdn,pdn)

$(RESULTS_DIR)/3_scan_swap.odb: flow/scan_swap.tcl $(RESULTS_DIR)/2_pdn.odb
	$(call pnr_stage,3_scan_swap,scan_swap)

$(RESULTS_DIR)/4_global_place.odb: flow/global_place.tcl $(RESULTS_DIR)/3_scan_swap.odb
	$(call pnr_stage,4_global_place,global_place)

$(RESULTS_DIR)/5_scan_stitch.odb: flow/scan_stitch.tcl $(RESULTS_DIR)/4_global_place.odb
	$(call pnr_stage,5_scan_stitch,scan_stitch)

$(RESULTS_DIR)/6_place.odb: flow/place.tcl $(RESULTS_DIR)/5_scan_stitch.odb
	$(call pnr_stage,6_place,place)

$(RESULTS_DIR)/6_place.png: flow/image.tcl $(RESULTS_DIR)/6_place.odb
	@echo "placement picture" && cd $(CURDIR) && env $(pnr_env) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -log $(RESULTS_DIR)/6_place_image.log flow/image.tcl > /dev/null \
	  || { tail -20 $(RESULTS_DIR)/6_place_image.log; exit 1; }

doc/figures/icm_shard_placement.png: $(RESULTS_DIR)/6_place.png
	mkdir -p $(@D) && cp $< $@

.PHONY: pnr-floorplan pnr-pdn pnr-scan-swap pnr-global-place pnr-scan-stitch pnr-place pnr-image
pnr-floorplan: $(RESULTS_DIR)/1_floorplan.odb
pnr-pdn: $(RESULTS_DIR)/2_pdn.odb
pnr-scan-swap: $(RESULTS_DIR)/3_scan_swap.odb
pnr-global-place: $(RESULTS_DIR)/4_global_place.odb
pnr-scan-stitch: $(RESULTS_DIR)/5_scan_stitch.odb
pnr-place: $(RESULTS_DIR)/6_place.odb
pnr-image: $(RESULTS_DIR)/6_place.png

# floorplan and scan check on the placed partition
check_floorplan = $(PYTHON) scripts/check_floorplan.py --flow flow/flow.mk --table-pattern '$(TABLE_SRAMS)' \
  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)

.PHONY: check-floorplan check-floorplan-bad
check-floorplan: $(RESULTS_DIR)/6_place.odb
	$(check_floorplan) --def $(RESULTS_DIR)/6_place.def

# The check must reject a placement with a turned macro, a pin off the spine edge and a cell in a halo.
check-floorplan-bad: $(RESULTS_DIR)/6_place.odb
	$(PYTHON) scripts/check_floorplan.py --spoil $(RESULTS_DIR)/6_place.def $(RESULTS_DIR)/6_place_bad.def
	@if $(check_floorplan) --def $(RESULTS_DIR)/6_place_bad.def; then \
	  echo "check_floorplan passed a spoiled placement"; exit 1; \
	else \
	  echo "check_floorplan rejected the spoiled placement, as it must"; \
	fi
