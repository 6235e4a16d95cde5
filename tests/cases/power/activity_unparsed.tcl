# Workload activity in which one pin lost its duty
set "::so::activity(clk)" {2.25225e+09 0.499983}
set "::so::activity(rclk)" {4.99944e+08 0.499944}
set "::so::activity(clkbuf_0_clk.A)" {2.25225e+09}
set "::so::activity(clkbuf_0_clk.Y)" {2.25225e+09 0.499983}
