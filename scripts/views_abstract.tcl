# Abstract of the final layout, with the cell pins on each signal port's net
read_lef $::env(TECH_LEF)
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_db $::env(ODB)

write_abstract_lef $::env(ABSTRACT)

# Port nets for the antenna data
set block [ord::get_db_block]
set connections [open $::env(CONNECTIONS) w]
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  puts $connections "port\t[$port getName]\t[$port getIoType]"
  foreach pin [[$port getNet] getITerms] {
    puts $connections "pin\t[$port getName]\t[[$pin getInst] getName]\t[[[$pin getInst] getMaster] getName]\t[[$pin getMTerm] getName]"
  }
}
close $connections
