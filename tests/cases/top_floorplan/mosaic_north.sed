# The mosaic input moves from the west edge to the north edge.
# expect: pin_sides
s/-region left:\[expr {\$stage_high + 2}\]-\[expr {\$die_height - 2}\] -pin_names \$mosaic/-region top:[expr {$hub_width + 2}]-[expr {$hub_width + 80}] -pin_names $mosaic/
