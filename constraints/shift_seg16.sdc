# shift constraints of the 16-segment derivative: the base's, with its own scan split of 11 clk
# chains and 5 ring_clk chains for the larger share of ring_clk flops.
set core_scan_chains 11
set sdc_mode shift
source constraints/color_corrector.sdc
