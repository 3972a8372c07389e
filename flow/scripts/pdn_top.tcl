source $::env(FTK_SCRIPTS)/load.tcl

# TAPS AND END CAPS
# Rows stop 2 um short of the macros, which leaves room for the end caps.
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 2 -halo_width_y 2

# SUPPLY CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 and straps on M5 and M6 feed the top's own cells. M7 runs over
# everything and reaches the tiles' M6 straps; M8 and M9 are the power mesh.
# The cut pitches keep the V6 and V8 arrays inside the deck's spacing.
# The mesh repeats every 10.8 um. At 21.6 um the SRAM row's ground current ran up to
# 20 um along M8 to the nearest bumped strap, 7 of the 13 mV at the east table SRAM.
# Straps over 1 um wide need 1.0 um between them (M8.S.8, M9.S.8).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# TILES
# The tiles' supply pins are their M6 straps, joined to the M7 straps above them.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells ftk_tile
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# SRAMS
# The SRAMs' supply pins are M4 bars across the macro, joined to the M5 straps.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells $::env(FTK_SRAMS) -halo {2 2 2 2}
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

write_db $::env(FTK_OUTPUT)
