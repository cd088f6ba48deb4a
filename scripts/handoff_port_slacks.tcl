# Worst slack at each signal port

# Write one line for each port and check: the worst setup and hold slack of the paths
# from an input or to an output, in ps, read as the slack at the port. A port without a
# timed path gets the word none, so that a lost arc shows as a changed line. Ports under
# case analysis are listed as constant, and inputs that reach no cell as unloaded, since the
# timers differ on the slack that they give such ports.
proc write_port_slacks {path label} {
  set out [open $path.new w]
  puts $out "# Port slacks of $label, written by scripts/handoff_port_slacks.tcl"
  puts $out "# port\tcheck\tclock\tslack_ps"
  set count 0
  set ports {}
  foreach object [get_ports *] {
    dict set ports [get_full_name $object] $object
  }
  foreach port [lsort -dictionary [dict keys $ports]] {
    set object [dict get $ports $port]
    if {[get_property $object direction] ni {input output}} continue
    set pin [sta::get_port_pin_error port $object]
    if {[sta::is_clock_src $pin]} continue
    # An input's net carries the port's name in both the layout and the wrapper
    set net [get_nets -quiet $port]
    if {[get_property $object direction] eq "input" && [llength $net] == 1
        && [llength [get_pins -quiet -of_objects $net]] == 0} {
      foreach check {setup hold} {
        puts $out "$port\t$check\t-\tunloaded"
      }
      continue
    }
    if {[sta::pin_case_logic_value $pin] in {0 1}} {
      foreach check {setup hold} {
        puts $out "$port\t$check\t-\tconstant"
      }
      continue
    }
    foreach {property check} {slack_max setup slack_min hold} {
      set slack [get_property $object $property]
      if {[string is double -strict $slack] && abs($slack) < 1e20} {
        puts $out [format "%s\t%s\tany\t%.3f" $port $check $slack]
        incr count
      } else {
        puts $out "$port\t$check\t-\tnone"
      }
    }
  }
  close $out
  file rename -force $path.new $path
  puts "port slacks: wrote $count figures to $path"
}
