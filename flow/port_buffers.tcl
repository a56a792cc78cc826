# PORT BUFFERS
# Sign-off asks a buffer between every data port and the logic, and global placement puts one there. The repairs
# take buffers out where that shortens a path, and in revision E one of them took out the buffer of s_axi_rready. The
# nets between the ports and their buffers are kept from the repairs, so that no later step can remove one.
set kept 0
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set net [get_nets -quiet -of_objects $port]
  if {$net eq ""} continue
  set_dont_touch $net
  incr kept
}
utl::info FLW 974 "port buffers: $kept port nets kept from the repairs"
