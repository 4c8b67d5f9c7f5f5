# Rows are cut under each bank and one keep-out width to its sides, so that no rail
# is left unconnected in the channels between banks.
cut_rows -halo_width_x $::env(BANK_KEEPOUT) -halo_width_y $::env(BANK_CLEARANCE) -row_min_width 10
# Spare cells go in once the rows are final (flow/spares.tcl).
source $::env(PROJECT_FLOW)/spares.tcl
