# Test controls. The SDC holds scan_en and test_mode constant, so port buffering and repair
# would pass over them. The case analysis is lifted in this step alone, ahead of the step's
# repair_design, so that both get port buffers and scan_en its fanout tree. The next step
# reads the SDC afresh.
unset_case_analysis [get_ports {scan_en test_mode}]
foreach port {scan_en test_mode} {
  insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets $port] -buffer_name ${port}_buffer \
    -net_name ${port}_buffered
}
