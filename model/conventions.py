# Model conventions

# Edges are core_clk edges. Edge 0 is the first edge at which the lanes, the
# controllers and the delay line all act out of core reset. Everything the
# interface specification leaves open is settled here and nowhere else, and
# each choice follows the RTL.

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
# The update at u is armed at u - 1 from the port registers of u - 2, so it
# needs ADAPT captured at u - 2, and the third history load and bank_ready
# captured at u - 2 or earlier. MU for s[t] is the capture at t + 2 (s[t] is
# registered at t + 3). DEADZONE for a load captured at L is the capture at L.
# The held bin's bounds are registered from HYST, so the base code captured
# at t is compared with the HYST captured at t - 1.
STEP_REGISTER_EDGE = STEP_LATENCY - 1

# Captures before edge 0
# Port registers are not reset, so the model takes every capture before edge 0
# as zero votes, zero base code and a zero window. The codes written at edges
# 0 to 3 are therefore 0, and a testbench holds the DSP inputs at zero until
# the core reset has ended.
PRE_RESET_CODE = 0

# Swap, lane side (edges relative to G, the capture of bank_grant)
# The lane copies at G + 1, where bank_swap drops and the held bin (stat_bin)
# takes the requested bin. Adaptation is frozen from G + 1 up to and including
# the edge that loads word 3 (G + 6 with the controller's timing). The lane
# counts bank_wnext captures since the last copy (swap or flush), so a flush
# never counts towards a swap, and a bank_wnext captured together with the
# copy's trigger is lost. The swap ends at the edge Z at which the fourth
# bank_wnext since the copy has been captured and word 3 has been loaded. The
# base code captured at Z is already evaluated, so bank_swap can rise at
# Z + 1, and stat_swaps counts at Z + 1. With the controller's timing, Z is
# G + 6.
RVALID_FIRST = 2
WORDS_PER_BIN = 4
# bank_wdata shifts zeros in after the fourth word.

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
# E + 2 and again on the bus at E + 3, and the lane captures it at E + 4. The
# word and phase for the read at E come from the DELAY register as it was
# after edge E - 3. Word w is written at SRAM edge 16w + 17, so lane N needs
# D >= N + 19 and the top as a whole D >= 26. The model raises ModelError
# below that. A word not written since the core reset is sent as zeros.
FRAME = 16
WRITE_SLOT = 0
FIRST_READ_SLOT = 1
RING_SLOT = 9
HISTORY_READ_TO_CAPTURE = 4
HISTORY_DELAY_LAG = 3
HISTORY_WORDS = 256
# A ring HIST read that reaches the history at edge r is registered in the
# first ring slot at r + 2 or later. The SRAM reads one edge after the slot
# and the answer is registered two edges after that. A word not written
# since the core reset reads as 0.
HISTORY_RING_WAIT = 2
HISTORY_RING_ANSWER = 3

# Tap bank controller
# The clear takes SRAM edges 1 to 256 and bank_ready is registered at 256.
# The controller decides on its registered bank_ready, so its first access
# starts at 257.
READY_EDGE = 256
FIRST_START = READY_EDGE + 1
# The controller sees bank_swap straight from the lane's output register, so
# the grant is registered at R + 1 at the earliest and G >= R + 2. bank_rdata
# is defined only with bank_rvalid or bank_lwrite; a live write drives only
# bits [15:0].
# A ring access reaches the controller at edge r (its start pulse). It waits
# from r + 1 and starts at r + 2 at the earliest. The start pulse and the
# waiting access both block a grant, so a ring access that reaches the
# controller at R, together with the swap request, goes first.
RING_START_WAIT = 2
# Access start A is the edge at which the controller registers the first
# signal of an access. Values are the edge, relative to A, of the next start.
NEXT_START_SWAP = 8
NEXT_START_FLUSH = 7
NEXT_START_LIVE_WRITE = 1
NEXT_START_BANK_READ = 4
NEXT_START_BANK_WRITE = 4
# SRAM reads of a swap are at A + 1 + j and the data is registered at
# A + 2 + j with bank_rvalid. The lane copies at A + 2 for a swap (bank_grant
# at A) and for a flush (bank_flush at A). The controller registers bank_wnext
# for word j at A + 2 + j for a swap and at A + 1 + j for a flush, takes
# bank_wdata word j two edges after that and the SRAM writes it one edge
# later. So a swap writes the old bin at G + 4 to G + 7 and a flush at F + 3
# to F + 6.
SWAP_WNEXT_AFTER_START = 2
FLUSH_WNEXT_AFTER_START = 1
TAKE_AFTER_WNEXT = 2
SRAM_WRITE_AFTER_TAKE = 1
# A ring read of a bin that the lane does not hold reads at A + 1 and
# registers bank_rdata at A + 2. A read-modify-write registers the merged
# word at A + 3 and writes it at A + 4.
BANK_READ_REGISTER = 2
MERGE_WRITE_REGISTER = 3
# Answer edges, relative to A, at which the controller registers its done
# pulse. A flush answers with the fourth word taken, one edge before the SRAM
# writes that word.
ANSWER_LIVE_WRITE = 0
ANSWER_BANK_READ = 3
ANSWER_BANK_WRITE = 3

# Register ring (core side)
# Ring timing is not modelled. An access reaches the register file and the
# controllers at a caller-given edge r. Register writes take effect after r,
# so the lanes capture them one edge later. An access's done edge is the edge
# at which the answering unit registers its answer: r for registers, for tap
# indices at or above TAPS and for writes to read-only registers (ignored
# with status 0x00), and the controller's or the history's done edge
# otherwise.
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
# edge with a non-zero fill takes the normal action. The code FIFO does not
# count it, and the ripple FIFO counts it when it is a drop. The functions
# cover one interval after both sides have left reset. Either side's reset
# clears the slip counters, and the read side leaves reset only after it has
# seen the write side's crossing reset released, so the caller starts the
# read edges there.
SYNC_STAGES = 2
CODE_DROP_FILL = 3
CODE_DEPTH = 8
RIPPLE_DROP_FILL = 5
RIPPLE_WORDS = 8
COUNTER_MODULUS = 256
