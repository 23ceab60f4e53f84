# inputs from the environment: TOP, PARAMETERS, RTL_FILES, LIBERTY, THREADS, NETLIST
set_thread_count $::env(THREADS)
read_liberty $::env(LIBERTY)

# registers as in the flow, so that the counts before and after pair up
set_register_policy keep
set_design_rules -same_polarity

set parameters {}
foreach parameter $::env(PARAMETERS) {
  lappend parameters -parameter $parameter
}
read_rtl -top $::env(TOP) {*}$parameters {*}$::env(RTL_FILES)
link_design $::env(TOP)

# no clock is given, so the unit is built for area
synthesize
write_netlist $::env(NETLIST)
