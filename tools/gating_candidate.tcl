set_thread_count $::env(THREADS)

# libraries
foreach lib $::env(LIBS) {
    read_liberty $lib
}

# Every register that is read stays, as written and in its own polarity, so that each pairs with the
# release's. -block also keeps registers that logic reads to no effect, such as last_sample in the
# reference port of ingest.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -block

set options {}
foreach parameter $::env(PARAMETERS) {
    lappend options -parameter $parameter
}
foreach box $::env(BOXES) {
    lappend options -blackbox $box
}
read_rtl -top $::env(TOP) {*}$options {*}$::env(SOURCES)

# generic gates before optimisation; the clock gates stay library cells
synthesize -dump blast=$::env(OUTPUT) -stop_after blast
