// clk at 0.7 ns, faster than the routed top's SS delays allow
+period_ns=0.7
