# ============================================================================
# pdn.tcl  Top power grid, M7 over lanes and memories
# ============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Top cells and straps
# ============================================================================

# The M1 to M6 layers match the lane grid. The M7 straps run over the whole
# die, lanes included, and stop at the keep-out's routing blockage.
define_pdn_grid -name top -voltage_domains CORE -pins M7

# Rails
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps
add_pdn_stripe -grid top -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.000

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# pdngen puts V6 cuts 34 nm apart and the deck asks for 45 nm, so the
# array is thinned along the strap.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}

# ============================================================================
# Lanes
# ============================================================================

# Each lane's supply pins are its M6 straps, joined only from M7
define_pdn_grid -name lane -voltage_domains CORE -macro -cells ucn_lane
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch {0.34 0.08}

# ============================================================================
# Memories
# ============================================================================

# Kit memory supplies are horizontal M4 bars, crossed by the top's M5
# straps
define_pdn_grid -name memory -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeram7_64x256 fakeram7_256x32 fakeregfile_64x64} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid memory -layers {M4 M5}
