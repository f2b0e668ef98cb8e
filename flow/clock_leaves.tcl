# Leaf clock buffers at full strength
#
# The trunk is built of sg13g2_buf_4, and the tree builder uses that cell for the branch
# buffers under each clock gate as well. Where such a buffer drives register clock pins
# across a leaf's wire, their slew at the typical corner reached 171 ps against the 150 ps
# allowed (run 8). Every buffer that drives a clock pin of a register or a gate becomes
# sg13g2_buf_16, as the leaves of the tree builder's own clusters are. A delay buffer that
# feeds one gate keeps its size, since it switches in every cycle.

set resized 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set clock_loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      incr clock_loads
    }
  }
  if {$driver eq "" || $clock_loads < 2} continue
  set master [[$driver getMaster] getName]
  if {![string match sg13g2_buf_* $master] || $master eq "sg13g2_buf_16"} continue
  replace_cell [get_cells [$driver getName]] sg13g2_buf_16
  incr resized
}
utl::info FLW 751 "$resized leaf clock buffers resized to sg13g2_buf_16"
