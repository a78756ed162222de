# slow corner, with the stock adder map and the inner ABC pass of synth off, because both gave
# slower logic at this size on asap7; the flow's own ABC run maps for delay
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# The permute unit keeps its own module so that its cells can be fenced. Slang names each
# module after its instance.
export SYNTH_KEEP_MODULES = vdp_permute$$vdp.u_core.u_permute
