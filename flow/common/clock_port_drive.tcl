# set_driving_cell for a timing model's constraints
# The constraints drive every input with a BUFx4, and a model would count
# that buffer into every arc of the clock ports, so this version leaves the
# clock ports undriven. A script renames it over set_driving_cell around
# read_sdc, with the original kept as sdc_set_driving_cell.
proc model_set_driving_cell {args} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set driven {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend driven $port
    }
  }
  sdc_set_driving_cell {*}[lrange $args 0 end-1] $driven
}
