# bothwell_md power grid: M1/M2 rails, M5/M6 mesh, M7 straps off the reserved
# tracks, M8 straps as the supply pins

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]

# M7 tracks lie at 0.016 + 0.064 k from the die origin, and every one with k a
# multiple of 3 stays free for the array's buses. Each VDD and VSS pair takes
# the two tracks between reserved ones, at minimum width. pdngen counts the
# offset from the core edge to the centre of the first strap, on a track with
# k = 1 mod 3.
set m7_pitch 0.064
set m7_first_track 0.016
set k [expr {int(ceil(($core_left + 0.5 - $m7_first_track) / $m7_pitch))}]
while {$k % 3 != 1} {
  incr k
}
set m7_offset [expr {$m7_first_track + $k * $m7_pitch - $core_left}]

define_pdn_grid -name core -voltage_domains CORE -pins M8

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Mesh, also over the SRAMs' M4 supply pins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 0.5

# Minimum-width M7 straps, 14 reserved-track periods apart. A minimum-width
# M7 strap is about 12 ohm/um, so current must not run along it: each M8
# strap lies right over an M6 strap of its own net, and the M7 straps join
# the two where they cross, with the V6 and V7 cuts on top of each other.
add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing 0.032 -pitch 2.688 -offset $m7_offset

# Supply pins, centred on every other M6 strap of the same net
add_pdn_stripe -grid core -layer M8 -width 0.96 -spacing 1.74 -pitch 10.8 -offset 0.164

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default cuts stand 34 nm apart on V6 and V7, under the deck's 45 nm
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}

# SRAMs: their M4 supply pins join the M5 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_256x32} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}
