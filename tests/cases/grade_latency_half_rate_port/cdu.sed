# The current port moves a beat only every other cycle: c_ready and c_valid
# both pass a gate that a toggle flop opens on alternate edges, so beats
# queue up behind the port while the first of each flush leaves on time.
s/(c_ready)/(c_ready_half)/g
s/(c_valid)/(c_valid_full)/g
/^endmodule/i\
  wire c_ready_half, c_valid_full, half_open, half_next;\
  AND2x2_ASAP7_75t_R half_reset (.A(half_open), .B(rst_n), .Y(half_next));\
  DFFHQNx1_ASAP7_75t_R half_toggle (.CLK(clk), .D(half_next), .QN(half_open));\
  AND2x2_ASAP7_75t_R half_ready (.A(c_ready), .B(half_open), .Y(c_ready_half));\
  AND2x2_ASAP7_75t_R half_valid (.A(c_valid_full), .B(half_open), .Y(c_valid));
