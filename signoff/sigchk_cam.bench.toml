# Bench settings of the partition sign-off

[[goal]]
figure = "bench_pixels_per_clock"
min = 2.0
