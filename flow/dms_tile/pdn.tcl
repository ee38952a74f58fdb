# ----------------------------------------------------------------------
# pdn.tcl    Power grid of the CNN tile
# ----------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ======================================================================
# Grid
# ======================================================================

# Strap pitch from the drop budget of 0.4% (2.52 mV at 0.63 V) per rail
# at 18.75 mW (29.8 mA). The M1 and M2 rails in parallel have 27.9 ohm/um.
# The 79.5 um outline has 203 VDD rails of 78.6 um, which carry 1.9 uA/um
# on average. A rail fed at both ends by straps P apart drops
# j r P^2 / 8 in the middle, and each via stack (about 25 ohm) carries
# j P. With twice the average current in the MAC lanes (j = 3.7 uA/um),
# 13 P^2 + 93 P (uV) stays under 2.52 mV up to P = 10.8 um. The straps
# stand at 5.76 um (120 M5 tracks), which predicts about 1.0 mV and
# leaves room for a narrower outline.
set strap_pitch 5.76
set strap_width 0.216

define_pdn_grid -name tile -voltage_domains CORE -pins M5

add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width $strap_width -spacing 0.216 \
    -pitch $strap_pitch -offset 1.44 -extend_to_boundary

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}

pdngen
