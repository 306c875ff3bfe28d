# Power grid: M1 and M2 rails, M5 to M7 mesh, M8 and M9 straps, pins on M9

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
# M5 straps stand 2.7 um apart because a row between two register files can
# end up to a pitch from the nearest strap, and a clock buffer there is fed
# along 0.018 um rails. M8 and M9 carry no signals, so they are dense, with
# the 1.0 um spacing that wide metal needs. Every M9 strap is a supply pin.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 1.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays break the V6 and V8 spacing rules, so the cuts get
# a wider pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Register files
# Each draws about 9 mA through eleven M4 rails a net. Its own M5, M6 and M7
# straps cross every rail four times and reach the M8 straps above it, in
# place of the one M5 strap of the core grid. The halo is only 0.5 um, so
# that core M5 straps run on up to the ends of the rows beside them.
define_pdn_grid -name regfiles -voltage_domains CORE -macro \
  -cells {fakeregfile_32x46 fakeregfile_64x64} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid regfiles -layer M5 -width 0.12 -spacing 0.072 -pitch 1.44 -offset 0.72
add_pdn_stripe -grid regfiles -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid regfiles -layer M7 -width 0.544 -spacing 0.128 -pitch 2.88 -offset 1.0
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}
add_pdn_connect -grid regfiles -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid regfiles -layers {M7 M8}

# SRAMs, whose M4 rails lie 0.77 um apart and meet enough core M5 straps
define_pdn_grid -name srams -voltage_domains CORE -macro \
  -cells {fakeram_256x128} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid srams -layers {M4 M5}
