# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# block grid, pins on M9
define_pdn_grid -name block -voltage_domains CORE -pins M9
add_pdn_stripe -grid block -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid block -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid block -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid block -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# The M7 and M9 pitches put a strap pair over the middle of each register-file column. With a pitch of
# 19.44 um the east column had none, and its macros' centres set the worst drop of the block.
add_pdn_stripe -grid block -layer M7 -width 0.544 -spacing 0.4 -pitch 17.0 -offset 4.0
add_pdn_stripe -grid block -layer M8 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid block -layer M9 -width 1.6 -spacing 0.4 -pitch 20.6 -offset 5.34
add_pdn_connect -grid block -layers {M1 M2}
add_pdn_connect -grid block -layers {M2 M5}
add_pdn_connect -grid block -layers {M5 M6}

# The default via arrays above M6 break the deck's cut spacing, so the cuts are spread to the
# pitch it allows.
add_pdn_connect -grid block -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid block -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid block -layers {M8 M9} -cut_pitch 0.114

# register files, supply rails on M4
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeregfile_64x64 fakeregfile_128x64} \
    -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
