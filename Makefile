SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := all

PYTHON = python3
OPENROAD = openroad -threads 4
SIGNOFF = signoff
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# build/ is a link into the cache on the team's machines and a plain folder on a fresh clone
$(shell if [ -L build ]; then mkdir -p "$$(readlink -f build)"; else mkdir -p build; fi)

include tools/tools.mk
include flow/flow.mk
include flow/top.mk
include flow/handoff.mk
-include model/model.mk
-include tb/bench.mk

design_files = $(shell $(PYTHON) -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' designs/$(1).json)
SHARD_FILES := $(call design_files,icm_shard)
TOP_FILES := $(call design_files,eurydome_icm)
SYNTH_VT = RVT LVT
SHARD_NETLIST = build/synth/icm_shard/icm_shard.v
TOP_NETLIST = build/synth/eurydome_icm/eurydome_icm.v
PLACED = $(RESULTS_DIR)/6_place

.PHONY: all FORCE
all: synth equiv-synth pnr-place equiv

# Content stamps. A stamp holds the sums of a stage's inputs and the words that steer it, and is
# rewritten only when they change, so stages follow content and not file dates.
# $(1) stamp, $(2) files, $(3) words
define content_stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.$$$$$$$$; \
	  if cmp -s $$@.$$$$$$$$ $$@; then rm -f $$@.$$$$$$$$; else mv -f $$@.$$$$$$$$ $$@; fi
endef
stamp = build/stamps/$(1).sha256

# synthesis
# The top is synthesized with the partition as a black box, so it never waits for the partition's layout.
shard_synth_words = -vt "$(SYNTH_VT)"
top_synth_words = -vt "$(SYNTH_VT)" -blackbox icm_shard
$(eval $(call content_stamp,$(call stamp,synth_icm_shard),$(SHARD_FILES) constraints/icm_shard.sdc tools/synth.tcl,$(shard_synth_words) $(synth_version)))
$(eval $(call content_stamp,$(call stamp,synth_eurydome_icm),$(TOP_FILES) constraints/eurydome_icm.sdc tools/synth.tcl,$(top_synth_words) $(synth_version)))

$(SHARD_NETLIST): $(call stamp,synth_icm_shard)
	$(call synthesize,icm_shard,$(SHARD_FILES),$(shard_synth_words))

$(TOP_NETLIST): $(call stamp,synth_eurydome_icm)
	$(call synthesize,eurydome_icm,$(TOP_FILES),$(top_synth_words))

.PHONY: synth synth-shard synth-top
synth: synth-shard synth-top
synth-shard: $(SHARD_NETLIST)
synth-top: $(TOP_NETLIST)

# equivalence
# Each level's synthesized netlist against its RTL, and the partition's placed netlist (scan swapped
# and stitched, scan_en held at 0) against the RTL.
eq_clocks = clk ring_clk
$(eval $(call content_stamp,$(call stamp,eq_synth_icm_shard),$(SHARD_FILES) $(SHARD_NETLIST) tools/equivalence/job.py,))
$(eval $(call content_stamp,$(call stamp,eq_synth_eurydome_icm),$(TOP_FILES) $(TOP_NETLIST) tools/equivalence/job.py,))
$(eval $(call content_stamp,$(call stamp,eq_place_icm_shard),$(SHARD_FILES) $(SHARD_NETLIST) $(PLACED).odb tools/equivalence/job.py tools/equivalence/netlist.tcl,))

build/equiv/synth_icm_shard/pass: $(call stamp,eq_synth_icm_shard)
	$(call equivalence,icm_shard,$(SHARD_FILES),$(SHARD_NETLIST),$(@D),$(eq_clocks),--hints build/synth/icm_shard/stages,$(SYNTH_VT))
	touch $@

build/equiv/synth_eurydome_icm/pass: $(call stamp,eq_synth_eurydome_icm)
	$(call equivalence,eurydome_icm,$(TOP_FILES),$(TOP_NETLIST),$(@D),$(eq_clocks),--hints build/synth/eurydome_icm/stages,$(SYNTH_VT),icm_shard)
	touch $@

build/equiv/place_icm_shard/pass: $(call stamp,eq_place_icm_shard)
	$(call layout_netlist,$(PLACED).odb,build/equiv/place_icm_shard.v)
	$(call equivalence,icm_shard,$(SHARD_FILES),build/equiv/place_icm_shard.v,$(@D),$(eq_clocks),--scan --hints build/synth/icm_shard/stages,$(ASAP7_USE_VT))
	touch $@

.PHONY: equiv equiv-synth
equiv-synth: build/equiv/synth_icm_shard/pass build/equiv/synth_eurydome_icm/pass
equiv: build/equiv/place_icm_shard/pass

# sign-off
# Full runs write build/signoff/NAME; the quick runs of CI keep their own folders.
.PHONY: signoff-ci signoff-ci-shard signoff-ci-top signoff-ci-ring signoff-ci-1ghz signoff-ci-spare signoff-ci-r22
.PHONY: signoff-ci-r23 signoff-ci-r24-shard signoff-ci-r24-top early early-shard early-top lock
lock:
	$(SIGNOFF) lock

signoff-ci: signoff-ci-shard signoff-ci-top
signoff-ci-shard:
	$(SIGNOFF) run signoff/icm_shard.toml -j 6 --only lock,design,bench,coverage,mutants --out build/signoff-ci/icm_shard
signoff-ci-top:
	$(SIGNOFF) run signoff/eurydome_icm.toml -j 6 --only lock,design,bench,coverage,mutants --out build/signoff-ci/eurydome_icm
# release 1.1, on the patched copy of the sources
signoff-ci-ring: ring-src
	$(SIGNOFF) run signoff/eurydome_icm_ring.toml -j 6 --only lock,design,bench,coverage,mutants --out build/signoff-ci/eurydome_icm_ring
# the 1 GHz grade, on its own copy of the sources
signoff-ci-1ghz: grade-src
	$(SIGNOFF) run signoff/icm_shard_1ghz.toml -j 6 --only lock,design,bench --out build/signoff-ci/icm_shard_1ghz
	$(SIGNOFF) run signoff/eurydome_icm_1ghz.toml -j 6 --only lock,design,bench --out build/signoff-ci/eurydome_icm_1ghz
# release 2.1's base has the grade's RTL and bench; releases 2.2 to 2.4 have their own
signoff-ci-spare: grade-src
	$(SIGNOFF) run signoff/icm_shard_spare.toml -j 6 --only lock,design --out build/signoff-ci/icm_shard_spare
	$(SIGNOFF) run signoff/eurydome_icm_spare.toml -j 6 --only lock,design --out build/signoff-ci/eurydome_icm_spare
signoff-ci-r22: r22-src
	$(SIGNOFF) run signoff/icm_shard_r22.toml -j 6 --only lock,design --out build/signoff-ci/icm_shard_r22
	$(SIGNOFF) run signoff/eurydome_icm_r22.toml -j 6 --only lock,design --out build/signoff-ci/eurydome_icm_r22
signoff-ci-r23: r23-src
	$(SIGNOFF) run signoff/icm_shard_r23.toml -j 6 --only lock,design --out build/signoff-ci/icm_shard_r23
	$(SIGNOFF) run signoff/eurydome_icm_r23.toml -j 6 --only lock,design --out build/signoff-ci/eurydome_icm_r23
signoff-ci-r24-shard: r24-src
	$(SIGNOFF) run signoff/icm_shard_r24.toml -j 6 --only lock,design,bench,coverage,mutants --out build/signoff-ci/icm_shard_r24
signoff-ci-r24-top: r24-src
	$(SIGNOFF) run signoff/eurydome_icm_r24.toml -j 6 --only lock,design,bench,coverage,mutants --out build/signoff-ci/eurydome_icm_r24

# whole sign-off of the partition on its routed layout and hand-off views, one run at a time
.PHONY: signoff-shard
signoff-shard: pnr-final
	$(SIGNOFF) run signoff/icm_shard.toml -j 8

# constraints and taps: the partition on its placed DEF, the top on its synthesized netlist
early: early-shard early-top
early-shard: $(PLACED).odb
	$(SIGNOFF) run signoff/icm_shard.toml -j 4 --early $(PLACED).def --out build/signoff-ci/icm_shard.early
early-top: $(TOP_NETLIST)
	$(SIGNOFF) run signoff/eurydome_icm.toml -j 4 --early $(TOP_NETLIST) --out build/signoff-ci/eurydome_icm.early

# continuous integration
# Every step runs, three at a time, each with its log in build/ci; the run fails if any step fails.
ci_steps = ci-bench-r24-shard ci-bench-r24-top ci-bench-shard ci-synth ci-bench-top ci-bench-ring ci-bench-1ghz \
  ci-bench-spare ci-bench-r22 ci-bench-r23 ci-crossing ci-crossing-r24 ci-lock ci-place ci-early-shard ci-equiv \
  ci-early-top ci-floorplan
.PHONY: ci ci-sources $(ci_steps)
ci:
	rm -rf build/ci
	mkdir -p build/ci
	$(MAKE) --no-print-directory ci-sources
	$(MAKE) --no-print-directory -k -j 3 $(ci_steps) || true
	passed=$$(ls build/ci/*.pass 2>/dev/null | wc -l); \
	failed=$$(( $(words $(ci_steps)) - passed )); \
	for step in $(ci_steps); do [ -e build/ci/$$step.pass ] || echo "failed: $$step (build/ci/$$step.log)"; done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# $(1) step, $(2) make targets, $(3) steps that must have passed first
ci_step = if [ -n "$(strip $(3))" ] && ! ls $(foreach step,$(3),build/ci/$(step).pass) > /dev/null 2>&1; then \
    echo "not run, since $(strip $(3)) failed" > build/ci/$(1).log; echo "failed: $(1) (not run)"; \
  elif $(MAKE) --no-print-directory $(2) > build/ci/$(1).log 2>&1; then \
    touch build/ci/$(1).pass; echo "passed: $(1)"; \
  else \
    echo "failed: $(1)"; tail -15 build/ci/$(1).log; \
  fi

# The patched copies of the sources are written once, before the steps that read them run side by
# side, since two sub-makes would each empty and patch the same folder. Writing them first also lets
# the two longest steps, release 2.4's benches, start at once.
ci-sources:
	@$(MAKE) --no-print-directory ring-src grade-src r22-src r23-src r24-src > build/ci/ci-sources.log 2>&1 || \
	  { echo "failed: patched sources"; tail -15 build/ci/ci-sources.log; }
ci-bench-ring ci-bench-1ghz ci-bench-spare ci-bench-r22 ci-bench-r23 ci-bench-r24-shard ci-bench-r24-top: ci-sources
ci-crossing ci-crossing-r24: ci-sources

ci-lock:
	@$(call ci_step,$@,lock)
ci-bench-shard:
	@$(call ci_step,$@,signoff-ci-shard)
ci-bench-top:
	@$(call ci_step,$@,signoff-ci-top)
ci-bench-ring:
	@$(call ci_step,$@,signoff-ci-ring)
ci-bench-1ghz:
	@$(call ci_step,$@,signoff-ci-1ghz)
ci-bench-spare:
	@$(call ci_step,$@,signoff-ci-spare)
ci-bench-r22:
	@$(call ci_step,$@,signoff-ci-r22)
ci-bench-r23:
	@$(call ci_step,$@,signoff-ci-r23)
ci-bench-r24-shard:
	@$(call ci_step,$@,signoff-ci-r24-shard)
ci-bench-r24-top:
	@$(call ci_step,$@,signoff-ci-r24-top)
ci-crossing:
	@$(call ci_step,$@,check-crossing-reset check-crossing-reset-bad check-crossing-reset-r23 check-crossing-reset-r23-bad)
ci-crossing-r24:
	@$(call ci_step,$@,check-crossing-reset-r24 check-crossing-reset-r24-bad check-crossing-reset-r24-early)
ci-synth:
	@$(call ci_step,$@,synth)
ci-place: ci-synth
	@$(call ci_step,$@,pnr-place,ci-synth)
ci-equiv: ci-place
	@$(call ci_step,$@,equiv,ci-place)
ci-early-shard: ci-place
	@$(call ci_step,$@,early-shard,ci-place)
ci-early-top: ci-synth
	@$(call ci_step,$@,early-top,ci-synth)
ci-floorplan: ci-place
	@$(call ci_step,$@,check-floorplan check-floorplan-bad,ci-place)

# sign-off checks of the project's own, and make signoff
include scripts/checks.mk
include eco/eco.mk
include eco/ring.mk
include grade/grade.mk
include spare/spare.mk
include r22/r22.mk
include r23/r23.mk
include r24/r24.mk
