# Workload activity written with / in place of the dots between instances and pins
set "::so::activity(clk)" {2.25225e+09 0.499983}
set "::so::activity(rclk)" {4.99944e+08 0.499944}
set "::so::activity(rst_n)" {78189.6 0.997257}
set "::so::activity(scan_en)" {0 0}
set "::so::activity(clkbuf_0_clk/A)" {2.25225e+09 0.499983}
set "::so::activity(clkbuf_0_clk/Y)" {2.25225e+09 0.499983}
set "::so::activity(clkbuf_0_rclk/A)" {4.99944e+08 0.499944}
set "::so::activity(u_store/_074_/A)" {1.09465e+06 0.447839}
set "::so::activity(u_store/_074_/Y)" {4.00331e+07 0.968894}
set "::so::activity(g_lane\[0\]/u_lane/_2080_/A)" {938276 0.999167}
