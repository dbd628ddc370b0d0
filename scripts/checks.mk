# sign-off checks of the project's own, beside the sign-off command's

CHECK_DIR = build/checks
SIGNOFF_DIR = build/signoff
SHARD_OUT = $(SIGNOFF_DIR)/icm_shard
TOP_OUT = $(SIGNOFF_DIR)/eurydome_icm
SHARD_FINAL_DEF = $(RESULTS_DIR)/final.def
TOP_FINAL_DEF = $(TOP_RESULTS_DIR)/final.def
SHARD_FINAL_ODB = $(RESULTS_DIR)/final.odb
TOP_FINAL_ODB = $(TOP_RESULTS_DIR)/final.odb
SHARD_LEF = $(RESULTS_DIR)/icm_shard.lef
PARTITION_INSTANCES = u_shard0 u_shard1 u_shard2 u_shard3
asap7_dir = $(FLOW_HOME)/platforms/asap7

own_checks = check-flat-timing check-clock-insertion check-vt-share check-utilization check-scan check-xprop
.PHONY: own-checks $(own_checks) $(addsuffix -bad,$(own_checks))
own-checks: $(own_checks) $(addsuffix -bad,$(own_checks))

# Each check has a twin ending in -bad, which runs it on a spoiled copy of its input and passes only
# when the check fails there: $(1) the check's command, $(2) what it was given.
expect_failure = if $(1); then echo "$(2) passed, so the check is broken"; exit 1; \
  else echo "$(2) rejected, as it must be"; fi

# flat timing of both levels
# One session for each mode and corner, on the top's final netlist with the partition's linked into
# every instance, each level with its own extracted parasitics.
FLAT_MODES = func shift
FLAT_CORNERS = SS FF
FLAT_TOP_SDC = constraints/eurydome_icm.sdc
INSERTION_MAX_PS = 595
SKEW_MAX_PS = 100
flat_libs = $(foreach vt,RVT LVT SLVT,$(foreach part,AO_$(vt)_$(1)_nldm_211120.lib.gz \
  INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(1)_nldm_220123.lib,$(asap7_dir)/lib/NLDM/asap7sc7p5t_$(part))) \
  $(asap7_dir)/lib/NLDM/fakeram_256x128.lib $(asap7_dir)/lib/NLDM/fakeregfile_64x64.lib
flat_netlists = $(TOP_OUT)/layout/final.v $(SHARD_OUT)/layout/final.v
# $(1) mode, $(2) corner, $(3) the partition's parasitics
flat_variables = FLAT_LIBS="$(strip $(call flat_libs,$(2)))" FLAT_NETLISTS="$(flat_netlists)" \
  FLAT_TOP=eurydome_icm FLAT_INSTANCES="$(PARTITION_INSTANCES)" FLAT_TOP_SPEF=$(TOP_OUT)/parasitics/$(2).spef \
  FLAT_PARTITION_SPEF=$(3) FLAT_SDC=$(FLAT_TOP_SDC) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_CLOCK=clk \
  FLAT_TYPICAL_ONLY="fakeram_256x128 fakeregfile_64x64"
flat_inputs = $(flat_netlists) $(FLAT_TOP_SDC) scripts/flat_timing.tcl

define flat_rule
$(CHECK_DIR)/flat/$(1)_$(2).txt: $(flat_inputs) $(TOP_OUT)/parasitics/$(2).spef $(SHARD_OUT)/parasitics/$(2).spef
	$$(call flat_session,$$@,$$(call flat_variables,$(1),$(2),$(SHARD_OUT)/parasitics/$(2).spef))
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_rule,$(mode),$(corner)))))
flat_reports = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(CHECK_DIR)/flat/$(mode)_$(corner).txt))

check_flat = $(PYTHON) scripts/check_flat.py --insertion-max $(INSERTION_MAX_PS) --skew-max $(SKEW_MAX_PS)

check-flat-timing: $(flat_reports)
	$(check_flat) --folder $(CHECK_DIR)/flat --modes $(FLAT_MODES) --corners $(FLAT_CORNERS)

