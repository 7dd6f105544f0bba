# test inputs
# The flow leaves scan_mode and scan_en free, unlike either mode, so that it
# buffers their nets and times the shift and bypass paths along with the rest.
unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_ports scan_en]
