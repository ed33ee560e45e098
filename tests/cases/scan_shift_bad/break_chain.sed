s/\.SCD(scan_in_net_3)/.SCD(1'b0)/