check-clock-insertion: $(CHECK_DIR)/flat/func_SS.txt
	$(check_flat) --folder $(CHECK_DIR)/flat --modes func --corners SS --clocks

# The spoiled input is the partition's slow-corner SPEF with every capacitance twenty times larger.
$(CHECK_DIR)/flat_bad/icm_shard_SS.spef: $(SHARD_OUT)/parasitics/SS.spef
	mkdir -p $(@D)
	sed 's/^\*C_UNIT .*/*C_UNIT 20 PF/' $< > $@

$(CHECK_DIR)/flat_bad/func_SS.txt: $(flat_inputs) $(TOP_OUT)/parasitics/SS.spef $(CHECK_DIR)/flat_bad/icm_shard_SS.spef
	$(call flat_session,$@,$(call flat_variables,func,SS,$(CHECK_DIR)/flat_bad/icm_shard_SS.spef))

check-flat-timing-bad: $(CHECK_DIR)/flat_bad/func_SS.txt
	@$(call expect_failure,$(check_flat) --folder $(CHECK_DIR)/flat_bad --modes func --corners SS,a partition with twenty times its capacitance)

check-clock-insertion-bad: $(CHECK_DIR)/flat_bad/func_SS.txt
	@$(call expect_failure,$(check_flat) --folder $(CHECK_DIR)/flat_bad --modes func --corners SS --clocks,a partition with twenty times its capacitance)

# SLVT share at each level
SLVT_PERCENT_MAX = 28
check_vt_share = $(PYTHON) scripts/check_vt_share.py --limit $(SLVT_PERCENT_MAX)

check-vt-share:
	$(check_vt_share) --def icm_shard=$(SHARD_FINAL_DEF) eurydome_icm=$(TOP_FINAL_DEF)

check-vt-share-bad:
	mkdir -p $(CHECK_DIR)/vt_bad
	$(check_vt_share) --spoil $(SHARD_FINAL_DEF) $(CHECK_DIR)/vt_bad/icm_shard.def
	@$(call expect_failure,$(check_vt_share) --def icm_shard=$(CHECK_DIR)/vt_bad/icm_shard.def,a partition with half its cells in SLVT)

