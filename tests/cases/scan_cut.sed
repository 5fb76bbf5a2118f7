s/(scan_in\[3\])/(1'b0)/
