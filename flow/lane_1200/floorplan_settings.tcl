# Outline
set target_utilization 0.53
set utilization_band 4
set hold_buffers_per_input 2
set margin_x 0.864
set margin_y 1.08

# The top's slot keeps the 1.0 grade's width. Four lanes and three channels of
# 2.16 um stand between the bottom margin and the clock band, so a lane is at
# most 84.24 um tall.
set core_width 157.248
set largest_die_height 84.24

# Steps keep the die on the site, row and track grids, also when the top mirrors it.
set site_width 0.054
set row_height 0.27
set width_step 0.432
set height_step 2.16

# Banks
set bank_orient MX
# A bank pitch of 14.4 um is three M5 strap pitches of 4.8 um.
set channel_width 6.04
set halo_below 1.08
set m4_pitch 0.048
set m4_offset 0.012
set m5_pitch 0.048

# Taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set row_min_width 14

# Pins and layers
set pin_layers {M4 M5}
set top_routing_layer M5
set pin_size {0.192 0.024}
set pin_end_gap 2.0
set pin_clock_gap 1.0

# Scan
set scan_chains 4

# Spare groups
# The control region is the strip west of the first bank channel over the
# whole height, and the datapath region the band under the banks east of it.
# Both follow the outline, so only the pitches and the strip's width are set.
set spare_control_width 35.0
set spare_regions {
  control  {17.0 26.0}
  datapath {41.0 22.0}
}
set spare_mix {
  inv   INVx1_ASAP7_75t_R    4
  buf   BUFx2_ASAP7_75t_R    2
  nand2 NAND2x1_ASAP7_75t_R  2
  nor2  NOR2x1_ASAP7_75t_R   2
  and2  AND2x2_ASAP7_75t_R   2
  or2   OR2x2_ASAP7_75t_R    1
  xor2  XOR2x1_ASAP7_75t_R   1
  xnor2 XNOR2x1_ASAP7_75t_R  1
  ao21  AO21x1_ASAP7_75t_R   1
  oa21  OA21x2_ASAP7_75t_R   1
  aoi21 AOI21x1_ASAP7_75t_R  1
  oai21 OAI21x1_ASAP7_75t_R  1
  dff   SDFHx1_ASAP7_75t_R   2
}
set spare_tie {TIELOx1_ASAP7_75t_R 2}
