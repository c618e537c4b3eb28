# Test controls for repair

# Release the test controls
# Case analysis makes scan_en and test_mode constants in functional mode, which would leave the scan enable tree
# unbuffered and the shift paths without hold repair.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Leave the setup of shift paths to the scan mode
# Shift runs only at the 10 ns scan clock, so scan_en, the scan inputs and the scan outputs (gated low by scan_en
# in functional operation) have no 1 GHz setup to meet. Their hold is still repaired.
set_false_path -setup -from [get_ports {scan_en test_mode scan_in*}]
set_false_path -setup -to [get_ports scan_out*]
