+test=workload +seed=1
+test=timeout+deskew_short+deskew_idle +seed=2
+test=paths+two_flit_rate+mixed_rate +seed=3
+test=window+dedup_base +seed=4
+test=stall +seed=5
+test=session+long_head+age_wrap +seed=6
+test=reset_each+ack_before_sync+deskew_tie +seed=7 +busy=1
+test=reset_min +seed=8 +busy=1
+test=faults+faults+fail_offer+fail_arm +seed=9
+test=corners +seed=11
+test=edges +seed=12
+test=busy_limit+busy_stall+limit_write +seed=13
