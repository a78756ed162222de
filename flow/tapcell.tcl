# taps every 25 um in alternate rows keep every cell within the kit's 30 um of a tap. The
# endcaps are tap cells too, so a short row beside a macro is tapped at both of its ends.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
