s/ rem_valid\[5\] / rem_ready[5] /
t
s/ rem_ready\[5\] / rem_valid[5] /
s| u_part2/rem_data\[40\]$| u_part2/rem_data[41]|
