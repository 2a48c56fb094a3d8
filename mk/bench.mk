# OWN TOP-BENCH RUNS
# Runs of the top bench beyond the twelve that the sign-off command's bench
# check makes (designs/mte_top.json), on revision a0's sources and on the
# b0 copy. Each revision's bench is built once with Verilator in a folder
# of its own; each run writes its log beside it and fails unless the log
# holds BENCH PASS and no BENCH FAIL. Runs start from the sources' root, since the bench
# reads its cases by path.
OWN_TOP_TESTS := apb_resets spill_workload
OWN_BENCH := $(BUILD)/bench
OWN_BENCH_THREADS ?= 4
OWN_BENCH_RTL := $(SLICE_RTL) $(filter-out $(COMMON_RTL),$(TOP_RTL))
TOP_BENCH_FILES := tb/mte_tb_pkg.sv tb/mte_top_tb_apb.sv tb/mte_top_tb_axi_checker.sv \
                   tb/mte_top_tb_barrier.sv tb/mte_top_tb_memory.sv tb/mte_top_tb.sv

a0_BENCH_ROOT := .
a0_BENCH_NEEDS := $(OWN_BENCH_RTL) $(MODELS) $(TOP_BENCH_FILES) $(wildcard tests/cases/*)
b0_BENCH_ROOT := $(B0_SRC)
b0_BENCH_NEEDS := $(B0_SOURCES)

# $(1) revision
define own_bench_rules
$(OWN_BENCH)/$(1)/mte_top_tb: $$($(1)_BENCH_NEEDS)
	@echo "bench: build $(1)"
	@mkdir -p $(OWN_BENCH)/$(1)
	cd $$($(1)_BENCH_ROOT) && verilator --binary --timing -Wno-fatal -j $(OWN_BENCH_THREADS) \
	  --top-module mte_top_tb $(OWN_BENCH_RTL) $(MODELS) $(TOP_BENCH_FILES) \
	  --Mdir $(abspath $(OWN_BENCH)/$(1)/obj) -o $(abspath $$@) > $(abspath $(OWN_BENCH)/$(1)/build.log) 2>&1 \
	  || { tail -n 40 $(abspath $(OWN_BENCH)/$(1)/build.log); exit 1; }

$(OWN_BENCH)/$(1)/%.log: $(OWN_BENCH)/$(1)/mte_top_tb FORCE
	@echo "bench: $(1) $$*"
	@cd $$($(1)_BENCH_ROOT) && $(abspath $(OWN_BENCH)/$(1)/mte_top_tb) +test=$$* > $(abspath $$@).new 2>&1; \
	  mv $(abspath $$@).new $(abspath $$@); \
	  grep -E "^(FIGURE|SPILL WORKLOAD|APB RESETS|BENCH)" $(abspath $$@); \
	  { grep -q "^BENCH PASS" $(abspath $$@) && ! grep -q "BENCH FAIL" $(abspath $$@); } || { echo "bench: $(1) $$* failed"; tail -n 20 $(abspath $$@); exit 1; }

bench-own-$(1): $(foreach test,$(OWN_TOP_TESTS),$(OWN_BENCH)/$(1)/$(test).log)
endef

$(eval $(call own_bench_rules,a0))
$(eval $(call own_bench_rules,b0))

bench-own: bench-own-a0 bench-own-b0

.PHONY: bench-own bench-own-a0 bench-own-b0
