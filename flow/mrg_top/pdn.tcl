source flow/common/setup.tcl
load_stage $::env(INPUT)

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 and straps on M5 and M6 as in the slice, cut where a
# slice's own M1 to M6 lie. M7 straps carry the supply up to the M8 and
# M9 mesh, whose M9 straps are the top's supply pins. M8 and M9 carry no
# signals, so they are dense. The M8 pair is placed so that both nets
# have a strap in the band above the slices, where the core's M7 straps
# are cut short. Without that, pdngen cannot join them (PDN-0179).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 3.44
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 8.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default via arrays break the V6 and V8 spacing rules, so the
# cuts above M6 are given their pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SLICES
# Each slice brings its supply up as M6 straps. Over a slice the M7
# straps are twice as dense as in the core. The middle pair flanks the
# slice's centre line, where the drop analysis puts the slice's current
# into each of its supply straps.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells mrg_slice -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 4.316 -starts_with POWER
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8}

# SRAMS
# Their supply rails are on M4. M5 straps at 2.16 um cross them and meet
# the core's M6 straps. The register files and result banks also get M7
# straps at 5.4 um. The rule table keeps the core's M7 straps only.
define_pdn_grid -name table -voltage_domains CORE -macro -orient {R0 MY} -halo {1.0 1.0 1.0 1.0} \
  -cells fakeram7_2048x39
add_pdn_stripe -grid table -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid table -layers {M4 M5}
add_pdn_connect -grid table -layers {M5 M6}

define_pdn_grid -name srams -voltage_domains CORE -macro -orient {R0 MY} -halo {1.0 1.0 1.0 1.0} \
  -cells {fakeram_256x64 fakeregfile_128x64}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid srams -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid srams -layers {M7 M8}

pdngen

write_db $::env(OUTPUT)
