# Top power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, taken up by M5 straps to the M6 and M7 straps, supply pins on M7
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 straps at 10.8 um: each one's via stacks from M2 block M3 and M4 beside it, and at 5.4 um they took the
# routing that the lane's grid gave back when its straps went from 2.976 to 11.904 um
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 2.0 -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Vias between M6 and M7 straps are spread to the deck's cut spacing
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}

# Lanes: their M5 straps meet the top's M6
define_pdn_grid -name lanes -macro -cells corr_lane -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid lanes -layers {M5 M6}

# SRAMs: M5 straps over each one join its M4 supply pins to M6
define_pdn_grid -name srams -macro -cells {fakeram_256x64 fakeram_256x128 fakeram7_256x256} -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
