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
# Outline fixed at RTL freeze from the routed cell area of the first full pass (3,544 um2) and the
# macros (6,554 um2): (3,544 + 6,554) / 0.52 = 19,420 um2, which is 127.2 x 152.6 um at a height of
# 1.2 times the width. scripts/outline.py does this sum and snaps it to sites and rows.
CORE_WIDTH ?= 127.224
CORE_HEIGHT ?= 152.55
CORE_MARGIN ?= 1.08
# The outline goal of the specification, on the die with its margin, and the aspect it derives from.
OUTLINE_AREA_MIN ?= 19500
OUTLINE_AREA_MAX ?= 20100
OUTLINE_ASPECT ?= 1.2
PLACE_SITE ?= asap7sc7p5t
TAP_CELL_NAME ?= TAPCELL_ASAP7_75t_R
MACRO_PLACE_HALO ?= 2.0
# the table SRAMs sit inside the table ways, the context SRAMs in the context store
TABLE_SRAMS ?= *u_way*

# routing
MIN_ROUTING_LAYER ?= M2
MAX_ROUTING_LAYER ?= M6
MIN_CLOCK_ROUTING_LAYER ?= M4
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

# clock tree
# The tree is built of LVT buffers, which keeps insertion within the partition's 320 ps.
CLOCK_WIRE_LAYER ?= M5
CTS_ROOT_BUFFER ?= BUFx12f_ASAP7_75t_L
CTS_BUFFERS ?= BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
CTS_MACRO_BUFFER ?= BUFx12f_ASAP7_75t_L
CTS_CLUSTER_SIZE ?= 24
CTS_CLUSTER_DIAMETER ?= 40

# timing repair, in ps
PORT_BUFFER ?= BUFx2_ASAP7_75t_R
# Hold keeps 10 ps in hand inside the partition, because flat timing across both levels reads hold
# a few ps worse than the partition alone.
SETUP_SLACK_MARGIN ?= 5
HOLD_SLACK_MARGIN ?= 10

# routing and fill
# FINAL_SOURCE names the routed database that is filled and handed off: 10_route, or 11_eco once
# the ECO stage has repaired it.
ROUTING_LAYER_ADJUSTMENT ?= 0.25
FINAL_SOURCE ?= 10_route
FILL_CELLS ?= $(foreach tag,$(vt_tags),FILLER_ASAP7_75t_$(tag) FILLERxp5_ASAP7_75t_$(tag))

pnr_env = DESIGN_NAME=$(DESIGN_NAME) PLATFORM_DIR=$(PLATFORM_DIR) \
  SYNTH_NETLIST_FILES=$(SYNTH_NETLIST_FILES) SDC_FILE=$(SDC_FILE) RESULTS_DIR=$(RESULTS_DIR) \
  TECH_LEF="$(TECH_LEF)" SC_LEF="$(SC_LEF)" ADDITIONAL_LEFS="$(ADDITIONAL_LEFS)" \
  LIB_FILES="$(strip $(LIB_FILES))" DONT_USE_CELLS="$(DONT_USE_CELLS)" \
  SLOW_LIB_FILES="$(strip $(SLOW_LIB_FILES))" FAST_LIB_FILES="$(strip $(FAST_LIB_FILES))" \
  TYPICAL_LIB_FILES="$(strip $(TYPICAL_LIB_FILES))" \
  CORE_WIDTH=$(CORE_WIDTH) CORE_HEIGHT=$(CORE_HEIGHT) CORE_MARGIN=$(CORE_MARGIN) \
  PLACE_SITE=$(PLACE_SITE) TAP_CELL_NAME=$(TAP_CELL_NAME) MACRO_PLACE_HALO=$(MACRO_PLACE_HALO) \
  TABLE_SRAMS='$(TABLE_SRAMS)' \
  MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
  MIN_CLOCK_ROUTING_LAYER=$(MIN_CLOCK_ROUTING_LAYER) \
  IO_PLACER_H=$(IO_PLACER_H) SYNC_FIRST_STAGE=$(SYNC_FIRST_STAGE) \
  PLACE_DENSITY=$(PLACE_DENSITY) PORT_REGISTER_STRIP=$(PORT_REGISTER_STRIP) \
  SLVT_SHARE_MAX=$(SLVT_SHARE_MAX) \
  CLOCK_WIRE_LAYER=$(CLOCK_WIRE_LAYER) CTS_ROOT_BUFFER=$(CTS_ROOT_BUFFER) \
  CTS_BUFFERS="$(CTS_BUFFERS)" CTS_MACRO_BUFFER=$(CTS_MACRO_BUFFER) CTS_CLUSTER_SIZE=$(CTS_CLUSTER_SIZE) \
  CTS_CLUSTER_DIAMETER=$(CTS_CLUSTER_DIAMETER) CTS_ARGS="$(CTS_ARGS)" \
  SETUP_SLACK_MARGIN=$(SETUP_SLACK_MARGIN) HOLD_SLACK_MARGIN=$(HOLD_SLACK_MARGIN) \
  ROUTING_LAYER_ADJUSTMENT=$(ROUTING_LAYER_ADJUSTMENT) FILL_CELLS="$(FILL_CELLS)" \
  PORT_BUFFER=$(PORT_BUFFER) FINAL_SOURCE=$(FINAL_SOURCE) ECO_SOURCE=10_route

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

