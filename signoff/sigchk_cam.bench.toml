# Bench settings of the partition sign-off

# Testbench of the partition alone, which sees the record link that the top's bench cannot
[[extra_bench]]
top = "sigchk_cam_tb"
files = ["tb/sigchk_model_pkg.sv", "tb/sigchk_isp_pkg.sv", "tb/sigchk_cam_tb.sv"]
plusargs = ["+test=link"]
