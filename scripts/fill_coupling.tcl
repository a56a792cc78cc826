# DESIGN AND PARASITICS
# Setup is timed at slow and hold at fast, each with the SRAMs' views of that corner.
set started [clock milliseconds]
set delay [dict get {setup max hold min} $::env(FILL_CHECK)]
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $::env(FILL_TECH_LEF)
read_lef $::env(FILL_CELL_LEF)
foreach macro $::env(FILL_MACROS) {
  read_lef $sram/lef/$macro.lef
}
read_liberty $::env(FILL_CELL_LIB)
foreach macro $::env(FILL_MACROS) {
  read_liberty $sram/lib/${macro}_$::env(FILL_MACRO_CORNER).lib
}
# The routed DEF is read as sign-off reads it, so that the antenna diodes load their nets.
read_def $::env(FILL_DEF)
read_spef $::env(FILL_SPEF)

# CONSTRAINTS
# The signed-off SDC counts its port budgets from the built tree.
unset -nocomplain ::env(SLC_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $::env(FILL_SDC)

# TABLE
# The design's worst slack with its endpoint and check, then each path with its slack, endpoint, startpoint and the
# nets of its launch clock and data from the clock source on. A path search frees the paths of the one before, so
# each is written at once. A hold path also lists the nets of its capture clock, since delay added there is what
# takes hold slack.
proc path_line {end} {
  set pins [lreverse [[$end path] pins]]
  if {$::env(FILL_CHECK) eq "hold"} {
    set capture [$end target_clk_path]
    if {$capture ne "NULL"} {
      lappend pins {*}[lreverse [$capture pins]]
    }
  }
  set nets {}
  foreach pin $pins {
    set net [$pin net]
    if {$net eq "NULL"} {
      set net [get_nets -quiet [get_full_name $pin]]
    }
    if {$net ne "" && [get_full_name $net] ni $nets} {
      lappend nets [get_full_name $net]
    }
  }
  return [join [concat path [sta::time_sta_ui [$end slack]] [list [get_full_name [get_property $end endpoint]]] \
    [list [get_full_name [get_property $end startpoint]]] $nets] \t]
}

set table [open $::env(FILL_TABLE) w]
set worst [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
set worst_end [get_property $worst endpoint]
puts $table [join [list design [sta::time_sta_ui [$worst slack]] [get_full_name $worst_end] $::env(FILL_CHECK)] \t]

# The sign-off SPEF's run takes the worst endpoints; the others time the endpoints of its table in the same order.
if {[info exists ::env(FILL_ENDPOINTS)]} {
  set file [open $::env(FILL_ENDPOINTS)]
  set names [split [string trim [read $file]] \n]
  close $file
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set pin [get_ports -quiet $name]
    }
    if {[llength $pin] != 1} {
      utl::error FLW 990 "fill coupling: endpoint $name not found"
    }
    set found [find_timing_paths -to $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $found]} {
      utl::error FLW 991 "fill coupling: no $::env(FILL_CHECK) path ends at $name"
    }
    puts $table [path_line [lindex $found 0]]
  }
} else {
  set ends [find_timing_paths -path_delay $delay -group_path_count $::env(FILL_PATHS) -endpoint_path_count 1 \
    -sort_by_slack]
  foreach end [lrange $ends 0 [expr {$::env(FILL_PATHS) - 1}]] {
    puts $table [path_line $end]
  }
}

set file [open /proc/self/status]
regexp -line {^VmHWM:\s+(\d+) kB} [read $file] line peak
close $file
puts $table [join [list run [expr {([clock milliseconds] - $started) / 1000.0}] [expr {$peak / 1024.0}]] \t]
close $table

report_worst_slack -$delay -digits 4
report_checks -path_delay $delay -to $worst_end -format full_clock_expanded -fields {capacitance slew} -digits 4
