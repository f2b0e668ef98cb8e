# Master and name of every instance of a database, one instance a line
read_db $::env(ODB)

set listing [open $::env(LISTING) w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $listing "[[$inst getMaster] getName] [$inst getName]"
}
close $listing
