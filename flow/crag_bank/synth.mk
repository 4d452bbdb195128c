# --------------------------------------------------------------
# synth.mk     Bank synthesis settings
# --------------------------------------------------------------

# Setup closes at SS, and the first Vt named gives the flops and
# the clock buffers. LVT ahead of SLVT keeps SLVT a small share.
export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT SLVT
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
