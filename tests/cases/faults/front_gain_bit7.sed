# The front end's partial product of gain bit 7 weighs d / 8 in place of
# 8 d (before the high half's shift by 4).
# file: rtl/dms_front.sv
# runs: +test=gain +seed=9
s/(term\[7\] << 3)/(term[7] >> 3)/
