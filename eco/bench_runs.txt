+test=workload +seed=1
+test=timeout +seed=2
+test=paths +seed=3
+test=window +seed=4
+test=stall +seed=5
+test=session +seed=6
+test=reset_each +seed=7
+test=reset_min +seed=8
+test=faults +seed=9
+test=faults +seed=10
+test=corners +seed=11
+test=edges +seed=12
