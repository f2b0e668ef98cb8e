# Timed assertion of the compute reset: every path from the reset synchronizer into a clock-gate
# enable or an SRAM pin must be timed and met, at the slow corner for setup and the fast
# corner for hold. OpenSTA times nothing through a reset-to-Q arc unless told to, which is why
# sign-off's own timing does not show these paths.
set odb $::env(ODB)

set sta_preset_clear_arcs_enabled 1

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_lef $::env(SRAM_LEF)
define_corners slow fast
read_liberty -corner slow $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $::env(SRAM_SLOW_LIB)
read_liberty -corner fast $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $::env(SRAM_FAST_LIB)
read_db $odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc flow/ppr_func.sdc
estimate_parasitics -placement

# Repair may clone the synchronizer's last stage, so every copy is a source
set source [get_pins -of_objects [get_cells {reset_sync.second_stage*} -filter "ref_name == sg13g2_sdfrbpq_1"] \
    -filter "direction == output"]
if {[llength $source] == 0} {
    puts "FAIL the reset synchronizer's output stage was not found"
    exit 1
}

set gates [get_cells * -filter "ref_name == sg13g2_slgcp_1"]
set enables [get_pins -of_objects $gates -filter "lib_pin_name == GATE"]
set srams [get_cells * -filter "ref_name == RM_IHPSG13_1P_512x32_c2_bm_bist"]
set sram_inputs [get_pins -of_objects $srams -filter "direction == input"]
puts "[llength $enables] clock-gate enables, [llength $srams] SRAMs"
if {[llength $enables] == 0 || [llength $srams] != 6} {
    puts "FAIL the clock gates or the SRAMs were not found"
    exit 1
}

# One report per corner: every reached endpoint with its worst slack
set failures 0
set pins [concat $enables $sram_inputs]
foreach {kind corner} {max slow min fast} {
    set listing $::env(WORK)/reset_paths_$kind.rpt
    report_checks -from $source -to $pins -path_delay $kind -scenes $corner -format end \
        -endpoint_path_count 1 -group_path_count [llength $pins] -digits 3 > $listing
    set stream [open $listing]
    set report [read $stream]
    close $stream
    set reached 0
    set missed 0
    foreach line [split $report "\n"] {
        if {[regexp {^(\S+)\s.*\s(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> endpoint slack verdict]} {
            incr reached
            if {$verdict eq "VIOLATED"} {
                incr missed
                if {$missed <= 20} { puts "FAIL $kind at $corner: $endpoint slack $slack ns" }
            }
        }
    }
    puts "$kind at $corner: reset reaches $reached of [llength $pins] enable and SRAM pins, $missed missed"
    if {$reached == 0} {
        puts "FAIL $kind at $corner: no timed path from the reset synchronizer"
        incr missed
    }
    incr failures $missed
}

report_checks -from $source -to $pins -path_delay max -scenes slow -fields {fanout cap slew}

puts "reset paths: $failures failures"
exit [expr {$failures > 0}]
