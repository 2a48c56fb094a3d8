# HAND-OFF
# What chip integration takes for each revision and level, under
# $(HANDOFF)/REV/LEVEL: GDS, abstract, timing views at SS, TT and FF,
# netlist, parasitics under each corner's name, constraints per mode, the
# spare map, the pins, and reports. The kit's extraction rules hold one RC
# model, so the one SPEF of the routed layout serves every corner.
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
SIGNOFF_REPORTS := $(BUILD)/signoff
GDS_PYTHON := $(or $(PYTHON_EXE),python3)
CELL_LEFS := $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# Layouts of each revision, the targets that make them, and the names of
# their sign-off runs
a0_LAYOUTS := $(BUILD)
b0_LAYOUTS := $(BUILD)/b0
a0_slice_TARGET := gds-slice
a0_top_TARGET := gds-top
a0_views_TARGET := views-slice
b0_slice_TARGET := eco-slice
b0_top_TARGET := eco-top
b0_views_TARGET := views-slice-b0
a0_SIGNOFF_SUFFIX :=
b0_SIGNOFF_SUFFIX := _b0

# The hand-off reads finished layouts as they stand. A layout's target is
# asked for only where one of its files is missing, as after a clean
# checkout, because the stage rules check their inputs on every call and
# would otherwise touch a finished build.
LAYOUT_FILES := 5_3_final.odb 5_3_final.def 5_3_final.v 5_3_final.spef 6_final.gds
VIEW_FILES := mte_slice.lef mte_slice_ss.lib mte_slice_tt.lib mte_slice_ff.lib
missing = $(filter-out $(wildcard $(1)),$(1))
# $(call layout_needs,REV,LEVEL) and $(call views_needs,REV)
layout_needs = $(if $(call missing,$(addprefix $($(1)_LAYOUTS)/$(2)/,$(LAYOUT_FILES))),$($(1)_$(2)_TARGET))
views_needs = $(if $(call missing,$(addprefix $($(1)_LAYOUTS)/slice/final/,$(VIEW_FILES))),$($(1)_views_TARGET))

# Verdict, figures, static drop and slack of a sign-off report, and whether
# the GDS that it judged is the one handed off: $(call signoff_excerpt,REPORT,GDS)
signoff_excerpt = python3 -c 'import hashlib, json, sys; \
  report = json.load(open(sys.argv[1])); \
  print("sign-off", report["name"], report["verdict"], "not run:", " ".join(report["not_run"]) or "none"); \
  print("\n".join(f"figure {key} {value}" for key, value in report["figures"].items())); \
  print("\n".join("{} {} {}: {}".format(check, item["name"], item["status"], item["text"]) \
    for check in ("ir", "slack", "clocks") for item in report["checks"].get(check, {}).get("items", []))); \
  judged = [value for key, value in report["inputs"].items() if key.endswith(".gds")]; \
  same = hashlib.sha256(open(sys.argv[2], "rb").read()).hexdigest() in judged; \
  print("GDS judged by this sign-off run:", "the one handed off" if same else "NOT THE ONE HANDED OFF"); \
  sys.exit(0 if same else 1)' $(1) $(2)

# $(1) revision, $(2) level
define handoff_rules
handoff-$(1)-$(2): $$(call layout_needs,$(1),$(2)) $$(call views_needs,$(1)) \
                   $(if $(filter b0,$(1)),$$(call layout_needs,a0,$(2)))
	@echo "hand-off: $(1) $(2)"
	rm -rf $(HANDOFF)/$(1)/$(2) $(HANDOFF_WORK)/$(1)/$(2)
	mkdir -p $(HANDOFF)/$(1)/$(2)/reports $(HANDOFF_WORK)/$(1)/$(2)

# Layout, netlist and parasitics
	cp $($(1)_LAYOUTS)/$(2)/6_final.gds $(HANDOFF)/$(1)/$(2)/$($(2)_DESIGN).gds
	cp $($(1)_LAYOUTS)/$(2)/5_3_final.v $(HANDOFF)/$(1)/$(2)/$($(2)_DESIGN).v
	for corner in $(HANDOFF_CORNERS); do \
	  cp $($(1)_LAYOUTS)/$(2)/5_3_final.spef $(HANDOFF)/$(1)/$(2)/$($(2)_DESIGN)_$$$$corner.spef || exit 1; \
	done

