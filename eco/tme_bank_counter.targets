# registers and clock gates whose inputs the counter patch changes, by their rtl names
register u_rmw.fix_valid*
register u_rmw.fix_tail*
register u_rmw.fix_mask*
register u_rmw.op_mask*
register u_rmw.held_event_q*
register u_rmw.held_set_q*
register u_rmw.held_way_q*
register u_rmw.correct_q*
register u_rmw.corrected_count*
register u_rmw.g_fix*.set_k*
register u_rmw.g_fix*.word_k*
gate u_rmw.g_fix*.u_gate.u_gate

# new registers take the clock net of a register beside them
clock u_rmw.fix_mask* u_rmw.fix_valid[0]
clock u_rmw.op_mask* u_rmw.fix_valid[0]
clock u_rmw.held_* u_rmw.fix_valid[0]
