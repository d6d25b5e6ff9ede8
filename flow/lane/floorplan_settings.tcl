# Outline
set target_utilization 0.53
set utilization_band 4
set hold_buffers_per_input 2
set aspect 2.0
set margin_x 0.864
set margin_y 1.08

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

