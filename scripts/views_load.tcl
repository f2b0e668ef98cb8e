# Final layout with one corner's libraries, for the view sessions
read_lef $::env(TECH_LEF)
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_db $::env(ODB)
