# PORT NETS
# No repair that can take a buffer out runs after the global route, so the nets between the ports and their buffers
# are released before detailed routing. The antenna repair then puts its diodes on the long ones from the die's edge.
set released 0
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set net [get_nets -quiet -of_objects $port]
  if {$net eq ""} continue
  unset_dont_touch $net
  incr released
}
utl::info FLW 975 "port buffers: $released port nets released for routing"

source [file join [file dirname [info script]] route_notch.tcl]
