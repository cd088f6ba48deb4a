# Cut resistances for extraction, as sign-off extracts
#
# The technology LEF gives the cut layers no resistance, so an extraction of the database alone
# reads every via as a short. Sign-off's extraction sets each cut layer to the kit's value first,
# and so does every extraction of the layout here. The values come from the platform's wire
# settings (set_layer_rc -via, in kilohms). A cut layer that the settings leave out takes the
# value of the cut below it (V9 gets V8's), and V0 stays at zero. The setting is held in the
# database's technology, so a stage that reads a database written after it extracts the same way.
#
# On release 1.4's layout, the flow's extraction without these values read 46.1 ps of slew at
# SS at the input of the gated-clock buffer clkbuf_2_0_0__032434_, at the far end of 72 um of
# M5 to M7 wire; sign-off's extraction, with them, read 55.0 ps against the 50 ps limit on
# clock nets.

proc kit_cut_resistance {platform_dir {who cut_resistance}} {
  set path [file join $platform_dir setRC.tcl]
  set handle [open $path]
  set via_kohm [dict create]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via value]} {
      if {![string is double -strict $value]} {
        close $handle
        error "$who: unreadable resistance '$value' of $via in $path"
      }
      dict set via_kohm $via $value
    }
  }
  close $handle
  if {![dict size $via_kohm]} {
    error "$who: no via resistance in $path"
  }
  set ohms 0.0
  set cuts {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "CUT"} continue
    set name [$layer getName]
    if {[dict exists $via_kohm $name]} {
      set ohms [expr {[dict get $via_kohm $name] * 1000.0}]
    }
    $layer setResistance $ohms
    lappend cuts [format "%s %.1f" $name $ohms]
  }
  if {![llength $cuts]} {
    error "$who: the database has no cut layer"
  }
  puts "$who: cut resistances (ohm) [join $cuts {, }]"
}
