# REVISION B0 SOURCES
# A copy of the RTL, the benches, their cases and the model with the b0
# patches applied. The copy is made again only when the content of a source
# or of a patch changes; a0's own files are never patched.
B0_SRC := $(BUILD)/b0/src
B0_PATCHES := eco/b0/rtl.patch eco/b0/bench.patch
B0_COPIED := rtl tb tests model
B0_INPUTS := $(sort $(shell find $(B0_COPIED) -type f -not -path '*/__pycache__/*')) $(B0_PATCHES)
B0_SOURCES := $(B0_SRC)/patched.sum

B0_SLICE_RTL := $(addprefix $(B0_SRC)/,$(SLICE_RTL))
B0_TOP_RTL := $(addprefix $(B0_SRC)/,$(TOP_RTL))
B0_MODELS := $(addprefix $(B0_SRC)/,$(MODELS))

$(BUILD)/b0/src.sum: $(B0_INPUTS) FORCE
	$(call checksum,$@,$(B0_INPUTS))

# Built beside the old copy and moved in whole, so that a patch that fails
# leaves no half-patched sources
$(B0_SOURCES): $(BUILD)/b0/src.sum
	rm -rf $(B0_SRC).new
	mkdir -p $(B0_SRC).new
	cp -r $(B0_COPIED) $(B0_SRC).new/
	rm -rf $(B0_SRC).new/*/__pycache__
	for patch in $(B0_PATCHES); do \
	  patch -p1 -s -N --no-backup-if-mismatch -d $(B0_SRC).new < $$patch || exit 1; \
	done
	cp $< $(B0_SRC).new/patched.sum
	rm -rf $(B0_SRC)
	mv $(B0_SRC).new $(B0_SRC)

$(sort $(B0_SLICE_RTL) $(B0_TOP_RTL) $(B0_MODELS)): $(B0_SOURCES) ;

b0-sources: $(B0_SOURCES)

# REVISION B0 BENCHES
# The sign-off command's design and bench checks of both levels on the b0
# sources, each run in a folder of its own
B0_BENCH_OUT ?= $(BUILD)/b0/bench
B0_BENCH_JOBS ?= 4

b0-bench: $(B0_SOURCES)
	signoff run signoff/mte_slice_b0.toml --only design,bench -j $(B0_BENCH_JOBS) --out $(B0_BENCH_OUT)/slice
	signoff run signoff/mte_top_b0.toml --only design,bench -j $(B0_BENCH_JOBS) --out $(B0_BENCH_OUT)/top

.PHONY: b0-sources b0-bench
