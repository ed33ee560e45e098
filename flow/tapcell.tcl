# The kit has no tap or endcap cells. Rows are cut around every macro with its halo.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
source [file dirname [info script]]/passthru_regions.tcl
