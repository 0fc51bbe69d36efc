# Power grid

# Connect cells, SRAMs and pads to the core supply
add_global_connection -net {VDD} -pin_pattern {^VDD$} -power
add_global_connection -net {VDD} -pin_pattern {^VDD!$}
add_global_connection -net {VDD} -pin_pattern {^VDDARRAY!$}
add_global_connection -net {VSS} -pin_pattern {^VSS$} -ground
add_global_connection -net {VSS} -pin_pattern {^VSS!$}
add_global_connection -net {VDD} -pin_pattern {^vdd$}
add_global_connection -net {VSS} -pin_pattern {^vss$}
add_global_connection -net {IOVDD} -pin_pattern {^iovdd$} -power
add_global_connection -net {IOVSS} -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Build the core ring, fed from the supply pads, and the top metal mesh
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid {core} -layers {TopMetal1 TopMetal2} -widths {10.0} -spacings {3.0} -core_offsets {5.0} -connect_to_pads
add_pdn_stripe -grid {core} -layer {Metal1} -width {0.44} -pitch {7.56} -offset {0} -followpins -extend_to_core_ring
add_pdn_stripe -grid {core} -layer {TopMetal1} -width {4.0} -pitch {75.6} -offset {13.6} -extend_to_core_ring
add_pdn_stripe -grid {core} -layer {TopMetal2} -width {4.0} -pitch {75.6} -offset {13.6} -extend_to_core_ring
add_pdn_connect -grid {core} -layers {Metal1 TopMetal1}
add_pdn_connect -grid {core} -layers {TopMetal1 TopMetal2}

# Cross each SRAM's upright Metal4 supply pins with Metal5 straps, joined to TopMetal1
define_pdn_grid -macro -name {sram} -cells {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} -voltage_domains {CORE} -halo {2.0} -grid_over_boundary
add_pdn_stripe -grid {sram} -layer {Metal5} -width {2.0} -pitch {20.0} -offset {6.0}
add_pdn_connect -grid {sram} -layers {Metal4 Metal5}
add_pdn_connect -grid {sram} -layers {Metal5 TopMetal1}
