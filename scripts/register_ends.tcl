# Register ends in the timing report

# Stop unless register data pins are among the worst ends of both checks
# A false path left in force on the register ends keeps them out of every
# report while outputs and scan inputs still show slack.
proc check_register_ends {count} {
  foreach check {max min} {
    set register_ends 0
    set paths [find_timing_paths -path_delay $check -group_path_count $count -endpoint_path_count 1]
    foreach path $paths {
      if {[string match */D [get_full_name [get_property $path endpoint]]]} {
        incr register_ends
      }
    }
    puts "register ends: $register_ends of the worst [llength $paths] $check ends are register D pins"
    if {$register_ends == 0} {
      error "register ends: no register D pin among the worst $check ends, the registers are not timed"
    }
  }
}
