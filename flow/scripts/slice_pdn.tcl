# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails on every row, M5 straps down to the rails, M6 straps as the supply pins that
# the top's M7 straps cross. The M6 pitch of 5.4 um is 20 rows. The M5 straps stand every 2.7 um,
# because with 5.4 um the rails in the rows between the macros dropped 4.3 mV on VSS, over the
# slice's 0.6%.
# The M6 straps run to the slice's edges, since the top's last VDD strap over a slice lies at
# x = 79.3 um, beyond the core. Ended at the core, they left u_bank1.u_ram_lo with no VDD feed east
# of x = 71.7 um, and its drop was 4.5 mV.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACROS
# The macro's supply pins are M4 bars across its width; M5 straps over each macro take them up to M6.
# The four macros draw 34 of the slice's 44 mW, and with these straps at a 2.7 um pitch the static
# drop at a macro was 0.75% against the slice's 0.6%, so they now stand twice as dense.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
