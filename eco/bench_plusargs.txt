+test=fifo
+test=fifo_resets +verilator+rand+reset+2 +verilator+seed+5
+test=start_wait
