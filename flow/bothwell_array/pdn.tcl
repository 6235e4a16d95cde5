# bothwell_array power grid: M9 straps over the whole array joined to the
# stripes' M8 supply pins; rails, M5 and M8 straps in the west strip

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# West strip. The stripes and their halos cut these straps, so they stay off
# the gaps that carry the feed. The M8 straps are 0.6 um wide because each
# M5 to M8 via stack leaves an M6 pad as tall as the M8 strap, and M6 may be
# at most 0.64 um wide across its direction (M6.W.2).
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 0.6 -spacing 1.4 -pitch 10.8 -offset 2.0

# M9 straps over everything, three of each rail under every 16 um bump. M9
# is thin (0.4 ohm a square), and with straps of 1.6 um the stripes' current
# dropped 3.0% (VDD) and 3.4% (VSS) on the way from the bumps, against the
# array's share of 2%, so the straps take 2.4 um of each 2.7 um.
add_pdn_stripe -grid core -layer M9 -width 2.4 -spacing 0.3 -pitch 5.4 -offset 0.6

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.08 0.08}
# pdngen's default V8 array breaks the deck's spacing
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Stripes: M9 onto their M8 supply pins. M8 over a stripe is its own, so the
# strip's M8 straps end at the halo whatever the abstract says about M8.
define_pdn_grid -name stripes -macro -cells bothwell_md -voltage_domains CORE -halo {2.0 3.3 2.0 3.3} \
  -obstructions {M8}
add_pdn_connect -grid stripes -layers {M8 M9} -cut_pitch {0.114 0.114}
