# every instance of a database with its cell, sorted, to compare two databases
read_db $::env(MASTERS_DB)
set out [open $::env(MASTERS_OUT) w]
set rows {}
foreach inst [[ord::get_db_block] getInsts] {
  lappend rows "[$inst getName] [[$inst getMaster] getName]"
}
foreach row [lsort $rows] { puts $out $row }
close $out
puts "masters: [llength $rows] instances"
