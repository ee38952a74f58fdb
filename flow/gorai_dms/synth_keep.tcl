# ----------------------------------------------------------------------
# synth_keep.tcl    Copied registers of the top kept apart
# ----------------------------------------------------------------------

# Each stream's own step_select copy limits the select fanout, and
# group_row, group_column, group_phase and load_base share bits. Merged
# flip-flops would leave the RTL's copies without a partner in the
# netlist, so the rtl check could not pair them.
setattr -set keep 1 w:*step_select w:group_row %u w:group_column %u w:group_phase %u w:load_base %u \
    %ci1:+\$dff\[Q\] t:\$dff %i
