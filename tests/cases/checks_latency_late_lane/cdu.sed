# Four more flops between the pair station and u_lane7's part_valid pin
/cdu_lane u_lane7 /,/);/{
  /\.part_valid(/{
    h
    s/\.part_valid([^)]*)/.part_valid(late_valid_4)/
  }
}
/^endmodule/{
  x
  s/.*\.part_valid(\([^)]*\)).*/  wire late_valid_1, late_valid_2, late_valid_3, late_valid_4;\
  DFFHQNx1_ASAP7_75t_R late_0 (.CLK(clk), .D(\1), .QN(late_valid_1));\
  DFFHQNx1_ASAP7_75t_R late_1 (.CLK(clk), .D(late_valid_1), .QN(late_valid_2));\
  DFFHQNx1_ASAP7_75t_R late_2 (.CLK(clk), .D(late_valid_2), .QN(late_valid_3));\
  DFFHQNx1_ASAP7_75t_R late_3 (.CLK(clk), .D(late_valid_3), .QN(late_valid_4));/
  G
}
