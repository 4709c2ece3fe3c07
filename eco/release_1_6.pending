# own items of release 1.6 that are open, read by scripts/route_gate.py
# timing rows: key, slack in ps, endpoint, reason
route_setup_ss -1.3 u_regs.g_thread[6].g_counter[1].u_gate.u_cell The flow's own timer gives -1.3 ps at SS on counter 6.1's clock-gate enable through spare_s14_ao22_0, a path that release 1.6 leaves as release 1.5 laid it, and the sign-off timer meets it with the sign-off parasitics.
route_setup_ss -0.9 u_regs.g_thread[7].g_counter[1].u_gate.u_cell The flow's own timer gives -0.9 ps at SS on counter 7.1's clock-gate enable through spare_s14_aoi22_0, a path that release 1.6 leaves as release 1.5 laid it, and the sign-off timer meets it with the sign-off parasitics.
