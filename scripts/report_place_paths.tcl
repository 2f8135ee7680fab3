source flow/platform.tcl
read_db $::env(DATABASE)
read_sdc constraints/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
report_checks -group_path_count 1 -path_delay max -format full -fields {fanout} -digits 1 -path_group clk
report_checks -group_path_count 1 -path_delay max -digits 1 -path_group aclk -format end
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
