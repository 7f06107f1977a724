# =============================================================================
# tile_pdn.tcl
# Tile power grid, M6 and M7 straps and M8 and M9 mesh
# =============================================================================

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Top grid
# -----------------------------------------------------------------------------

# Rails and M5 straps feed the top's own cells in the strips, channels and
# centre cell, and stop at the lanes, which block M1 to M5. M6 and M7 run
# over everything, and M8 and M9 form the mesh that the bumps feed.
define_pdn_grid -name tile -voltage_domains CORE -pins M9

add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid tile -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.0

# The last pair of the 5.4 um pitch stops about 4 um short of the east core
# edge, where the port buffers of the output strip sit densest. One more
# pair 1.4 um from the edge keeps their M1 and M2 rails short.
add_pdn_stripe -grid tile -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 456.6 \
  -number_of_straps 1

# The mesh follows the bump plan, with the ground strap first in each pair.
source [file join [file dirname [info script]] .. ntt_tile bumps.tcl]
foreach layer {M8 M9} {
  add_pdn_stripe -grid tile -layer $layer -width $mesh_width -spacing $mesh_spacing \
    -pitch $mesh_pitch -offset $mesh_offset -starts_with GROUND
}

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
add_pdn_connect -grid tile -layers {M7 M8}

# The default via arrays break the kit's cut spacing between these layers.
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid tile -layers {M8 M9} -cut_pitch {0.114 0.114}

# -----------------------------------------------------------------------------
# Lane grid
# -----------------------------------------------------------------------------

# The lanes bring their supplies out as M5 straps, which the M6 straps cross.
define_pdn_grid -name lane -voltage_domains CORE -macro -default \
  -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid lane -layers {M5 M6}
