# Die width and height in um, frozen at RTL freeze, for a starting utilization of 0.48
set die_outline {311.040 156.600}
set core_utilization 0.48
set core_aspect 0.5
set core_margin 1.08
set bank_channel 12.0
set directory_channel 14.0
set macro_back_gap 4.0
set north_band_share [expr {18.0 / 56.0}]
set macro_halo 2.0
set tap_distance 25
set tap_cell TAPCELL_ASAP7_75t_L

# Macro row from west to east: name pattern, master, orientation and the side its pins face
set macro_row {
  {bank0 fakeram_256x128 MY east}
  {bank1 fakeram_256x128 R0 west}
  {bank2 fakeram_256x128 MY east}
  {bank3 fakeram_256x128 R0 west}
  {dir0  fakeram_256x64  R0 west}
  {bank4 fakeram_256x128 MY east}
  {bank5 fakeram_256x128 R0 west}
  {bank6 fakeram_256x128 MY east}
  {bank7 fakeram_256x128 R0 west}
}
set macro_stacked {dir0 dir1}
# The router left an M4 spacing marker between dir1's obstruction and dir0's lowest pin while the two
# abutted (runs r06 and r07), so the upper one stands one macro grid step higher
set macro_stacked_gap 2.16

# Pin regions, by pattern, as fractions of the edge from its west or south end
set pin_regions {
  {pt_*        north 0.10 0.45}
  {fill_*      north 0.55 0.90}
  {ahb_*       south 0.04 0.34}
  {test_mode   south 0.36 0.44}
  {scan_*      south 0.36 0.44}
  {clk_*       south 0.46 0.54}
  {rst_*       south 0.46 0.54}
  {res_*       south 0.58 0.90}
}
set noc_sides {
  {noc_flit_in*    west}
  {noc_credit_out* west}
  {noc_flit_out*   east}
  {noc_credit_in*  east}
}
set noc_column_offset 1.08
set pin_layer_horizontal M4
set pin_layer_vertical M5
set noc_pin_margin 4.0
