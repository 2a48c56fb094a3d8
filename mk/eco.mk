# REVISION B0: METAL-ONLY ECOS
# Each level's b0 layout is its a0 routed database with spare cells taking
# the b0 function. Four steps: the edit (eco/LEVEL_b0.tcl), the routing of
# the changed nets with every other wire held (eco/route.tcl), the splice of
# that wiring into the design with its check against a0 (eco/splice.tcl),
# and extraction, timing and the results (eco/finish.tcl). GDS and the
# slice's views follow as for a0, and the top is built on the b0 slice.

B0 := $(BUILD)/b0
B0_SRC ?= $(B0)/src
B0_SLICE_RTL ?= $(addprefix $(B0_SRC)/,$(SLICE_RTL))
B0_TOP_RTL ?= $(addprefix $(B0_SRC)/,$(TOP_RTL))
B0_SLICE_VIEWS := $(B0)/slice/final/mte_slice.lef $(B0)/slice/final/mte_slice_ss.lib \
                  $(B0)/slice/final/mte_slice_tt.lib $(B0)/slice/final/mte_slice_ff.lib \
                  $(B0)/slice/final/mte_slice.gds
ECO_SCRIPTS := eco/common.tcl eco/def.tcl eco/route.tcl eco/splice.tcl eco/finish.tcl flow/load.tcl

.PHONY: b0-synth eco eco-slice views-slice-b0 eco-top equivalence-b0 equivalence-b0-slice \
        equivalence-b0-top eco-gates eco-gates-slice eco-gates-top

# SYNTHESIS
# The b0 RTL by the same script as a0: the reference of the equivalence
# check and the synthesized netlist of b0's sign-off
define b0_synth_rules
$(B0)/$(1)/synth.sum: $(2) $$($(1)_VIEWS) FORCE
	$$(call checksum,$$@,$(2) $$($(1)_VIEWS) tools/synth.tcl constraints/$$($(1)_DESIGN).func.sdc)

$(B0)/$(1)/synth.v: $(B0)/$(1)/synth.sum
	@echo "synthesis: $(1) b0"
	@rm -rf $(B0)/$(1)/stages
	$$(call synthesize,$(1),$$($(1)_DESIGN),$(B0)/$(1),constraints/$$($(1)_DESIGN).func.sdc,$$($(1)_THREADS),$$($(1)_MACRO_LIBS),$$($(1)_MACRO_LEFS),$(2))
endef
$(eval $(call b0_synth_rules,slice,$(B0_SLICE_RTL)))
$(eval $(call b0_synth_rules,top,$(B0_TOP_RTL)))

b0-synth: $(B0)/slice/synth.v $(B0)/top/synth.v

# ECO
# $(1) level. Each step's log keeps the tool's output; its "eco:" lines are
# shown.
ECO_VIEWS_slice := $(slice_LATE_VIEWS)
ECO_VIEWS_top := $(B0_SLICE_VIEWS)
eco_step = $(1) FLOW_THREADS=4 FLOW_BUILD=$(BUILD) $(call layout,4,$(2),$(3)); status=$$?; \
  grep -E "^(eco|ECO)" $(2); exit $$status

define eco_rules
$(B0)/$(1)/eco.sum: $(BUILD)/$(1)/5_3_final.odb $$(ECO_VIEWS_$(1)) FORCE
	$$(call checksum,$$@,$(BUILD)/$(1)/5_3_final.odb $(BUILD)/$(1)/5_3_final.def $$(ECO_VIEWS_$(1)) \
	  eco/$(1)_b0.tcl $(ECO_SCRIPTS) flow/$$($(1)_DESIGN).cfg.tcl constraints/$$($(1)_DESIGN).func.sdc)

$(B0)/$(1)/5_3_final.odb $(B0)/$(1)/5_3_final.def $(B0)/$(1)/5_3_final.v $(B0)/$(1)/5_3_final.spef &: $(B0)/$(1)/eco.sum
	@echo "eco: $(1) b0"
	@rm -rf $(B0)/$(1)/eco
	@mkdir -p $(B0)/$(1)/eco
	@$$(call eco_step,FLOW_DESIGN=$$($(1)_DESIGN) FLOW_SLICE_VIEWS=$(B0)/slice/final ECO_WORK=$(B0)/$(1)/eco \
	  FLOW_INPUT_DB=$(BUILD)/$(1)/5_3_final.odb,$(B0)/$(1)/eco/edit.log,eco/$(1)_b0.tcl)
	@$$(call eco_step,FLOW_DESIGN=$$($(1)_DESIGN) FLOW_SLICE_VIEWS=$(B0)/slice/final ECO_WORK=$(B0)/$(1)/eco,$(B0)/$(1)/eco/route.log,eco/route.tcl)
	@$$(call eco_step,FLOW_DESIGN=$$($(1)_DESIGN) FLOW_SLICE_VIEWS=$(B0)/slice/final ECO_WORK=$(B0)/$(1)/eco \
	  ECO_BASE=$(BUILD)/$(1),$(B0)/$(1)/eco/splice.log,eco/splice.tcl)
	@$$(call eco_step,FLOW_DESIGN=$$($(1)_DESIGN) FLOW_SLICE_VIEWS=$(B0)/slice/final ECO_WORK=$(B0)/$(1)/eco \
	  FLOW_INPUT_DB=$(B0)/$(1)/eco/spliced.odb FLOW_OUTPUT=$(B0)/$(1)/5_3_final.odb FLOW_REPORT=$(B0)/$(1)/eco.rpt,$(B0)/$(1)/eco/finish.log,eco/finish.tcl)
	@cat $(B0)/$(1)/eco.rpt

