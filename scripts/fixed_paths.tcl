source flow/setup.tcl
source flow/psw_top/closure.tcl
set ::clock_tree_built 1
load_stage $::env(DATABASE)
read_spef $::env(SPEF)
proc worst {label from to} {
  set paths [find_timing_paths -path_delay max -from $from -to $to -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} { puts "PATH $label: no path"; return }
  set path [lindex $paths 0]
  set holds 0
  foreach pin [[$path path] pins] {
    set inst [$pin instance]
    if {$inst ne "NULL" && [string match HB* [get_property $inst ref_name]]} { incr holds }
  }
  puts [format "PATH %s: %.1f ps, to %s, %d hold cells" $label [sta::time_sta_ui [$path slack]] \
    [get_full_name [$path pin]] $holds]
}
set outputs [get_cells {out_data*$_DFF*}]
set banks [get_cells {u_buffer_*.u_bank*}]
worst read $banks $outputs
worst switchover [get_cells {plane_fault_q*}] $outputs
set held [get_cells {u_write_*.*held_payload*}]
worst "write, partition to held payload" [get_cells {u_link*}] $held
worst "write, held payload to buffer macro" $held [get_pins -of_objects $banks -filter "direction == input"]
