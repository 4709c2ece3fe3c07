set_thread_count $::env(THREADS)

# libraries
foreach library $::env(GATES_LIBS) {
    read_liberty $library
}

# registers
# Every register keeps its RTL name, value and polarity, so that the proof
# pairs it by name. Only registers that nothing reads are dropped.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $::env(TOP) {*}$argv

# The checker reads no word-level cells in the second design, so the design
# is written as one-bit gates after the first bit-level stage and goes no
# further. GATES_OUTPUT must end in .gates.v, which selects that form.
synthesize -dump sweep=$::env(GATES_OUTPUT) -stop_after sweep
