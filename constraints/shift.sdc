# scan_en high: the chains shift
set scan_shift 1
source constraints/test.sdc
