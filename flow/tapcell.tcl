source flow/load.tcl

# TAPS AND ROW ENDS
# Rows are cut a halo's width around the macros. Pieces narrower than
# row_min_width would get no tap and are dropped.
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo -halo_width_y $macro_halo \
    -row_min_width $row_min_width

save_stage
