source flow/load.tcl

# STREAM OUT
# Standard cells of both flavours and the hardened blocks below this level.
# The SRAMs are abstracts without a layout.
set cell_layouts [list $platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds]
write_gds -tech $platform/KLayout/asap7.lyt -cells [concat $cell_layouts $gds_blocks] \
    -allow_empty {fakeram.*} $::env(FLOW_OUTPUT)