$(RESULTS_DIR)/7_cts.odb: flow/cts.tcl $(RESULTS_DIR)/6_place.odb
	$(call pnr_stage,7_cts,cts)

$(RESULTS_DIR)/8_repair.odb: flow/repair.tcl $(RESULTS_DIR)/7_cts.odb
	$(call pnr_stage,8_repair,repair)

$(RESULTS_DIR)/9_global_route.odb: flow/global_route.tcl $(RESULTS_DIR)/8_repair.odb
	$(call pnr_stage,9_global_route,global_route)

$(RESULTS_DIR)/10_route.odb: flow/detail_route.tcl $(RESULTS_DIR)/9_global_route.odb
	$(call pnr_stage,10_route,detail_route)

# ECO on the routed database, timed on its own extraction
$(RESULTS_DIR)/10_route.spef: flow/parasitics.tcl $(RESULTS_DIR)/10_route.odb
	$(call pnr_stage,10_route_parasitics,parasitics)

$(RESULTS_DIR)/11_eco.odb: flow/eco.tcl $(RESULTS_DIR)/10_route.spef
	$(call pnr_stage,11_eco,eco)

$(RESULTS_DIR)/final.odb: flow/final.tcl $(RESULTS_DIR)/$(FINAL_SOURCE).odb
	$(call pnr_stage,final,final)

# hand-off views: GDS, LEF abstract and one Liberty view a corner
# The views read the constraints without their driving cells, because the model would count the
# clock port's driver into every arc.
KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_FILES = $(foreach tag,$(vt_tags),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
# The memories have no layout in the platform and stay empty cells in the GDS.
GDS_ALLOW_EMPTY = fake.*
PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),python3)

$(RESULTS_DIR)/final.def $(RESULTS_DIR)/final.spef: $(RESULTS_DIR)/final.odb
	@test -e $@

# picture of the routed partition
$(RESULTS_DIR)/final.png: flow/image.tcl $(RESULTS_DIR)/final.def
	@echo "partition picture" && cd $(CURDIR) && env $(pnr_env) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -log $(RESULTS_DIR)/final_image.log flow/image.tcl > /dev/null \
	  || { tail -20 $(RESULTS_DIR)/final_image.log; exit 1; }

doc/figures/icm_shard_layout.png: $(RESULTS_DIR)/final.png
	mkdir -p $(@D) && cp $< $@

