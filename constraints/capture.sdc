# scan_en low: the flops capture
set scan_shift 0
source constraints/test.sdc
