# Synthesis settings shared by every level

# Synthesis at the slow corner
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/lib/synth.tcl
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1111
export CLKGATE_CELL = ICGx1_ASAP7_75t_L
export CLKGATE_MIN_FLOPS = 4

# Map to LVT only. Repair in placement may swap paths to SLVT, whose share of
# cells the specification caps at 28%.
export SYNTH_DONT_USE = *_ASAP7_75t_R *_ASAP7_75t_SL

# Timing at both corners in every later stage
export CORNERS = slow fast
