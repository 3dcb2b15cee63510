# Model conventions

# Edges are core_clk edges. Edge 0 is the first edge at which the lanes, the
# controllers and the delay line all act out of core reset. Everything the
# interface specification leaves open is settled here and nowhere else.

# Lane arithmetic
SAMPLES_PER_WORD = 16
SIGN_WORDS = 3
VOTES = 56
TAP_MIN = -32768
TAP_MAX = 32767
PREDICTION_MIN = -128
PREDICTION_MAX = 127
ROUNDING_SHIFT = 16

# Lane pipeline
CODE_LATENCY = 4
STEP_LATENCY = 4
SLICE_LATENCY = 2
LOADS_BEFORE_ADAPT = 3

# Configuration timing
# A configuration field steers the register written at edge x with the value
# the lane captured at edge x - 1. So ADAPT for the update at u is the capture
# at u - 1, MU for s[t] is the capture at t + 2 (s[t] is registered at t + 3),
# DEADZONE for a load captured at L is the capture at L, and HYST for the base
# code captured at t is the capture at t. bank_ready counts for the update at
# u when it was captured at u - 1 or earlier.
STEP_REGISTER_EDGE = STEP_LATENCY - 1

# Captures before edge 0
# Port registers are not reset, so the model takes every capture before edge 0
# as zero votes, zero base code and a zero window. The codes written at edges
# 0 to 3 are therefore 0, and a testbench holds the DSP inputs at zero until
# the core reset has ended.
PRE_RESET_CODE = 0

# Swap, lane side (edges relative to G, the capture of bank_grant)
# The lane copies at G + 1 and loads word j at G + 3 + j. The held bin
# (stat_bin) takes the requested bin at G + 1. A captured bank_wnext is
# counted one edge after its capture. The swap ends at the edge at which both
# the loaded-word count and the wnext count reach four, and stat_swaps counts
# at that edge. The tracker evaluates the base code captured at t only if the
# swap had ended by edge t.
FREEZE_FIRST = 1
FREEZE_LAST = 6
RVALID_FIRST = 2
WORDS_PER_BIN = 4
# bank_wdata selects its word with a two-bit index, so after the fourth
# advance it shows word 0 again.
WDATA_INDEX_WRAP = 4

# Ripple path and window
# The window register takes d[n] with n = e at edge e, and the lane captures
# it at e + 1, so n(t) = t - 1. The delay line output at edge e is the ripple
# read side's output of edge e - 1 - ALIGN, and 0 before edge 0.
WINDOW_INDEX_OFFSET = -1
DELAY_LINE_REGISTERS = 1
SAMPLE_MODULUS = 4096

# History frame
# Slot s is the set of edges e with e mod 16 = s, counted from edge 0. Slot 0
# registers the write of the word whose last sample entered the window at
# e - 1, and the SRAM writes it at e + 1. Lane N registers its read address in
# slot N + 1 at edge E, the SRAM reads at E + 1, the top registers the data at
# E + 2 and again on the bus at E + 3, and the lane captures it at E + 4.
# Word w is written at SRAM edge 16w + 17, so lane N needs D >= N + 19 and the
# top as a whole D >= 26. The model raises ModelError below that.
FRAME = 16
WRITE_SLOT = 0
FIRST_READ_SLOT = 1
RING_SLOT = 9
HISTORY_READ_TO_CAPTURE = 4
HISTORY_WORDS = 256

# Tap bank controller
# The clear takes SRAM edges 1 to 256 and bank_ready is registered at 256,
# which is also the first edge at which the controller may start an access.
READY_EDGE = 256
# The controller sees bank_swap the edge after the lane registers it, so the
# grant is registered at R + 1 at the earliest and G >= R + 2. bank_rdata is
# defined only with bank_rvalid or bank_lwrite.
# Access start A is the edge at which the controller registers the first
# signal of an access. Values are the edge, relative to A, of the next start.
NEXT_START_SWAP = 11
NEXT_START_FLUSH = 11
NEXT_START_LIVE_WRITE = 1
NEXT_START_BANK_READ = 1
NEXT_START_BANK_WRITE = 4
NEXT_START_OUT_OF_RANGE = 1
# SRAM reads of a swap are at A + 1 + j and the data is registered at
# A + 2 + j with bank_rvalid. The lane copies at C = A + 2 for a swap
# (bank_grant at A) and for a flush (bank_flush at A). The controller
# registers bank_wnext for word j at C + 3 + j, takes bank_wdata word j at
# C + 5 + j and the SRAM writes it at C + 6 + j, so a swap writes the old bin
# at G + 7 to G + 10 and a flush at F + 7 to F + 10.
COPY_AFTER_START = 2
WNEXT_AFTER_COPY = 3
TAKE_AFTER_WNEXT = 2
SRAM_WRITE_AFTER_TAKE = 1
# A read-modify-write of a bin that the lane does not hold reads at A + 1,
# registers the merged word at A + 3 and writes it at A + 4.
MERGE_WRITE_REGISTER = 3

# Register ring (core side)
# Ring timing is not modelled. An access reaches the register file and the
# controllers at a caller-given edge. Register writes take effect after that
# edge, so the lanes capture them one edge later. Writes to read-only
# registers are ignored with status 0x00.
RING_DONE = 0x00
RING_NO_REGISTER = 0x02
ID_VALUE = 0x4A43
LCTRL_RESET = 0x0019
DEADZONE_RESET = 2
DELAY_RESET = 64

# Clock-domain FIFOs
# A write edge at time T is seen by the first synchronizer stage at a read
# edge at time tau only if T < tau, as in a zero-delay RTL simulation. The
# read side decides at edge j on the count sampled at edge j - 2. The first
# edge with a non-zero fill takes the normal action and is counted.
SYNC_STAGES = 2
CODE_DROP_FILL = 3
RIPPLE_DROP_FILL = 5
RIPPLE_WORDS = 8
COUNTER_MODULUS = 256
