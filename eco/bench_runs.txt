+test=workload +seed=1
+test=timeout +seed=2
+test=paths +seed=3
+test=window +seed=4
+test=stall +seed=5
+test=session +seed=6
+test=reset_each +seed=7 +busy=1
+test=reset_min +seed=8 +busy=1
+test=faults+faults+fail_offer+fail_arm +seed=9
+test=corners +seed=11
+test=edges +seed=12
+test=busy_limit+busy_stall+limit_write +seed=13
