# Register names for the comparison with the RTL, before synthesis proper

# Arrays with write ports become one register per element here, before the memory passes can
# widen them into words (lane_index[1][0] would then hold bit 0 of lane 8) and the sequential
# comparison with the RTL finds no partner. ROMs such as the twiddle tables are left alone.
memory_collect
memory_map t:\$mem_v2 r:WR_PORTS>0 %i
opt_clean

# The result table's length register loads constants from a priority encoder, so FSM extraction
# would recode it, and the next states of length, shift and stored_exponent would no longer
# match the RTL.
setattr -set fsm_encoding {"none"} acq_results*/w:length
