# Reads a placed netlist with the SDC of both modes, so that the constraint gate sees
# every object that either mode names. The gate reads this session's log.
foreach name {MODES_LIBS MODES_NETLIST MODES_TOP MODES_FUNC_SDC MODES_SHIFT_SDC} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "FAIL constraint_modes: cannot run, $name is not set"
    exit 1
  }
}
foreach file [concat $::env(MODES_LIBS) $::env(MODES_NETLIST) $::env(MODES_FUNC_SDC) $::env(MODES_SHIFT_SDC)] {
  if {![file isfile $file]} {
    puts "FAIL constraint_modes: cannot run, $file is missing"
    exit 1
  }
}

foreach library $::env(MODES_LIBS) {
  read_liberty $library
}
foreach netlist $::env(MODES_NETLIST) {
  read_verilog $netlist
}
link_design $::env(MODES_TOP)

read_sdc -mode func $::env(MODES_FUNC_SDC)
read_sdc -mode shift $::env(MODES_SHIFT_SDC)
puts "constraint_modes: $::env(MODES_TOP) read with $::env(MODES_FUNC_SDC) and $::env(MODES_SHIFT_SDC)"
