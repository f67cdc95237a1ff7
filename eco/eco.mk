# Release 1.2: the functional ECO (clearable status counters) on the routed
# block of release 1.1. The frozen design's RTL, bench, model and cases stay
# as they are at the top of the repository; the changes are the patches in
# eco/, applied in name order to copies under $(ECO_SRC).

ECO_DIR = $(BUILD)/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_TREES = rtl tb model tests

.PHONY: eco-src
eco-src: $(ECO_SRC)/applied.txt

# The copies are made anew when a patch or a patched tree changes, and a
# patch that does not apply exactly (no fuzz, no offset, no reject) stops make
$(ECO_DIR)/src.hash: FORCE
	$(call stamp,$(ECO_PATCHES) eco/eco.mk $(shell git ls-files $(ECO_TREES) 2>/dev/null || find $(ECO_TREES) -type f),)

$(ECO_SRC)/applied.txt: $(ECO_DIR)/src.hash
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(ECO_TREES) $(ECO_SRC)/
	@for p in $(ECO_PATCHES); do \
	    echo "apply $$p"; \
	    out=$$(patch -d $(ECO_SRC) -p1 --fuzz=0 --no-backup-if-mismatch --batch < $$p) || { echo "$$out"; echo "$$p does not apply"; exit 1; }; \
	    if echo "$$out" | grep -qiE 'offset|fuzz|reject|hunk .* failed'; then echo "$$out"; echo "$$p does not apply cleanly"; exit 1; fi; \
	done
	@if find $(ECO_SRC) -name '*.rej' -o -name '*.orig' | grep -q .; then echo "rejected hunks under $(ECO_SRC)"; exit 1; fi
	@for p in $(ECO_PATCHES); do sha256sum $$p; done > $@
include eco/measure.mk
