# The front end's partial product of gain bit 6 weighs d / 4 in place of
# 4 d (before the high half's shift by 4).
# file: rtl/dms_front.sv
# runs: +test=gain +seed=9
s/(term\[6\] << 2)/(term[6] >> 2)/
