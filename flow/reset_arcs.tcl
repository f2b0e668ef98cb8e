# The compute reset's assertion into clock-gate enables and SRAM pins, for the repair
#
# The compute reset asserts on a clk edge and reaches the enables and SRAM pins through the
# flops' reset-to-Q arcs (the specification, section Compute reset), and make reset-paths
# times those paths. OpenSTA leaves the arcs out unless told, so the repair would neither see
# nor mend them: in release 2.0 the reset net stayed a chain of sg13g2_buf_1 and buf_2 some
# 3.5 ns long, while the tree clocks first-level gates about 2 ns early. With the arcs on, the
# paths through a clear pin into a register's data pins or an output port are cut, because
# those registers and outputs take their reset value during the reset whatever arrives there
# (the specification, section Compute reset). Only the repair reads this; the constraints of
# sign-off and the hand-off do not.
set ::sta_preset_clear_arcs_enabled 1
set clear_pins [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == RESET_B"]
set reset_free_ends {}
foreach pin [all_registers -data_pins] {
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  if {$ref ne "sg13g2_slgcp_1" && $ref ne "RM_IHPSG13_1P_512x32_c2_bm_bist"} { lappend reset_free_ends $pin }
}
if {[llength $clear_pins] == 0 || [llength $reset_free_ends] == 0} {
  utl::error FLW 740 "no clear pins or register data pins found for the reset's assertion paths"
}
set_false_path -through $clear_pins -to [concat $reset_free_ends [all_outputs]]
utl::info FLW 741 "reset assertion timed through [llength $clear_pins] clear pins, cut into\
  [llength $reset_free_ends] register data pins and the outputs"
