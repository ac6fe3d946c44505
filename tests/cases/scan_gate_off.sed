# Bad input for scripts/scan_flush.sh: the test enable of lane 0's output clock gate tied low, so
# the flops behind it hold while the chains shift.
/u_lane0\.u_clip\.u_out_gate\.u_icg /,/;/ s/\.SE([^)]*)/.SE(1'b0)/