# GDS, as flow/gds.tcl writes a0's
$(B0)/$(1)/6_gds.sum: $(B0)/$(1)/5_3_final.odb $$(ECO_VIEWS_$(1)) FORCE
	$$(call checksum,$$@,$(B0)/$(1)/5_3_final.odb $$(ECO_VIEWS_$(1)) flow/gds.tcl flow/load.tcl flow/$$($(1)_DESIGN).cfg.tcl)

$(B0)/$(1)/6_final.gds: $(B0)/$(1)/6_gds.sum
	@echo "gds: $(1) b0"
	FLOW_DESIGN=$$($(1)_DESIGN) FLOW_THREADS=4 FLOW_BUILD=$(BUILD) FLOW_SLICE_VIEWS=$(B0)/slice/final \
	FLOW_INPUT_DB=$(B0)/$(1)/5_3_final.odb FLOW_OUTPUT=$$@ \
	$$(call layout,4,$(B0)/$(1)/6_gds.log,flow/gds.tcl)
endef
$(eval $(call eco_rules,slice))
$(eval $(call eco_rules,top))

# SLICE VIEWS FOR THE B0 TOP
# As the a0 routed views: each corner's timing model in a run of its own
$(B0)/slice/final/views.sum: $(B0)/slice/5_3_final.odb $(B0)/slice/6_final.gds FORCE
	$(call checksum,$@,$(B0)/slice/5_3_final.odb $(B0)/slice/5_3_final.spef $(B0)/slice/6_final.gds flow/views.tcl flow/load.tcl flow/mte_slice.cfg.tcl constraints/mte_slice.func.sdc)

$(B0_SLICE_VIEWS) &: $(B0)/slice/final/views.sum
	@echo "views: slice b0, routed"
	@mkdir -p $(B0)/slice/final
	for corner in ss tt ff; do \
	  FLOW_DESIGN=mte_slice FLOW_THREADS=4 FLOW_BUILD=$(BUILD) FLOW_CORNERS=$$corner FLOW_INPUT_DB=$(B0)/slice/5_3_final.odb \
	  FLOW_SPEF=$(B0)/slice/5_3_final.spef FLOW_CLOCK_TREE=1 \
	  FLOW_OUTPUT=$(B0)/slice/final/mte_slice_$$corner.lib FLOW_LEF=$(B0)/slice/final/mte_slice.lef \
	  $(call layout,4,$(B0)/slice/final/views_$$corner.log,flow/views.tcl) || exit 1; \
	done
	cp $(B0)/slice/6_final.gds $(B0)/slice/final/mte_slice.gds

eco-slice: $(B0)/slice/5_3_final.odb $(B0)/slice/6_final.gds
views-slice-b0: $(B0_SLICE_VIEWS)
eco-top: $(B0)/top/5_3_final.odb $(B0)/top/6_final.gds
eco: eco-slice views-slice-b0 eco-top

# EQUIVALENCE
# Each level's b0 netlist against the b0 RTL, as the a0 equivalence targets
# prove theirs
equivalence-b0: equivalence-b0-slice equivalence-b0-top

equivalence-b0-slice: $(B0)/slice/5_3_final.odb $(B0)/slice/synth.v
	$(call equivalence,mte_slice,$(B0)/slice/equivalence,$(B0)/slice/5_3_final.v,$(B0)/slice/stages,$(SRAM_LIBS),$(B0_SLICE_RTL),dont_care)

equivalence-b0-top: $(B0)/top/5_3_final.odb $(B0)/top/synth.v
	$(call equivalence,mte_top,$(B0)/top/equivalence,$(B0)/top/5_3_final.v,$(B0)/top/stages,$(B0)/slice/final/mte_slice_ss.lib,$(B0_TOP_RTL),free)

# GATE COUNT
# The cells whose connections differ between a0 and b0, at each level
eco-gates: eco-gates-slice eco-gates-top

eco-gates-slice: $(B0)/slice/5_3_final.odb
	python3 scripts/eco_gates.py $(BUILD)/slice/5_3_final.v $(B0)/slice/5_3_final.v

eco-gates-top: $(B0)/top/5_3_final.odb
	python3 scripts/eco_gates.py $(BUILD)/top/5_3_final.v $(B0)/top/5_3_final.v

# CHECKS ON THE B0 NETLISTS
# The scan flush and the four-state reset check, as for a0's routed
# netlists. b0 keeps a0's chains, whose lengths a0's stitch logs give.
b0-checks: scan-flush-b0 xcheck-b0

scan-flush-b0: $(B0)/slice/5_3_final.odb $(B0)/top/5_3_final.odb
	python3 scripts/scan_flush.py --slice $(B0)/slice/5_3_final.v --top $(B0)/top/5_3_final.v \
	  --slice-log $(BUILD)/slice/3_3_chains.log --top-log $(BUILD)/top/3_3_chains.log \
	  --work $(B0)/scan_flush --threads 4

xcheck-b0: $(B0)/slice/5_3_final.odb $(B0)/top/5_3_final.odb
	$(MAKE) --no-print-directory -k xcheck-slice-gate xcheck-top-gate XCHECK_WORK=$(B0)/xcheck \
	  SLICE_NETLIST=$(B0)/slice/5_3_final.v TOP_NETLIST=$(B0)/top/5_3_final.v

.PHONY: b0-checks scan-flush-b0 xcheck-b0
