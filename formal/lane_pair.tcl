# Miter of the lane and of a mutant whose REGISTER (first argument) never resets, for SymbiYosys.
# The SRAM is cut out: both copies read one free data word, and its pins become outputs that
# must stay equal. Further arguments name registers of the original that the miter reads.

set register [lindex $argv 0]
set probes [lrange $argv 1 end]
set sources {ppr_pkg.sv ppr_clock_gate.sv ppr_sram.sv ppr_lane_config.sv ppr_fir.sv ppr_peak.sv
  ppr_saturation.sv ppr_table.sv ppr_interp.sv ppr_lane.sv}

proc listed {args} {
  set text [yosys tee -q -s result.string select -list {*}$args]
  return [lsearch -all -inline -not [split [string trim $text] "\n"] ""]
}

# Generate-block names carry brackets, which select takes for a character class
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

set pattern [escaped $register]

# Lane, flat
yosys read_verilog -sv cells.v
yosys read_slang {*}$sources --top ppr_lane
yosys hierarchy -top ppr_lane
yosys proc
yosys flatten
yosys opt_clean
yosys opt_dff
yosys rename ppr_lane original
yosys copy original mutant

# Mutant: the register's reset pins held inactive, as the mutants of sign-off do it. A packed
# array may come as one flip-flop per element.
set drivers [listed mutant/w:$pattern {%ci1:+[Q]} mutant/w:$pattern %d]
set flops [listed mutant/w:$pattern {%ci1:+[Q]} mutant/t:\$adff mutant/t:\$adffe %u %i]
if {[llength $flops] == 0 || [llength $flops] != [llength $drivers]} {
  error "$register is not driven by flip-flops with an asynchronous reset only: $drivers"
}
set dump [yosys tee -q -s result.string dump mutant/w:$pattern]
set width 1
regexp {wire width (\d+)} $dump -> width

set covered 0
foreach flop $flops {
  set cell [escaped $flop]
  if {[listed $cell {%co1:+[Q]} w:* %i] ne [list mutant/$register]} {
    error "$flop drives more than $register"
  }
  set flop_width 0
  regexp {parameter \\WIDTH (\d+)} [yosys tee -q -s result.string dump $cell] -> flop_width
  incr covered $flop_width
  set inactive [expr {[llength [listed $cell r:ARST_POLARITY=0 %i]] == 1 ? "1'1" : "1'0"}]
  yosys cd mutant
  yosys connect -port [string range $flop [string length mutant/] end] ARST $inactive
  yosys cd
}
if {$covered != $width} {
  error "the flip-flops of $register hold $covered of its $width bits"
}
yosys opt_dff mutant

# SRAM: pins out, data in
set sram_data [listed original/t:RM_* %co1 original/w:* %i]
if {[llength $sram_data] != 1} {
  error "expected one SRAM data net, found: $sram_data"
}
yosys select -set sram_pins original/t:RM_* mutant/t:RM_* %u {%ci1:-[A_DOUT]} w:* %i
yosys select -set sram_data original/t:RM_* mutant/t:RM_* %u %co1 w:* %i
yosys expose -shared @sram_pins
yosys expose -input -shared @sram_data
yosys delete original/t:RM_* mutant/t:RM_*

# Every register and latch but the mutated one becomes an output
yosys select -set registers original/t:\$*ff* original/t:\$*latch* mutant/t:\$*ff* mutant/t:\$*latch* \
  %u %u %u {%co1:+[Q]} w:* %i */w:$pattern %a %d
yosys expose -shared @registers

# Miter, with the mutated register of both copies and the SRAM data under fixed names
yosys miter -equiv -flatten -make_outcmp original mutant pair
yosys cd pair
yosys rename in_[string range [lindex $sram_data 0] [string length original/] end] sram_rdata
yosys rename gold.$register watched_original
yosys rename gate.$register watched_mutant
yosys expose w:watched_original w:watched_mutant
foreach probe $probes {
  yosys rename gold.$probe original_$probe
  yosys expose w:original_$probe
}
yosys cd

yosys read_slang ppr_reset_sync.sv --top ppr_reset_sync
yosys read_verilog -formal -sv -DWATCHED_BITS=$width lane_miter.sv
