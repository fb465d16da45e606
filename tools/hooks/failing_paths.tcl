# Failing ends by cause, logic, wire or skew (laypnr's report_failing_paths)
lassign $::hook_args scene report_file
report_failing_paths -format tsv -slack_max 100 -max_count 200 -scene $scene -file $report_file