# Abstract and timing views: the slice's own from its views, the top's
# written here from its routed layout with the slice's views, one corner
# a run
	$(if $(filter slice,$(2)), \
	  cp $(addprefix $($(1)_LAYOUTS)/slice/final/,$(VIEW_FILES)) $(HANDOFF)/$(1)/slice/, \
	  for corner in $(HANDOFF_CORNERS); do \
	    FLOW_DESIGN=mte_top FLOW_THREADS=4 FLOW_BUILD=$(BUILD) FLOW_SLICE_VIEWS=$($(1)_LAYOUTS)/slice/final \
	    FLOW_INPUT_DB=$($(1)_LAYOUTS)/top/5_3_final.odb FLOW_SPEF=$($(1)_LAYOUTS)/top/5_3_final.spef \
	    FLOW_CORNERS=$$$$corner FLOW_LIBERTY=$(HANDOFF)/$(1)/top/mte_top_$$$$corner.lib \
	    FLOW_LEF=$(HANDOFF)/$(1)/top/mte_top.lef \
	    $(call layout,4,$(HANDOFF_WORK)/$(1)/top/views_$$$$corner.log,flow/handoff_views.tcl) \
	      || { tail -3 $(HANDOFF_WORK)/$(1)/top/views_$$$$corner.log; exit 1; }; \
	  done)

# Constraints per mode as the timer holds them on the layout, with the
# level's slack at SS and FF; each must name no helper or install path
# and give the same slack read back alone. The first run also lists the
# pins.
	for mode in $(HANDOFF_MODES); do \
	  sdc=$(HANDOFF)/$(1)/$(2)/$($(2)_DESIGN).$$$$mode.sdc; \
	  FLOW_DESIGN=$($(2)_DESIGN) FLOW_THREADS=4 FLOW_BUILD=$(BUILD) FLOW_SLICE_VIEWS=$($(1)_LAYOUTS)/slice/final \
	  FLOW_INPUT_DB=$($(1)_LAYOUTS)/$(2)/5_3_final.odb FLOW_SPEF=$($(1)_LAYOUTS)/$(2)/5_3_final.spef \
	  FLOW_MODE=$$$$mode FLOW_SDC=$$$$sdc FLOW_REPORT=$(HANDOFF)/$(1)/$(2)/reports/timing_$$$$mode.txt \
	  FLOW_PINS=$(HANDOFF)/$(1)/$(2)/$($(2)_DESIGN)_pins.csv \
	  $(call layout,4,$(HANDOFF_WORK)/$(1)/$(2)/sdc_$$$$mode.log,flow/handoff_views.tcl) \
	    || { tail -3 $(HANDOFF_WORK)/$(1)/$(2)/sdc_$$$$mode.log; exit 1; }; \
	  if grep -nE '^[[:space:]]*source[[:space:]]|/opt/' $$$$sdc; then \
	    echo "HANDOFF FAIL: $$$$sdc sources a file or names an install path"; exit 1; \
	  fi; \
	  FLOW_DESIGN=$($(2)_DESIGN) FLOW_THREADS=4 FLOW_BUILD=$(BUILD) FLOW_SLICE_VIEWS=$($(1)_LAYOUTS)/slice/final \
	  FLOW_INPUT_DB=$($(1)_LAYOUTS)/$(2)/5_3_final.odb FLOW_SPEF=$($(1)_LAYOUTS)/$(2)/5_3_final.spef \
	  FLOW_MODE=$$$$mode FLOW_SDC_READ=$$$$sdc FLOW_REPORT=$(HANDOFF_WORK)/$(1)/$(2)/read_back_$$$$mode.txt \
	  $(call layout,4,$(HANDOFF_WORK)/$(1)/$(2)/read_back_$$$$mode.log,flow/handoff_views.tcl) \
	    || { tail -3 $(HANDOFF_WORK)/$(1)/$(2)/read_back_$$$$mode.log; exit 1; }; \
	  if ! cmp -s $(HANDOFF)/$(1)/$(2)/reports/timing_$$$$mode.txt $(HANDOFF_WORK)/$(1)/$(2)/read_back_$$$$mode.txt; then \
	    echo "HANDOFF FAIL: $$$$sdc read back alone gives other slack"; \
	    diff $(HANDOFF)/$(1)/$(2)/reports/timing_$$$$mode.txt $(HANDOFF_WORK)/$(1)/$(2)/read_back_$$$$mode.txt; exit 1; \
	  fi; \
	  grep "^slack" $(HANDOFF)/$(1)/$(2)/reports/timing_$$$$mode.txt; \
	done

# South pin order of the top against the frozen order
	$(if $(filter top,$(2)), \
	  python3 scripts/pin_order.py doc/integration.rst $($(1)_LAYOUTS)/top/5_3_final.def \
	    > $(HANDOFF)/$(1)/top/reports/pin_order.txt; status=$$$$?; cat $(HANDOFF)/$(1)/top/reports/pin_order.txt; exit $$$$status)

