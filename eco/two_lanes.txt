+test=workload
+test=backpressure
+test=resets +verilator+rand+reset+2 +verilator+seed+7
+test=resets +verilator+rand+reset+2 +verilator+seed+11
+test=recovery
+test=strobes
+test=tables
+test=extremes
+test=wide
+test=fifo
+test=fifo_resets +verilator+rand+reset+2 +verilator+seed+5
+test=start_wait
