TOOL_VERSIONS := $(shell gatesyn --version 2>&1 | head -1; laypnr --version 2>&1 | head -1; eqcheck --version 2>&1 | head -1)

# Synthesis: $(call synthesize,LEVEL,TOP,OUT_DIR,SDC,THREADS,MACRO_LIBS,MACRO_LEFS,RTL_FILES)
synthesize = gatesyn tools/synth.tcl $(1) $(2) $(3) $(4) $(5) "$(6)" "$(7)" "$(8)" > $(3)/synth.log 2>&1

# Layout: $(call layout,THREADS,LOG,SCRIPT); the stage's settings come from FLOW_* variables
layout = laypnr -exit -no_splash -threads $(1) -log $(2) $(3) > /dev/null

# Equivalence of a layout's netlist with the RTL:
# $(call equivalence,TOP,WORK_DIR,NETLIST,STAGES_DIR,MACRO_LIBS,RTL_FILES,GOLDEN_X)
equivalence = tools/eqcheck.sh $(1) $(2) $(3) $(4) "$(5)" "$(6)" $(7)

# Four-state simulation with its report lines shown; exits as the simulator does:
# $(call simulate,TOP,THREADS,LOG,OPTIONS_AND_FILES)
simulate = poppy sim $(4) --top $(1) --threads $(2) > $(3) 2>&1; status=$$?; \
  grep -E "^(XCHECK|unknown:|note:|ERROR)|error:" $(3); exit $$status

# Lint of one level's RTL: $(call lint_rtl,TOP,FILES)
lint_rtl = verilator --lint-only -Wall --top-module $(1) $(2)

# Layout picture from flow/picture.tcl (its PICTURE_* settings in the
# environment), by the layout tool's viewer: $(call draw,LOG)
draw = openroad -no_init -exit flow/picture.tcl > $(1) 2>&1
