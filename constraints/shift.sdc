set sdc_mode shift
source constraints/color_corrector.sdc
