# RTL in generic gates

set_thread_count $::env(SYNTH_THREADS)
read_liberty {*}$::env(SYNTH_LIBS)

set size {}
if {$::env(FLOWS_PER_LANE) ne ""} {
  set size [list -parameter FLOWS_PER_LANE=$::env(FLOWS_PER_LANE)]
}
read_rtl -top $::env(DESIGN_NAME) {*}$size {*}$::env(RTL_FILES)

# Keep the registers as synthesis keeps them, so that a proof pairs them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Stop once the words are split into bits, ahead of every optimisation on
# gates. The dump is written in generic gates only where its name ends in
# .gates.v.
synthesize -dump blast=$::env(GATES_FILE) -stop_after blast