# Spare map, with the cells that b0 connects marked
	python3 scripts/spare_map.py --def $($(1)_LAYOUTS)/$(2)/5_3_final.def --out $(HANDOFF)/$(1)/$(2)/$($(2)_DESIGN)_spares.csv \
	  $(if $(filter b0,$(1)),--a0-netlist $(BUILD)/$(2)/5_3_final.v --b0-netlist $($(1)_LAYOUTS)/$(2)/5_3_final.v \
	    --lef $(CELL_LEFS) $(SRAM_LEFS) $(if $(filter top,$(2)),$($(1)_LAYOUTS)/slice/final/mte_slice.lef)) \
	  > $(HANDOFF)/$(1)/$(2)/reports/spares.txt; status=$$$$?; cat $(HANDOFF)/$(1)/$(2)/reports/spares.txt; exit $$$$status

# Sign-off figures, where the level has been signed off
	report=$(SIGNOFF_REPORTS)/$($(2)_DESIGN)$($(1)_SIGNOFF_SUFFIX)/report.json; \
	if [ -f $$$$report ]; then \
	  $(call signoff_excerpt,$$$$report,$(HANDOFF)/$(1)/$(2)/$($(2)_DESIGN).gds) > $(HANDOFF)/$(1)/$(2)/reports/signoff.txt; status=$$$$?; \
	  grep -E "^(sign-off|ir |GDS)" $(HANDOFF)/$(1)/$(2)/reports/signoff.txt; exit $$$$status; \
	else \
	  echo "no sign-off report at $$$$report" | tee $(HANDOFF)/$(1)/$(2)/reports/signoff.txt; \
	fi

# The XOR of the two revisions' GDS
	$(if $(filter b0,$(1)), \
	  $(GDS_PYTHON) scripts/gds_xor.py $(BUILD)/$(2)/6_final.gds $(b0_LAYOUTS)/$(2)/6_final.gds --jobs 4 --expect-difference \
	    > $(HANDOFF)/b0/$(2)/reports/xor.txt; status=$$$$?; tail -2 $(HANDOFF)/b0/$(2)/reports/xor.txt; exit $$$$status)
	@echo "hand-off: $(1) $(2) in $(HANDOFF)/$(1)/$(2)"
endef
$(foreach revision,a0 b0,$(foreach level,slice top,$(eval $(call handoff_rules,$(revision),$(level)))))

handoff: handoff-a0 handoff-b0
handoff-a0: handoff-a0-slice handoff-a0-top
handoff-b0: handoff-b0-slice handoff-b0-top

.PHONY: handoff handoff-a0 handoff-b0 handoff-a0-slice handoff-a0-top handoff-b0-slice handoff-b0-top

# XOR OF THE REVISIONS
# Each level's b0 GDS against its a0 GDS: only V1, M2 and the layers above
# may differ, and something must
define xor_rules
xor-$(1): $$(call layout_needs,a0,$(1)) $$(call layout_needs,b0,$(1))
	$(GDS_PYTHON) scripts/gds_xor.py $(BUILD)/$(1)/6_final.gds $(b0_LAYOUTS)/$(1)/6_final.gds --jobs 4 --expect-difference
endef
$(eval $(call xor_rules,slice))
$(eval $(call xor_rules,top))

.PHONY: xor-slice xor-top

# LAYOUT IDENTITY
# Digests of the a0 layouts by layer, and of their DEF, recorded in runs/;
# the check computes them again and fails on any difference
IDENTITY_DIR ?= runs
IDENTITY_COMMIT = $(shell git describe --always --dirty 2>/dev/null || echo unknown)

layout-identity: $(call layout_needs,a0,slice) $(call layout_needs,a0,top)
	for level in slice top; do \
	  $(GDS_PYTHON) scripts/layout_identity.py --gds $(BUILD)/$$level/6_final.gds --def $(BUILD)/$$level/5_3_final.def \
	    --commit $(IDENTITY_COMMIT) --out $(IDENTITY_DIR)/a0_identity_$$level.txt || exit 1; \
	done

layout-identity-check: $(call layout_needs,a0,slice) $(call layout_needs,a0,top)
	status=0; \
	for level in slice top; do \
	  $(GDS_PYTHON) scripts/layout_identity.py --gds $(BUILD)/$$level/6_final.gds --def $(BUILD)/$$level/5_3_final.def \
	    --check $(IDENTITY_DIR)/a0_identity_$$level.txt || status=1; \
	done; exit $$status

.PHONY: layout-identity layout-identity-check
