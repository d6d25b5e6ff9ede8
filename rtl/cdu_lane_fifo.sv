// Four-entry particle queue
module cdu_lane_fifo (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [94:0] push_data,
  input  logic        pop,
  output logic        head_valid,
  output logic [94:0] head_data
);

  logic [94:0] entry [4];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  count;

  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic        load;
    logic        entry_clock;
    logic [94:0] data;

    assign load = (push && write_pointer == 2'(i)) || !reset_n;

    cdu_clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data <= push_data;
    end

    assign entry[i] = data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + {2'd0, push} - {2'd0, pop};
    end
  end

  assign head_valid = count != 3'd0;
  assign head_data = entry[read_pointer];

endmodule
