# Scheduler register paths at the slow corner

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "scheduler timing: environment variable $name is not set"
    exit 1
  }
  return $::env($name)
}

# Path objects give times in seconds, whatever the Liberty unit
proc picoseconds {seconds} {
  return [format "%.1f" [expr {$seconds * 1e12}]]
}

# Cells on a path, from its launching register to its capturing one
proc path_cells {path_end} {
  set cells {}
  foreach pin [[$path_end path] pins] {
    set instance [$pin instance]
    if {$instance eq "NULL" || [get_full_name $instance] eq ""} {
      continue
    }
    set name [get_full_name $instance]
    if {[lindex $cells 0] ne $name} {
      set cells [linsert $cells 0 $name]
    }
  }
  return $cells
}

# Record the worst path between two sets of pins
proc record_path {label from to} {
  set path_ends [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
  if {[llength $path_ends] == 0} {
    puts "scheduler timing: no $label path"
    exit 1
  }
  set path_end [lindex $path_ends 0]
  set cells [path_cells $path_end]

  # Write the path figures. Levels are the cells between the two registers.
  puts $::summary "${label}_delay [picoseconds [$path_end data_arrival_time]]"
  puts $::summary "${label}_slack [picoseconds [$path_end slack]]"
  puts $::summary "${label}_levels [expr {[llength $cells] - 2}]"
  puts $::summary "${label}_start [lindex $cells 0]"
  puts $::summary "${label}_end [lindex $cells end]"
  report_checks -from $from -to $to -path_delay max -fields {fanout cap slew} -digits 1 \
    > [file join $::output ${label}_path.txt]
}

set output [setting SCHEDULER_OUT]
set period [setting SCHEDULER_PERIOD]
set io_delay [setting SCHEDULER_IO_DELAY]

# Read the slow corner and the netlist
suppress_msg 1212
foreach lib [setting SCHEDULER_LIBS] {
  read_liberty $lib
}
read_verilog [file join $output scheduler.v]
link_design cwl_scheduler

# Constrain the clock and ideal ports
create_clock -name clk -period $period [get_ports clk]
set_input_delay $io_delay -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay $io_delay -clock clk [all_outputs]

# Select the window state
set window_pattern {^(bank_rows|prefix_rows|suffix_rows|bank_base|bank_phase|live|candidate|oldest|prefer|head|head_zero|top)\\?\[.*}
set window [get_cells -regexp $window_pattern]

# Report the worst paths
set summary [open [file join $output summary.txt] w]
puts $summary "window_registers [llength $window]"
record_path register [all_registers -clock_pins] [all_registers -data_pins]
record_path window [get_pins -of_objects $window -filter "is_clock"] \
  [get_pins -of_objects $window -filter "direction == input && !is_clock"]
close $summary
