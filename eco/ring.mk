# release 1.1: outstanding ring accesses
# The late change's source stays as it is. Release 1.1 is a second copy with the late change's patches
# and then this folder's applied in order.

RING_DIR = build/ring
RING_SRC = $(RING_DIR)/src
RING_PATCHES = $(sort $(wildcard eco/ring/*.patch))

$(eval $(call content_stamp,$(call stamp,ring_src),$(wildcard rtl/*.sv rtl/macros/*.sv tb/*.sv tb/*.txt) $(ECO_PATCHES) $(RING_PATCHES),))

$(RING_SRC)/applied: $(call stamp,ring_src)
	rm -rf $(RING_SRC)
	mkdir -p $(RING_SRC)
	cp -r rtl tb $(RING_SRC)/
	for patch in $(ECO_PATCHES) $(RING_PATCHES); do patch -d $(RING_SRC) -p1 --no-backup-if-mismatch < $$patch; done
	touch $@

.PHONY: ring-src
ring-src: $(RING_SRC)/applied
