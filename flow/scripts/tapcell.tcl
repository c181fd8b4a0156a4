# ---------------------------------------------------------------------------
# tapcell.tcl : well taps and row end caps
# ---------------------------------------------------------------------------

source $::env(FLOW_ROOT)/flow/scripts/common.tcl

read_db $::env(FLOW_INPUT)

# Rows are already cut around the macros and their pin-edge halos
tapcell \
  -tapcell_master $tap_master \
  -endcap_master  $tap_master \
  -distance       $tap_distance \
  -halo_width_x   0 \
  -halo_width_y   0

write_db $::env(FLOW_OUTPUT)
