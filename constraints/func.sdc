set sdc_mode func
source constraints/color_corrector.sdc
