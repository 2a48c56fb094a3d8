include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
PLATFORM := $(FLOW_HOME)/platforms/asap7
BUILD := build

.DELETE_ON_ERROR:
.PHONY: all lint synth-slice place-slice views-slice synth-top place-top early equivalence equivalence-routed equivalence-routed-slice equivalence-routed-top \
        equivalence-slice equivalence-top check check-slice check-top clean FORCE

all: place-top

# SOURCES
COMMON_RTL := $(sort $(wildcard rtl/common/*.sv))
SLICE_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/slice/*_pkg.sv)) \
             $(sort $(filter-out %_pkg.sv,$(wildcard rtl/slice/*.sv)))
TOP_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/top/*_pkg.sv)) \
           $(sort $(filter-out %_pkg.sv,$(wildcard rtl/top/*.sv)))
MODELS := $(sort $(wildcard tb/models/*.sv))

SRAMS := fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_128x64
SRAM_LIBS := $(foreach sram,$(SRAMS),$(PLATFORM)/lib/NLDM/$(sram).lib)
SRAM_LEFS := $(foreach sram,$(SRAMS),$(PLATFORM)/lef/$(sram).lef)

# The slice's views for the top: early ones from its placement, which serve
# the top's synthesis and placement, and final ones from its routed layout,
# which serve the top's clock tree and everything after it
view_files = $(BUILD)/slice/$(1)/mte_slice.lef $(BUILD)/slice/$(1)/mte_slice_ss.lib \
             $(BUILD)/slice/$(1)/mte_slice_tt.lib $(BUILD)/slice/$(1)/mte_slice_ff.lib
EARLY_VIEWS := $(call view_files,early)
FINAL_VIEWS := $(call view_files,final) $(BUILD)/slice/final/mte_slice.gds

# LEVELS
slice_DESIGN := mte_slice
slice_RTL := $(SLICE_RTL)
slice_THREADS := 4
slice_PLACE_THREADS := 4
slice_ROUTE_THREADS := 8
slice_MACRO_LIBS := $(SRAM_LIBS)
slice_MACRO_LEFS := $(SRAM_LEFS)
slice_VIEWS := $(SRAM_LIBS) $(SRAM_LEFS)
slice_LATE_VIEWS := $(slice_VIEWS)

top_DESIGN := mte_top
top_RTL := $(TOP_RTL)
top_THREADS := 4
top_PLACE_THREADS := 8
top_ROUTE_THREADS := 8
top_MACRO_LIBS := $(BUILD)/slice/early/mte_slice_ss.lib
top_MACRO_LEFS := $(BUILD)/slice/early/mte_slice.lef
top_VIEWS := $(EARLY_VIEWS)
top_LATE_VIEWS := $(FINAL_VIEWS)

# Stages in order, each with its scripts and the file that it starts from
PLACE_STAGES := 2_1_floorplan 2_2_scan 2_3_tapcell 2_4_pdn 3_1_global 3_2_spares 3_3_chains 3_4_placed
ROUTE_STAGES := 4_1_cts 4_2_repair 5_1_groute 5_2_droute 5_3_final
STAGES := $(PLACE_STAGES) $(ROUTE_STAGES)
2_1_floorplan_FROM := synth.v
2_2_scan_FROM := 2_1_floorplan.odb
2_3_tapcell_FROM := 2_2_scan.odb
2_4_pdn_FROM := 2_3_tapcell.odb
3_1_global_FROM := 2_4_pdn.odb
3_2_spares_FROM := 3_1_global.odb
3_3_chains_FROM := 3_2_spares.odb
3_4_placed_FROM := 3_3_chains.odb
4_1_cts_FROM := 3_4_placed.odb
4_2_repair_FROM := 4_1_cts.odb
5_1_groute_FROM := 4_2_repair.odb
5_2_droute_FROM := 5_1_groute.odb
5_3_final_FROM := 5_2_droute.odb
2_1_floorplan_SCRIPTS = flow/floorplan.tcl flow/$($(1)_DESIGN).floorplan.tcl
2_2_scan_SCRIPTS = flow/scan_swap.tcl
2_3_tapcell_SCRIPTS = flow/tapcell.tcl
2_4_pdn_SCRIPTS = flow/pdn.tcl
3_1_global_SCRIPTS = flow/global_place.tcl
3_2_spares_SCRIPTS = flow/spares.tcl
3_3_chains_SCRIPTS = flow/scan_stitch.tcl
3_4_placed_SCRIPTS = flow/detailed_place.tcl
4_1_cts_SCRIPTS = flow/clock_tree.tcl flow/scan_reorder.tcl
4_2_repair_SCRIPTS = flow/cts_repair.tcl
5_1_groute_SCRIPTS = flow/global_route.tcl
5_2_droute_SCRIPTS = flow/detailed_route.tcl
5_3_final_SCRIPTS = flow/final.tcl

# A stage reruns only when the content of its inputs changes. Each stage has
# a file of the inputs' checksums, which is rewritten only when they differ,
# so that its date moves only then.
define checksum
	@mkdir -p $(dir $(1))
	@{ echo "$(TOOL_VERSIONS)"; sha256sum $(2); } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

define level_rules
$(BUILD)/$(1)/synth.sum: $$($(1)_RTL) $$($(1)_VIEWS) FORCE
	$$(call checksum,$$@,$$($(1)_RTL) $$($(1)_VIEWS) tools/synth.tcl constraints/$$($(1)_DESIGN).func.sdc)

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.sum
	@echo "synthesis: $(1)"
	@rm -rf $(BUILD)/$(1)/stages
	$$(call synthesize,$(1),$$($(1)_DESIGN),$(BUILD)/$(1),constraints/$$($(1)_DESIGN).func.sdc,$$($(1)_THREADS),$$($(1)_MACRO_LIBS),$$($(1)_MACRO_LEFS),$$($(1)_RTL))

$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(1),$(stage))))
endef

# $(1) level, $(2) stage
define stage_rules
$(2)_INPUT_$(1) := $(BUILD)/$(1)/$($(2)_FROM)
$(2)_LATE_$(1) := $(filter $(2),$(ROUTE_STAGES))
$(2)_VIEWS_$(1) := $$(if $$($(2)_LATE_$(1)),$$($(1)_LATE_VIEWS),$$($(1)_VIEWS))
$(2)_THREADS_$(1) := $$(if $$($(2)_LATE_$(1)),$$($(1)_ROUTE_THREADS),$$($(1)_PLACE_THREADS))

$(BUILD)/$(1)/$(2).sum: $$($(2)_INPUT_$(1)) $$($(2)_VIEWS_$(1)) FORCE
	$$(call checksum,$$@,$$($(2)_INPUT_$(1)) $$($(2)_VIEWS_$(1)) $$(call $(2)_SCRIPTS,$(1)) flow/load.tcl flow/$$($(1)_DESIGN).cfg.tcl constraints/$$($(1)_DESIGN).func.sdc)

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sum
	@echo "layout: $(1) $(2)"
	FLOW_DESIGN=$$($(1)_DESIGN) FLOW_THREADS=$$($(2)_THREADS_$(1)) FLOW_BUILD=$(BUILD) \
	FLOW_SLICE_VIEWS=$(BUILD)/slice/$$(if $$($(2)_LATE_$(1)),final,early) \
	FLOW_OUTPUT=$$@ FLOW_REPORT=$(BUILD)/$(1)/$(2).rpt \
	$(if $(filter 2_1_floorplan,$(2)),FLOW_NETLIST=$$($(2)_INPUT_$(1)),FLOW_INPUT_DB=$$($(2)_INPUT_$(1))) \
	$$(call layout,$$($(2)_THREADS_$(1)),$(BUILD)/$(1)/$(2).log,$$(firstword $$(call $(2)_SCRIPTS,$(1))))
endef

$(eval $(call level_rules,slice))
$(eval $(call level_rules,top))

# GDS
# Each level's layout with the cells' own layouts; the SRAMs have none
define gds_rules
$(BUILD)/$(1)/6_gds.sum: $(BUILD)/$(1)/5_3_final.odb $$($(1)_LATE_VIEWS) FORCE
	$$(call checksum,$$@,$(BUILD)/$(1)/5_3_final.odb $$($(1)_LATE_VIEWS) flow/gds.tcl flow/load.tcl flow/$$($(1)_DESIGN).cfg.tcl)

$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/6_gds.sum
	@echo "gds: $(1)"
	FLOW_DESIGN=$$($(1)_DESIGN) FLOW_THREADS=4 FLOW_BUILD=$(BUILD) FLOW_SLICE_VIEWS=$(BUILD)/slice/final \
	FLOW_INPUT_DB=$(BUILD)/$(1)/5_3_final.odb FLOW_OUTPUT=$$@ \
	$$(call layout,4,$(BUILD)/$(1)/6_gds.log,flow/gds.tcl)
endef

$(eval $(call gds_rules,slice))
$(eval $(call gds_rules,top))

# SLICE VIEWS FOR THE TOP
# Each corner's timing model is written in a tool run of its own.
$(BUILD)/slice/early/views.sum: $(BUILD)/slice/3_4_placed.odb FORCE
	@mkdir -p $(BUILD)/slice/early
	$(call checksum,$@,$(BUILD)/slice/3_4_placed.odb flow/views.tcl flow/load.tcl flow/mte_slice.cfg.tcl constraints/mte_slice.func.sdc)

$(EARLY_VIEWS) &: $(BUILD)/slice/early/views.sum
	@echo "views: slice, placed"
	@mkdir -p $(BUILD)/slice/early
	for corner in ss tt ff; do \
	  FLOW_DESIGN=mte_slice FLOW_THREADS=4 FLOW_BUILD=$(BUILD) FLOW_CORNERS=$$corner FLOW_INPUT_DB=$(BUILD)/slice/3_4_placed.odb \
	  FLOW_OUTPUT=$(BUILD)/slice/early/mte_slice_$$corner.lib FLOW_LEF=$(BUILD)/slice/early/mte_slice.lef \
	  $(call layout,4,$(BUILD)/slice/early/views_$$corner.log,flow/views.tcl) || exit 1; \
	done

$(BUILD)/slice/final/views.sum: $(BUILD)/slice/5_3_final.odb $(BUILD)/slice/6_final.gds FORCE
	$(call checksum,$@,$(BUILD)/slice/5_3_final.odb $(BUILD)/slice/5_3_final.spef $(BUILD)/slice/6_final.gds flow/views.tcl flow/load.tcl flow/mte_slice.cfg.tcl constraints/mte_slice.func.sdc)

$(FINAL_VIEWS) &: $(BUILD)/slice/final/views.sum
	@echo "views: slice, routed"
	@mkdir -p $(BUILD)/slice/final
	for corner in ss tt ff; do \
	  FLOW_DESIGN=mte_slice FLOW_THREADS=4 FLOW_BUILD=$(BUILD) FLOW_CORNERS=$$corner FLOW_INPUT_DB=$(BUILD)/slice/5_3_final.odb \
	  FLOW_SPEF=$(BUILD)/slice/5_3_final.spef FLOW_CLOCK_TREE=1 \
	  FLOW_OUTPUT=$(BUILD)/slice/final/mte_slice_$$corner.lib FLOW_LEF=$(BUILD)/slice/final/mte_slice.lef \
	  $(call layout,4,$(BUILD)/slice/final/views_$$corner.log,flow/views.tcl) || exit 1; \
	done
	cp $(BUILD)/slice/6_final.gds $(BUILD)/slice/final/mte_slice.gds

# TARGETS
lint:
	$(call lint_rtl,mte_slice,$(SLICE_RTL) $(MODELS))
	$(call lint_rtl,mte_top,$(COMMON_RTL) $(filter-out $(COMMON_RTL),$(SLICE_RTL)) $(filter-out $(COMMON_RTL),$(TOP_RTL)) $(MODELS))

synth-slice: $(BUILD)/slice/synth.v
place-slice: $(BUILD)/slice/3_4_placed.odb
route-slice: $(BUILD)/slice/5_3_final.odb
gds-slice: $(BUILD)/slice/6_final.gds
views-slice: $(FINAL_VIEWS)
synth-top: $(BUILD)/top/synth.v
place-top: $(BUILD)/top/3_4_placed.odb
route-top: $(BUILD)/top/5_3_final.odb
gds-top: $(BUILD)/top/6_final.gds

check: check-slice check-top

# The floorplan and scan targets, on the placed layout (in CI) or on the
# routed one (LAYOUT_STAGE=5_3_final)
LAYOUT_STAGE ?= 3_4_placed
define check_rules
check-$(1): $(BUILD)/$(1)/$(LAYOUT_STAGE).odb
	FLOW_DESIGN=$$($(1)_DESIGN) FLOW_THREADS=4 FLOW_BUILD=$(BUILD) FLOW_INPUT_DB=$$< \
	  $$(call layout,4,$(BUILD)/$(1)/check_$(LAYOUT_STAGE).log,flow/check_targets.tcl); status=$$$$?; \
	  grep -E "^(FAIL|CHECK|utilization|scan|chain|spares|channel|pins)" $(BUILD)/$(1)/check_$(LAYOUT_STAGE).log; exit $$$$status
endef
$(eval $(call check_rules,slice))
$(eval $(call check_rules,top))

early: place-slice place-top
	signoff run signoff/mte_slice.toml --early $(BUILD)/slice/3_4_placed.def
	signoff run signoff/mte_top.toml --early $(BUILD)/top/3_4_placed.def -D views=early

equivalence: equivalence-slice equivalence-top

# The memory channels read their class tables at an index that can pass the
# end (five classes under a three-bit index), where the RTL gives x: at the
# slice such an x may take any value. The top's x are case defaults that no
# select reaches, and its netlist has to agree whatever they hold.
equivalence-slice: $(BUILD)/slice/3_4_placed.odb
	$(call equivalence,mte_slice,$(BUILD)/slice/equivalence,$(BUILD)/slice/3_4_placed.v,$(BUILD)/slice/stages,$(SRAM_LIBS),$(SLICE_RTL),dont_care)

equivalence-top: $(BUILD)/top/3_4_placed.odb
	$(call equivalence,mte_top,$(BUILD)/top/equivalence,$(BUILD)/top/3_4_placed.v,$(BUILD)/top/stages,$(BUILD)/slice/early/mte_slice_ss.lib,$(TOP_RTL),free)

# The routed netlists of a0 against the same RTL, with the synthesis stages
# as hints. The b0 netlists are left to sign-off's equiv check: they keep
# a0's synthesis names, while the b0 RTL's reference numbers its nets anew,
# and the search finds no relation between the registers in its budget.
equivalence-routed: equivalence-routed-slice equivalence-routed-top

equivalence-routed-slice: $(BUILD)/slice/5_3_final.odb
	$(call equivalence,mte_slice,$(BUILD)/slice/equivalence_routed,$(BUILD)/slice/5_3_final.v,$(BUILD)/slice/stages,$(SRAM_LIBS),$(SLICE_RTL),dont_care)

equivalence-routed-top: $(BUILD)/top/5_3_final.odb $(FINAL_VIEWS)
	$(call equivalence,mte_top,$(BUILD)/top/equivalence_routed,$(BUILD)/top/5_3_final.v,$(BUILD)/top/stages,$(BUILD)/slice/final/mte_slice_ss.lib,$(TOP_RTL),free)

clean:
	rm -rf $(BUILD)/slice $(BUILD)/top

FORCE:

# CONTINUOUS INTEGRATION
# Function at both levels (bench, coverage, mutants), both levels' flow
# through placement with the target checks, equivalence and the respin hook,
# the reset X check, and the early sign-off of both levels on their placed
# layouts. Each sign-off run writes to a folder of its own.
SIGNOFF_JOBS ?= 8

# The parts run side by side on the CI machine's 15 cores. The top's
# function checks take longest (their mutants), so they get 10 cores. The
# other parts queue on the remaining 5: the flow (which the reset X check
# and the early sign-offs need), the reset X check, the top bench's own
# runs, the two early sign-offs together, then the slice's function checks. The queue goes on past a failed part, and the
# target fails if any part failed.
CI_LOG := $(BUILD)/ci
CI_CHECKS := lock,design,bench,coverage,mutants
CI_TOP_JOBS := 10
CI_QUEUE_JOBS := 5
CI_FLOW_THREADS := 4
CI_EARLY_SLICE_JOBS := 2
CI_EARLY_TOP_JOBS := 3

# One part: its output goes to $(CI_LOG)/NAME.log, its outcome and wall time
# to the summary, and the end of its log is printed when it fails:
# $(call ci_part,NAME,COMMAND)
ci_part = mkdir -p $(CI_LOG); start=$$(date +%s); echo "ci: $(1) started at $$(date +%T)"; \
  $(2) > $(CI_LOG)/$(1).log 2>&1; status=$$?; \
  outcome="$$([ $$status -eq 0 ] && echo passed || echo "FAILED (exit $$status)")"; \
  line="$$(printf '%-16s %-18s %5d s' $(1) "$$outcome" $$(( $$(date +%s) - start )))"; \
  echo "$$line" >> $(CI_LOG)/summary.txt; echo "ci: $$line"; \
  if [ $$status -ne 0 ]; then echo "ci: end of $(CI_LOG)/$(1).log"; tail -n 200 $(CI_LOG)/$(1).log; fi; \
  exit $$status

ci: lint
	@rm -rf $(CI_LOG) && mkdir -p $(CI_LOG)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j 2 ci-function-top ci-queue; status=$$?; \
	echo "ci: parts"; sort $(CI_LOG)/summary.txt; \
	echo "ci: $$([ $$status -eq 0 ] && echo passed || echo FAILED) in $$(( $$(date +%s) - start )) s"; \
	exit $$status

ci-queue:
	@status=0; \
	$(MAKE) --no-print-directory ci-flow || status=1; \
	$(MAKE) --no-print-directory ci-xcheck || status=1; \
	$(MAKE) --no-print-directory ci-bench-own || status=1; \
	$(MAKE) --no-print-directory ci-early-slice & slice=$$!; \
	$(MAKE) --no-print-directory ci-early-top & top=$$!; \
	wait $$slice || status=1; \
	wait $$top || status=1; \
	$(MAKE) --no-print-directory ci-function-slice || status=1; \
	exit $$status

ci-function-top:
	@$(call ci_part,function-top,signoff run signoff/mte_top.toml --only $(CI_CHECKS) \
	  -j $(CI_TOP_JOBS) --out $(BUILD)/signoff/ci_top_function)

ci-function-slice:
	@$(call ci_part,function-slice,signoff run signoff/mte_slice.toml --only $(CI_CHECKS) \
	  -j $(CI_QUEUE_JOBS) --out $(BUILD)/signoff/ci_slice_function)

# The top's placement takes 8 threads outside CI
ci-flow:
	@$(call ci_part,flow,$(MAKE) --no-print-directory slice_PLACE_THREADS=$(CI_FLOW_THREADS) top_PLACE_THREADS=$(CI_FLOW_THREADS) \
	  place-slice check-slice equivalence-slice place-top check-top equivalence-top hook-top vt-share pin-order)

ci-xcheck:
	@$(call ci_part,xcheck,$(MAKE) --no-print-directory xcheck)

# The top bench's own runs on both revisions (mk/bench.mk)
ci-bench-own:
	@$(call ci_part,bench-own,$(MAKE) --no-print-directory bench-own)

ci-early-slice:
	@$(call ci_part,early-slice,signoff run signoff/mte_slice.toml --early $(BUILD)/slice/3_4_placed.def \
	  -j $(CI_EARLY_SLICE_JOBS) --out $(BUILD)/signoff/ci_slice_early)

ci-early-top:
	@$(call ci_part,early-top,signoff run signoff/mte_top.toml --early $(BUILD)/top/3_4_placed.def -D views=early \
	  -j $(CI_EARLY_TOP_JOBS) --out $(BUILD)/signoff/ci_top_early)

.PHONY: ci ci-queue ci-function-top ci-function-slice ci-flow ci-xcheck ci-bench-own ci-early-slice ci-early-top

# Respin hook of the top: the kept flops and their setup slack
hook-top: $(BUILD)/top/$(LAYOUT_STAGE).odb
	FLOW_DESIGN=mte_top FLOW_THREADS=4 FLOW_BUILD=$(BUILD) FLOW_INPUT_DB=$< FLOW_REPORT=$(BUILD)/top/hook_$(LAYOUT_STAGE).rpt \
	  $(if $(filter 5_3_final,$(LAYOUT_STAGE)),FLOW_CLOCK_TREE=1 FLOW_SPEF=$(BUILD)/top/5_3_final.spef FLOW_SLICE_VIEWS=$(BUILD)/slice/final) \
	  $(call layout,4,$(BUILD)/top/hook_$(LAYOUT_STAGE).log,flow/report_hook.tcl); status=$$?; \
	  cat $(BUILD)/top/hook_$(LAYOUT_STAGE).rpt; exit $$status

.PHONY: hook-top

# Layout pictures of the routed levels for the documents (the layout tool's
# viewer, without a display)
SRAM_LEF_LIST := $(SRAM_LEFS)
pictures: $(BUILD)/slice/5_3_final.odb $(BUILD)/top/5_3_final.odb
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(SRAM_LEF_LIST)" PICTURE_DEF=$(BUILD)/slice/5_3_final.def \
	  PICTURE_RESOLUTION=0.25 PICTURE_PNG=doc/images/mte_slice_routed.png PICTURE_HIDE="M1 V1 M5 V4" \
	  $(call draw,$(BUILD)/slice/picture.log)
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(BUILD)/slice/final/mte_slice.lef" PICTURE_DEF=$(BUILD)/top/5_3_final.def \
	  PICTURE_RESOLUTION=1.0 PICTURE_PNG=doc/images/mte_top_routed.png PICTURE_HIDE="M1 V1 M5 V5 M6 V6 M7" \
	  $(call draw,$(BUILD)/top/picture.log)

.PHONY: pictures

# SLVT share of each placed level
vt-share: $(BUILD)/slice/$(LAYOUT_STAGE).odb $(BUILD)/top/$(LAYOUT_STAGE).odb
	python3 scripts/vt_share.py $(BUILD)/slice/$(LAYOUT_STAGE).v
	python3 scripts/vt_share.py $(BUILD)/top/$(LAYOUT_STAGE).v

.PHONY: vt-share

# South pins of the top against the frozen order of the integration notes
pin-order: $(BUILD)/top/$(LAYOUT_STAGE).odb
	python3 scripts/pin_order.py doc/integration.rst $(BUILD)/top/$(LAYOUT_STAGE).def

.PHONY: pin-order

# RESET X CHECK
# Four-state simulation of each level from X: both resets, then the clocks
# with every input idle; no control output may be unknown after the release.
# The RTL runs with the project's models, the placed netlists with the kit's
# cell models (written under the netlists' cell names) and the SRAM models,
# the top's netlist with the slice's. Run without -j: each simulation takes
# XCHECK_THREADS threads.
XCHECK_WORK ?= $(BUILD)/xcheck
XCHECK_THREADS := 4
XCHECK_CELLS := $(XCHECK_WORK)/cells.v
SRAM_MODELS := $(filter tb/models/fakeram%,$(MODELS))
SLICE_NETLIST := $(BUILD)/slice/$(LAYOUT_STAGE).v
TOP_NETLIST := $(BUILD)/top/$(LAYOUT_STAGE).v

xcheck: xcheck-slice-rtl xcheck-top-rtl xcheck-slice-gate xcheck-top-gate

xcheck-slice-rtl:
	@mkdir -p $(XCHECK_WORK)
	$(call simulate,mte_slice_xcheck,$(XCHECK_THREADS),$(XCHECK_WORK)/slice_rtl.log,$(SLICE_RTL) $(MODELS) tests/xcheck/mte_slice_xcheck.sv)

xcheck-top-rtl:
	@mkdir -p $(XCHECK_WORK)
	$(call simulate,mte_top_xcheck,$(XCHECK_THREADS),$(XCHECK_WORK)/top_rtl.log,$(COMMON_RTL) $(filter-out $(COMMON_RTL),$(SLICE_RTL)) $(filter-out $(COMMON_RTL),$(TOP_RTL)) $(MODELS) tests/xcheck/mte_top_xcheck.sv)

# The kit's models are written again whenever the netlists change; a missing
# netlist stops here.
$(XCHECK_CELLS): FORCE
	python3 scripts/xcheck_cells.py $(PLATFORM)/verilog/stdcell $@ $(SLICE_NETLIST) $(TOP_NETLIST)

xcheck-slice-gate: $(XCHECK_CELLS)
	$(call simulate,mte_slice_xcheck,$(XCHECK_THREADS),$(XCHECK_WORK)/slice_gate.log,-nospecify $(XCHECK_CELLS) $(SRAM_MODELS) $(SLICE_NETLIST) tests/xcheck/mte_slice_xcheck.sv)

xcheck-top-gate: $(XCHECK_CELLS)
	$(call simulate,mte_top_xcheck,$(XCHECK_THREADS),$(XCHECK_WORK)/top_gate.log,-nospecify $(XCHECK_CELLS) $(SRAM_MODELS) $(SLICE_NETLIST) $(TOP_NETLIST) tests/xcheck/mte_top_xcheck.sv)

.PHONY: xcheck xcheck-slice-rtl xcheck-top-rtl xcheck-slice-gate xcheck-top-gate

# Scan shift simulation through every chain of the placed netlists
SCAN_WORK ?= $(BUILD)/scan_flush
scan-flush: $(BUILD)/slice/$(LAYOUT_STAGE).odb $(BUILD)/top/$(LAYOUT_STAGE).odb
	python3 scripts/scan_flush.py --slice $(BUILD)/slice/$(LAYOUT_STAGE).v --top $(BUILD)/top/$(LAYOUT_STAGE).v \
	  --work $(SCAN_WORK) --threads 4

.PHONY: scan-flush

# SIGN-OFF
# Both levels of a0 from a clean checkout to GDS, b0 from them by its
# metal-only changes, the sign-off command on each configuration in turn,
# and the project's own checks on the routed layouts of both revisions
# (a0 identity, b0 gate count, XOR, scan flush and reset check). Every step
# runs; the target fails if any of them failed.
# The b0 configurations read the patched sources (b0-sources) and the b0
# synthesis (b0-synth) besides the b0 layouts (eco).
# A run records its figures in runs/signoff.csv (SIGNOFF_FLAGS). The
# release run is made with SIGNOFF_FLAGS=--release once the record of the
# same layouts is committed: the command compares a release's figures with
# the record, and refuses --record beside --release. SIGNOFF_LEVELS names
# the configurations that the sign-off command judges, both levels of both
# revisions by default; everything is built and checked in any case.
SIGNOFF_FLAGS ?= --record
SIGNOFF_LEVELS ?= slice top slice_b0 top_b0
signoff: gds-slice views-slice gds-top eco b0-sources b0-synth
	status=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  signoff run signoff/mte_$$level.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	done; \
	$(MAKE) -k final-checks || status=1; \
	exit $$status

final-checks:
	$(MAKE) -k LAYOUT_STAGE=5_3_final check-slice check-top hook-top vt-share pin-order xcheck-slice-gate xcheck-top-gate \
	  clock-report flat-timing scan-flush equivalence-routed layout-identity-check eco-gates xor-slice xor-top b0-checks

.PHONY: signoff final-checks route-slice route-top gds-slice gds-top

# CELL COUNTS
# The tables of the plan's cell counts: cells and registers by unit at
# synthesis, routed cells by class, and the engine against the plan
cell-counts: $(BUILD)/slice/5_3_final.odb $(BUILD)/top/5_3_final.odb
	python3 scripts/cell_counts.py --output $(BUILD)/cell_counts.rst
	@echo "tables in $(BUILD)/cell_counts.rst"

.PHONY: cell-counts

# FLAT TIMING
# The whole chip with the slices' own cells, from sign-off's final netlists
# and extracted parasitics: setup at SS and hold at FF, in both modes. All
# four runs are made; the target fails if any of them did.
FLAT_WORK := $(BUILD)/flat
FLAT_TOP := $(BUILD)/signoff/mte_top
FLAT_SLICE := $(BUILD)/signoff/mte_slice
FLAT_RUNS := ss/func ss/shift ff/func ff/shift

flat-timing:
	@mkdir -p $(FLAT_WORK)
	@status=0; \
	for run in $(FLAT_RUNS); do \
	  corner=$${run%/*}; mode=$${run#*/}; tag=$$(echo $$corner | tr a-z A-Z); \
	  FLAT_TOP_NETLIST=$(FLAT_TOP)/layout/final.v FLAT_SLICE_NETLIST=$(FLAT_SLICE)/layout/final.v \
	  FLAT_TOP_SPEF=$(FLAT_TOP)/parasitics/$$tag.spef FLAT_SLICE_SPEF=$(FLAT_SLICE)/parasitics/$$tag.spef \
	  FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_REPORT=$(FLAT_WORK)/$${corner}_$$mode.rpt \
	  $(call layout,4,$(FLAT_WORK)/$${corner}_$$mode.log,flow/flat_timing.tcl) || status=1; \
	  grep -E "^(FLAT|flat) " $(FLAT_WORK)/$${corner}_$$mode.log; \
	done; exit $$status

# CLOCK TREES
# Skew, insertion delay and the port flops' spread of each level's routed
# layout at SS, TT and FF, on its extracted parasitics (the figures of the
# integration notes)
clock-report: $(BUILD)/slice/5_3_final.odb $(BUILD)/top/5_3_final.odb
	FLOW_DESIGN=mte_slice FLOW_THREADS=4 FLOW_BUILD=$(BUILD) FLOW_INPUT_DB=$(BUILD)/slice/5_3_final.odb FLOW_CORNERS="ss tt ff" \
	  FLOW_SPEF=$(BUILD)/slice/5_3_final.spef FLOW_REPORT=$(BUILD)/slice/clock.rpt \
	  $(call layout,4,$(BUILD)/slice/clock.log,flow/clock_report.tcl)
	FLOW_DESIGN=mte_top FLOW_THREADS=4 FLOW_BUILD=$(BUILD) FLOW_SLICE_VIEWS=$(BUILD)/slice/final FLOW_CORNERS="ss tt ff" \
	  FLOW_INPUT_DB=$(BUILD)/top/5_3_final.odb FLOW_SPEF=$(BUILD)/top/5_3_final.spef FLOW_REPORT=$(BUILD)/top/clock.rpt \
	  $(call layout,4,$(BUILD)/top/clock.log,flow/clock_report.tcl)
	cat $(BUILD)/slice/clock.rpt $(BUILD)/top/clock.rpt

.PHONY: flat-timing clock-report

# REVISION B0 AND HAND-OFF
# Rules for the b0 sources, its metal-only change of each level, and the
# hand-off views of both revisions
include $(sort $(wildcard mk/*.mk))
