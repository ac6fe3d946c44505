set sdc_mode flow
source constraints/color_corrector.sdc
