# MODEL IN ITS WRAPPER
# The kit's cells of the same corner give the SDC its driving cell.
read_liberty $::env(READ_CELL_LIB)
read_liberty $::env(READ_MODEL)
read_verilog $::env(READ_WRAPPER)
link_design $::env(READ_TOP)
set instance $::env(READ_INSTANCE)

# CONSTRAINTS
# The hand-off SDC counts its port budgets from the clock pin of a register inside the block, which a model lacks.
# Each such pin is bound to the block's pin of the same clock and every other line is read as it stands, so the
# budgets count from the block's clock pins here.
set file [open $::env(READ_SDC)]
set text [read $file]
close $file
set sources {}
foreach {line clock port} [regexp -all -inline -line {^create_clock\s+-name\s+(\w+)\s.*\[get_ports\s+(\w+)\]\s*$} $text] {
  dict set sources $clock $port
}
set bound {}
foreach {words clock variable} [regexp -all -inline -- {-clock\s+(\w+)\s+-reference_pin\s+\$(\w+)} $text] {
  if {![dict exists $sources $clock]} {
    error "chip read: $::env(READ_SDC) gives clock $clock no port"
  }
  dict set bound $variable $instance/[dict get $sources $clock]
}
set lines {}
foreach line [split $text "\n"] {
  if {[regexp {^set\s+(\w+)\s+\[get_pins\s+(\{[^\}]*\}|\S+)\]\s*$} $line -> variable pin] && [dict exists $bound $variable]} {
    set line "set $variable \[get_pins [dict get $bound $variable]\]"
    puts "chip read: bound $variable from [string trim $pin "{}"] to [dict get $bound $variable]"
  }
  lappend lines $line
}
if {![dict size $bound]} {
  error "chip read: $::env(READ_SDC) counts no port budget from a reference pin"
}
set file [open $::env(READ_BOUND_SDC) w]
puts -nonewline $file [join $lines "\n"]
close $file
read_sdc $::env(READ_BOUND_SDC)

# PORT GROUPS
# The clock ports start no data path, since they clock every other one.
set clock_ports [lsort -unique [dict values $sources]]
set inputs [lmap port [get_ports -filter "direction == input"] {
  expr {[get_full_name $port] in $clock_ports ? [continue] : [get_full_name $port]}
}]
set outputs [lmap port [get_ports -filter "direction == output"] { get_full_name $port }]
set groups {}
foreach {name pattern} {s_axi {^s_axi_} mem {^mem_} ahb {^ahb_}} {
  dict set groups ${name}_inputs [lsearch -all -inline -regexp $inputs $pattern]
  dict set groups ${name}_outputs [lsearch -all -inline -regexp $outputs $pattern]
}
dict set groups other_inputs [lsearch -all -inline -regexp -not $inputs {^(s_axi|mem|ahb)_}]
dict set groups other_outputs [lsearch -all -inline -regexp -not $outputs {^(s_axi|mem|ahb)_}]

# WORST PATH OF EACH GROUP
set corner $::env(READ_CORNER)
set mode $::env(READ_MODE)
dict for {group ports} $groups {
  set side [expr {[string match *_inputs $group] ? "-from" : "-to"}]
  foreach {check delay} {setup max hold min} {
    set paths {}
    if {[llength $ports]} {
      set paths [find_timing_paths $side [get_ports $ports] -path_delay $delay -group_path_count 1 \
        -endpoint_path_count 1 -sort_by_slack]
    }
    if {![llength $paths]} {
      puts "chip read: $mode $corner $group $check none"
      continue
    }
    set path [lindex $paths 0]
    set clock [get_property $path [expr {$side eq "-from" ? "startpoint_clock" : "endpoint_clock"}]]
    puts "chip read: $mode $corner $group $check [format %.4f [get_property $path slack]] [get_name $clock]\
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
    report_checks $side [get_ports $ports] -path_delay $delay -format full_clock_expanded -digits 3
  }
}

# CLOCK ARRIVALS
# The arrivals at the block's clock pins, from which the budgets count here. They are asked for after the path
# search, because the timer crashed when asked before any timing was computed.
foreach {clock port} $sources {
  set pin [get_pins $instance/$port]
  puts "chip read: clock $clock at $instance/$port [get_property $pin arrival_min_rise]\
    [get_property $pin arrival_max_rise]"
}
puts "chip read: timing read complete"
