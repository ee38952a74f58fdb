# The east SRAM of every pair is turned by 180 degrees.
# expect: orientation
s/-location \[list \[expr {\$x + \$sram_width + \$pin_channel}\] \$y\] -orientation R0/-location [list [expr {$x + $sram_width + $pin_channel}] $y] -orientation R180/
