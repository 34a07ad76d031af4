# Failing ends by register, with where their time goes
report_failing_paths -format tsv -max_count 500 -file $::env(REPORTS_DIR)/place_failing.tsv
