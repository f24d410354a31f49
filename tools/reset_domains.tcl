proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set top [setting RESET_DOMAINS_TOP]
set out [setting RESET_DOMAINS_DIR]
file mkdir $out
source [setting TECH_TCL]
set_thread_count [setting SYNTH_THREADS 2]

# LIBRARIES
# The macros and the clock-gating cell stay library cells, whose pins the
# netlist keeps.
foreach lib [concat $LIBS_SS $MACRO_LIBS_SS] {
    read_liberty $lib
}

# SOURCES
read_rtl -top $top -ignore_assertions {*}[setting RESET_DOMAINS_RTL]

# REGISTERS
# Every register of the RTL keeps a flop, constant or equal ones too, so that
# no set or clear is lost with its register. Timing is of no interest here,
# so no SDC is read and the effort is low.
set_register_policy keep
set_keep_registers
synthesize -effort low -removed $out/${top}_removed.txt

# NETLIST
write_json -flat $out/$top.json
write_cell_models -json $out/${top}_cells.json $out/${top}_cells.v
