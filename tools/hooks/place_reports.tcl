# laypnr's own reports after placement: each late register by cause, and routability

set reports [flow_path reports]
report_failing_paths -format tsv -slack_max 1000 -max_count 40 -file $reports/3_place_worst.tsv
check_routability -allow_congestion -report_file $reports/3_place_routability.rpt