$(RESULTS_DIR)/final.gds: scripts/merge_gds.py $(RESULTS_DIR)/final.def
	@echo "GDS merge"
	$(PYTHON_KLAYOUT) scripts/merge_gds.py --def $(RESULTS_DIR)/final.def --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --gds $(GDS_FILES) --allow-empty '$(GDS_ALLOW_EMPTY)' \
	  --out $@ > $(RESULTS_DIR)/final_gds.log 2>&1 || { tail -20 $(RESULTS_DIR)/final_gds.log; exit 1; }

$(RESULTS_DIR)/$(DESIGN_NAME).lef: flow/abstract.tcl $(RESULTS_DIR)/final.odb
	$(call pnr_stage,abstract,abstract)

view_corner_SS = slow
view_corner_TT = typical
view_corner_FF = fast
$(RESULTS_DIR)/$(DESIGN_NAME)_%.lib: flow/views.tcl $(RESULTS_DIR)/final.odb $(RESULTS_DIR)/final.spef $(SDC_FILE)
	@echo "place and route: view $*" && cd $(CURDIR) && \
	  env $(pnr_env) VIEW_CORNER=$(view_corner_$*) VIEW_TAG=$* SDC_FOR_VIEWS=1 \
	  $(PNR) -log $(RESULTS_DIR)/view_$*.log flow/views.tcl > /dev/null \
	  || { tail -20 $(RESULTS_DIR)/view_$*.log; exit 1; }

pnr_views = $(RESULTS_DIR)/final.gds $(RESULTS_DIR)/$(DESIGN_NAME).lef \
  $(foreach tag,SS TT FF,$(RESULTS_DIR)/$(DESIGN_NAME)_$(tag).lib)

.PHONY: pnr-floorplan pnr-pdn pnr-scan-swap pnr-global-place pnr-scan-stitch pnr-place pnr-cts pnr-repair pnr-global-route pnr-route pnr-eco pnr-fill pnr-final pnr-image
pnr-floorplan: $(RESULTS_DIR)/1_floorplan.odb
pnr-pdn: $(RESULTS_DIR)/2_pdn.odb
pnr-scan-swap: $(RESULTS_DIR)/3_scan_swap.odb
pnr-global-place: $(RESULTS_DIR)/4_global_place.odb
pnr-scan-stitch: $(RESULTS_DIR)/5_scan_stitch.odb
pnr-place: $(RESULTS_DIR)/6_place.odb
pnr-cts: $(RESULTS_DIR)/7_cts.odb
pnr-repair: $(RESULTS_DIR)/8_repair.odb
pnr-global-route: $(RESULTS_DIR)/9_global_route.odb
pnr-route: $(RESULTS_DIR)/10_route.odb
pnr-eco: $(RESULTS_DIR)/11_eco.odb
pnr-fill: $(RESULTS_DIR)/final.odb
pnr-final: $(pnr_views)
pnr-image: $(RESULTS_DIR)/final.png

# floorplan and scan check on the placed partition
check_floorplan = $(PYTHON) scripts/check_floorplan.py --flow flow/flow.mk --top-flow flow/top.mk \
  --table-pattern '$(TABLE_SRAMS)' \
  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)

.PHONY: check-floorplan check-floorplan-bad
check-floorplan: $(RESULTS_DIR)/6_place.odb
	$(check_floorplan) --def $(RESULTS_DIR)/6_place.def

# The check must reject a placement with a taller die, a turned macro, a pin off the spine edge and a
# cell in a halo.
check-floorplan-bad: $(RESULTS_DIR)/6_place.odb
	$(PYTHON) scripts/check_floorplan.py --spoil $(RESULTS_DIR)/6_place.def $(RESULTS_DIR)/6_place_bad.def
	@if $(check_floorplan) --def $(RESULTS_DIR)/6_place_bad.def; then \
	  echo "check_floorplan passed a spoiled placement"; exit 1; \
	else \
	  echo "check_floorplan rejected the spoiled placement, as it must"; \
	fi
