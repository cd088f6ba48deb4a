# Database of a small test layout
set lefs [split [string trim [read [open [file join $::env(LONGLIFE_DIR) lefs]]]] "\n"]
foreach lef $lefs {
  read_lef $lef
}
read_def $::env(ODB_DEF)
write_db $::env(ODB_OUT)
puts "make_odb: wrote $::env(ODB_OUT)"
