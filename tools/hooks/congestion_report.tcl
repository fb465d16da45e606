# Congestion estimate of the placed design, without routing it (laypnr's check_routability)
lassign $::hook_args report_file
check_routability -report_file $report_file
