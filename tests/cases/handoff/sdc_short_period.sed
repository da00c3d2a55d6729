# Constraints whose core clock runs at a period of 1.0 ns instead of 1.111 ns
s/^create_clock -name clk -period 1.111000 /create_clock -name clk -period 1.000000 /
