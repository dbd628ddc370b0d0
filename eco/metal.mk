# release 2.1: the monitoring registers cleared by a ring write, as a metal-only change
# The change's sources are release 1.1's with this folder's monitor patches applied last. The change
# is made on the routed base with spare cells, through those spares alone.

METAL_DIR = build/metal
METAL_SRC = $(METAL_DIR)/src
METAL_PATCHES = $(sort $(wildcard eco/monitor/*.patch))
METAL_SHARD_FILES = $(addprefix $(METAL_SRC)/,$(SHARD_FILES))
METAL_TOP_FILES = $(addprefix $(METAL_SRC)/,$(TOP_FILES))

$(eval $(call content_stamp,$(call stamp,metal_src),$(wildcard rtl/*.sv rtl/macros/*.sv tb/*.sv tb/*.txt) \
  $(ECO_PATCHES) $(RING_PATCHES) $(GRADE_PATCHES) $(METAL_PATCHES),))

$(METAL_SRC)/applied: $(call stamp,metal_src)
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r rtl tb $(METAL_SRC)/
	for patch in $(ECO_PATCHES) $(RING_PATCHES) $(GRADE_PATCHES) $(METAL_PATCHES); do \
	  patch -d $(METAL_SRC) -p1 --no-backup-if-mismatch < $$patch; done
	touch $@

$(sort $(METAL_SHARD_FILES) $(METAL_TOP_FILES)): $(METAL_SRC)/applied
	@test -e $@

.PHONY: metal-src
metal-src: $(METAL_SRC)/applied

# synthesis of the patched partition, with the grade's words, so that its netlist is built as the
# base's was and only the changed logic differs
METAL_SHARD_NETLIST = $(METAL_DIR)/synth/icm_shard/icm_shard.v

$(eval $(call content_stamp,$(call stamp,metal_synth_icm_shard),$(METAL_SHARD_FILES) $(GRADE_SHARD_SDC) tools/synth.tcl,$(grade_shard_synth_words) $(synth_version)))

$(METAL_SHARD_NETLIST): $(call stamp,metal_synth_icm_shard)
	$(call synthesize_into,icm_shard,$(METAL_SHARD_FILES),$(grade_shard_synth_words),$(@D))

.PHONY: metal-synth
metal-synth: $(METAL_SHARD_NETLIST)
