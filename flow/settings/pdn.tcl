# M5 pitch and pair spacing are multiples of five M7 tracks (0.32 um), so every strap centres on the same track phase
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_spacing 0.2
set m5_strap_pitch 5.44
set m5_strap_offset 0.28
set mesh_width 1.6
set m8_pitch 10.8
set m8_offset 2.0
set m9_pitch 21.6
set m9_offset 4.0
set mesh_via_rows 4
set supply_pin_layer M9
