# own items of release 1.5 that are open, read by scripts/route_gate.py
route_setup_ss  the flow's own timer gives -1.3 ps at SS on counter 6.1's clock-gate enable through spare_s14_ao22_0; the sign-off timer gives +18.1 ps on the same path with the sign-off parasitics
