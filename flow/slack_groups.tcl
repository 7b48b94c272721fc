# Failing setup endpoints of one level at the slow corner, grouped by unit and by register.
# Inputs: NETLIST and SPEF (the sign-off command's final netlist and slow extraction), TOP,
# SDC (one or more files), SLOW_LIBS, GROUPS_REPORT, and SLACK_LIMIT in ps.
foreach lib $::env(SLOW_LIBS) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_spef $::env(SPEF)

set ::clock_tree_built 1
foreach file $::env(SDC) { read_sdc $file }
set_propagated_clock [all_clocks]

set limit $::env(SLACK_LIMIT)
set paths [find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1 -slack_max $limit]

# unit: the first instance name; register: the rest with every index as [*]
set units [dict create]
set registers [dict create]
foreach path $paths {
  set slack [get_property $path slack]
  set endpoint [get_full_name [get_property $path endpoint]]
  set name [regsub {(\$_[A-Z0-9_]+)?/[^/]+$} $endpoint ""]
  if {$name eq $endpoint} {
    set unit "(port)"
    set rest $endpoint
  } elseif {![regexp {^([^.]+)\.(.*)$} $name -> unit rest]} {
    set unit "(level)"
    set rest $name
  }
  set register [regsub -all {\[[0-9]+\]} $rest {[*]}]
  foreach {table key} [list units $unit registers "$unit.$register"] {
    if {[dict exists [set $table] $key]} {
      lassign [dict get [set $table] $key] count worst
      dict set $table $key [list [incr count] [expr {min($worst, $slack)}]]
    } else {
      dict set $table $key [list 1 $slack]
    }
  }
}

set report [open $::env(GROUPS_REPORT) w]
puts $report [format "endpoints with setup slack below %s ps: %d" $limit [llength $paths]]
foreach {title table} [list unit $units register $registers] {
  puts $report "\n[format {%-60s %9s %11s} $title endpoints {worst (ps)}]"
  set rows [lsort -integer -decreasing -index 1 [lmap key [dict keys $table] { list $key {*}[dict get $table $key] }]]
  foreach row $rows {
    puts $report [format "%-60s %9d %11.1f" {*}$row]
  }
}
close $report