# partition utilization and the channels between the partitions of a pair
UTILIZATION_TARGET = 52
UTILIZATION_TOLERANCE = 2
CHANNEL_MAX_UM = 10
layout_lefs = $(foreach vt,R L SL,$(asap7_dir)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(asap7_dir)/lef/fakeram_256x128.lef $(asap7_dir)/lef/fakeregfile_64x64.lef
# UTILIZATION_CEILING, when set, replaces the band around the target with a ceiling.
UTILIZATION_CEILING =
check_utilization = $(PYTHON) scripts/check_utilization.py --target $(UTILIZATION_TARGET) \
  --tolerance $(UTILIZATION_TOLERANCE) $(if $(UTILIZATION_CEILING),--max $(UTILIZATION_CEILING)) --channel-max $(CHANNEL_MAX_UM) \
  --pair u_shard0 u_shard1 --pair u_shard2 u_shard3

check-utilization:
	$(check_utilization) --lef $(layout_lefs) $(SHARD_LEF) --def $(SHARD_FINAL_DEF) --top-def $(TOP_FINAL_DEF)

# Under a ceiling the spoiled partition has every cell twice, else half its cells.
check-utilization-bad:
	mkdir -p $(CHECK_DIR)/utilization_bad
	$(check_utilization) --lef $(layout_lefs) --spoil $(SHARD_FINAL_DEF) $(CHECK_DIR)/utilization_bad/icm_shard.def \
	  $(if $(UTILIZATION_CEILING),more-cells,cells)
	$(check_utilization) --lef $(layout_lefs) --spoil $(TOP_FINAL_DEF) $(CHECK_DIR)/utilization_bad/eurydome_icm.def u_shard1
	@$(call expect_failure,$(check_utilization) --lef $(layout_lefs) $(SHARD_LEF) \
	  --def $(CHECK_DIR)/utilization_bad/icm_shard.def,a partition with $(if $(UTILIZATION_CEILING),every cell twice,half its cells))
	@$(call expect_failure,$(check_utilization) --lef $(layout_lefs) $(SHARD_LEF) \
	  --top-def $(CHECK_DIR)/utilization_bad/eurydome_icm.def,a top with u_shard1 20 um further north)

# scan shift through every chain
# Chains come from the stitching stages, and the netlists are written from each level's final
# database. The partition's placed netlist can stand in while it has no final layout:
#   make check-scan-shard SCAN_NETLISTS=scan-netlist-place SHARD_SCAN_NETLIST=$(CHECK_DIR)/scan/icm_shard_place.v
SCAN_CHAINS = $(RESULTS_DIR)/7_cts.chains
TOP_SCAN_CHAINS = $(TOP_RESULTS_DIR)/scan_stitch.chains
SHARD_SCAN_NETLIST = $(CHECK_DIR)/scan/icm_shard_final.v
TOP_SCAN_NETLIST = $(CHECK_DIR)/scan/eurydome_icm_final.v
SCAN_NETLISTS = scan-netlists
cell_models = $(addprefix $(asap7_dir)/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  asap7sc7p5t_SEQ_RVT_TT_220101.v) rtl/macros/fakeram_256x128.sv rtl/macros/fakeregfile_64x64.sv
# $(1) folder
scan_sim = $(call four_state_sim,scan_shift_tb,-f $(1)/files.f $(cell_models) $(gate_sim_options),$(1)/sim.log)
shard_scan_bench = $(PYTHON) scripts/scan_bench.py --top icm_shard --netlist $(SHARD_SCAN_NETLIST) --chains $(SCAN_CHAINS)
top_scan_bench = $(PYTHON) scripts/scan_bench.py --top eurydome_icm --netlist $(TOP_SCAN_NETLIST) \
  --partition-netlist $(SHARD_SCAN_NETLIST) --chains $(SCAN_CHAINS) --top-chains $(TOP_SCAN_CHAINS)

# The layouts are never prerequisites here, so that a check can't start a layout run of its own.
.PHONY: scan-netlists scan-netlist-place
scan-netlists:
	$(call layout_netlist,$(SHARD_FINAL_ODB),$(CHECK_DIR)/scan/icm_shard_final.v)
	$(call layout_netlist,$(TOP_FINAL_ODB),$(CHECK_DIR)/scan/eurydome_icm_final.v)

scan-netlist-place:
	$(call layout_netlist,$(PLACED).odb,$(CHECK_DIR)/scan/icm_shard_place.v)

.PHONY: check-scan-shard check-scan-top
check-scan: check-scan-shard check-scan-top

check-scan-shard: $(SCAN_NETLISTS)
	$(shard_scan_bench) --out $(CHECK_DIR)/scan/icm_shard
	$(call scan_sim,$(CHECK_DIR)/scan/icm_shard) || { tail -20 $(CHECK_DIR)/scan/icm_shard/sim.log; exit 1; }
	tail -2 $(CHECK_DIR)/scan/icm_shard/sim.log

check-scan-top: $(SCAN_NETLISTS)
	$(top_scan_bench) --out $(CHECK_DIR)/scan/eurydome_icm
	$(call scan_sim,$(CHECK_DIR)/scan/eurydome_icm) || { tail -20 $(CHECK_DIR)/scan/eurydome_icm/sim.log; exit 1; }
	tail -2 $(CHECK_DIR)/scan/eurydome_icm/sim.log

check-scan-bad: $(SCAN_NETLISTS)
	$(shard_scan_bench) --out $(CHECK_DIR)/scan_bad --spoil
	@$(call expect_failure,$(call scan_sim,$(CHECK_DIR)/scan_bad),a chain with one register bypassed)
	tail -2 $(CHECK_DIR)/scan_bad/sim.log

# no unknown control output after reset, in four states
xprop_files = $(TOP_FILES) $(wildcard rtl/macros/*.sv) tb/icm_xprop_tb.sv

check-xprop: $(xprop_files)
	$(call four_state_sim,icm_xprop_tb,$(xprop_files),$(CHECK_DIR)/xprop/sim.log) \
	  || { tail -20 $(CHECK_DIR)/xprop/sim.log; exit 1; }
	tail -2 $(CHECK_DIR)/xprop/sim.log

# The spoiled input is a copy of the skid buffer whose output valid has no reset.
check-xprop-bad: $(xprop_files)
	mkdir -p $(CHECK_DIR)/xprop_bad
	sed '/if (!rst_n) begin/,/end else begin/{/out_valid <= 1.b0;/d}' rtl/icm_skid_buffer.sv \
	  > $(CHECK_DIR)/xprop_bad/icm_skid_buffer.sv
	@$(call expect_failure,$(call four_state_sim,icm_xprop_tb,$(subst rtl/icm_skid_buffer.sv,$(CHECK_DIR)/xprop_bad/icm_skid_buffer.sv,$(xprop_files)),$(CHECK_DIR)/xprop_bad/sim.log),an output valid without reset)

# full sign-off
# Every level is rebuilt and judged in each state (1.0 frozen, after the late change, release 1.1, the
# 1 GHz grade), then every check of the project's own runs on each state. The runs go three at a time,
# as far as their inputs allow: the top's run reads its partition's, and the own checks read both
# levels' extractions. A step that fails is listed and the rest still run, so one pass shows all the
# work that is left.
SIGNOFF_JOBS = 5
# A closing run may write its figures to runs/signoff.csv with SIGNOFF_RECORD=--record.
SIGNOFF_RECORD =
SIGNOFF_LOGS = build/signoff-logs
ECO_CHECK_DIR = build/checks-eco
RING_CHECK_DIR = build/checks-ring

# $(1) configuration; only SIGNOFF PASS counts, and the verdict goes to a file so that later runs
# still start
define signoff_run
	@mkdir -p $(SIGNOFF_LOGS)
	@echo "sign-off $(1): started"
	@$(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) > $(SIGNOFF_LOGS)/$(1).log 2>&1 || true; \
	  verdict=$$(grep '^SIGNOFF ' $(SIGNOFF_LOGS)/$(1).log | tail -n 1); \
	  case "$$verdict" in "SIGNOFF PASS"*) echo 0;; *) echo "$${verdict:-no verdict}";; esac \
	  > $(SIGNOFF_LOGS)/$(1).status; echo "sign-off $(1): $${verdict:-no verdict}"
endef

# $(1) step name, $(2) make words
define signoff_step
	@mkdir -p $(SIGNOFF_LOGS)
	@$(MAKE) --no-print-directory -k $(2) > $(SIGNOFF_LOGS)/$(1).log 2>&1; \
	  echo $$? > $(SIGNOFF_LOGS)/$(1).status; echo "$(1): exit $$(cat $(SIGNOFF_LOGS)/$(1).status)"
endef

# The ECO's checks name its layouts file by file: pointing RESULTS_DIR at the ECO folder would give the
# flow's rules to its files, and make would start a layout run there.
eco_check_words = SHARD_FINAL_DEF=$(ECO_RESULTS_DIR)/final.def TOP_FINAL_DEF=$(ECO_TOP_RESULTS_DIR)/final.def \
  SHARD_FINAL_ODB=$(ECO_RESULTS_DIR)/final.odb TOP_FINAL_ODB=$(ECO_TOP_RESULTS_DIR)/final.odb \
  SHARD_LEF=$(ECO_RESULTS_DIR)/icm_shard.lef \
  SHARD_OUT=$(SIGNOFF_DIR)/icm_shard_eco TOP_OUT=$(SIGNOFF_DIR)/eurydome_icm_eco CHECK_DIR=$(ECO_CHECK_DIR) \
  TOP_FILES="$(ECO_TOP_FILES)" xprop_files="$(ECO_TOP_FILES) $(wildcard rtl/macros/*.sv) $(ECO_SRC)/tb/icm_xprop_tb.sv"

# The same for release 1.1, whose scan chains hold the station's new registers. TOP_FILES is left
# as it is, because the top's layout compare reaches the patched sources through it.
ring_check_words = SHARD_FINAL_DEF=$(RING_RESULTS_DIR)/final.def TOP_FINAL_DEF=$(RING_TOP_RESULTS_DIR)/final.def \
  SHARD_FINAL_ODB=$(RING_RESULTS_DIR)/final.odb TOP_FINAL_ODB=$(RING_TOP_RESULTS_DIR)/final.odb \
  SHARD_LEF=$(RING_RESULTS_DIR)/icm_shard.lef SCAN_CHAINS=$(RING_SCAN_CHAINS) TOP_SCAN_CHAINS=$(RING_TOP_SCAN_CHAINS) \
  SHARD_OUT=$(SIGNOFF_DIR)/icm_shard_ring TOP_OUT=$(SIGNOFF_DIR)/eurydome_icm_ring CHECK_DIR=$(RING_CHECK_DIR) \
  xprop_files="$(RING_TOP_FILES) $(wildcard rtl/macros/*.sv) $(RING_SRC)/tb/icm_xprop_tb.sv"

.PHONY: signoff signoff-levels signoff-run-shard signoff-run-top signoff-run-shard-eco signoff-run-top-eco
.PHONY: signoff-run-shard-ring signoff-run-top-ring own-checks-frozen own-checks-eco own-checks-ring
signoff-run-shard: pnr-final
	$(call signoff_run,icm_shard)
signoff-run-top: pnr-top-final signoff-run-shard
	$(call signoff_run,eurydome_icm)
# The ECO stages read the signed-off databases without naming them as prerequisites, so they start
# only once those are built.
signoff-run-shard-eco: pnr-final
	@$(MAKE) --no-print-directory eco-views eco-equiv
	$(call signoff_run,icm_shard_eco)
signoff-run-top-eco: pnr-top-final signoff-run-shard-eco
	@$(MAKE) --no-print-directory eco-top
	$(call signoff_run,eurydome_icm_eco)
# Release 1.1 starts from the databases after the late change in the same way.
signoff-run-shard-ring: signoff-run-shard-eco
	@$(MAKE) --no-print-directory ring-views ring-shard-equiv
	$(call signoff_run,icm_shard_ring)
signoff-run-top-ring: signoff-run-top-eco signoff-run-shard-ring
	@$(MAKE) --no-print-directory ring-top ring-top-equiv
	$(call signoff_run,eurydome_icm_ring)
own-checks-frozen: signoff-run-top
	$(call signoff_step,own-checks-frozen,own-checks)
own-checks-eco: signoff-run-top-eco
	$(call signoff_step,own-checks-eco,own-checks eco-compare eco-compare-bad eco-top-compare $(eco_check_words))
own-checks-ring: signoff-run-top-ring
	$(call signoff_step,own-checks-ring,own-checks ring-compare ring-compare-bad ring-top-compare $(ring_check_words))

signoff_steps = signoff-run-shard signoff-run-top signoff-run-shard-eco signoff-run-top-eco signoff-run-shard-ring \
  signoff-run-top-ring signoff-run-shard-1ghz signoff-run-top-1ghz own-checks-frozen own-checks-eco own-checks-ring \
  own-checks-1ghz
signoff_results = icm_shard eurydome_icm icm_shard_eco eurydome_icm_eco icm_shard_ring eurydome_icm_ring \
  icm_shard_1ghz eurydome_icm_1ghz own-checks-frozen own-checks-eco own-checks-ring own-checks-1ghz

signoff-levels: $(signoff_steps)

signoff:
	@rm -rf $(CHECK_DIR) $(ECO_CHECK_DIR) $(RING_CHECK_DIR) $(GRADE_CHECK_DIR) $(SPARE_CHECK_DIR) $(R22_CHECK_DIR) \
	  $(R23_CHECK_DIR) $(R24_CHECK_DIR) $(SIGNOFF_LOGS)
	@$(MAKE) --no-print-directory -k -j 3 signoff-levels || true
	@failed=""; \
	for result in $(signoff_results); do \
	  status=$$(cat $(SIGNOFF_LOGS)/$$result.status 2>/dev/null || echo "not run"); \
	  echo "$$result: $$status"; \
	  [ "$$status" = 0 ] || failed="$$failed $$result"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi; \
	echo "every level signed off in every state, and every own check passed"
