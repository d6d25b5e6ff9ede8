// Current path: lane grant, current credits, merge register, output FIFO, port
//
// One lane of the flush mask is granted at a time, in lane order, and gets
// exactly 384 current credits. A credit is sent only while fewer than 16 are
// reserved (sent, and their beat not yet loaded into the port register), so
// every beat finds a free FIFO entry. The grant moves on when the granted
// lane's last beat enters the merge register. The merge register feeds the
// port register directly when the FIFO is empty. The FIFO positions are one-hot
// so that c_ready, which arrives late, only selects between held values.
module cdu_current_path (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         flush_start,
  input  logic [7:0]   flush_lanes,
  output logic         flush_done,
  output logic [7:0]   cur_credit,
  input  logic         bus_valid,
  input  logic [137:0] bus_data,
  output logic         c_valid,
  input  logic         c_ready,
  output logic [159:0] c_data
);

  localparam logic [8:0] LANE_CREDITS = 9'd384;

  logic [7:0]   grant_lanes;
  logic [2:0]   grant_lane;
  logic         grant_final;
  logic [8:0]   credits_left;
  logic [4:0]   reserved;
  logic         released;
  logic         send;
  logic         lane_done;
  logic [7:0]   grant_lanes_next;
  logic [7:0]   grant_next_lane;
  logic         merge_valid;
  logic [141:0] merge_data;
  logic         merge_clock;
  logic [141:0] entry [16];
  logic [15:0]  entry_clock;
  logic [15:0]  write_position;
  logic         write_wrap;
  logic [15:0]  read_position;
  logic         read_wrap;
  logic [141:0] read_data;
  logic         fifo_empty;
  logic         port_free;
  logic         port_load;
  logic         read_advance;
  logic         write_advance;
  logic [141:0] port_data;
  logic         port_clock;

  // grant
  assign lane_done = bus_valid & bus_data[137];
  assign grant_lanes_next = flush_start ? flush_lanes : grant_lanes & ~(8'd1 << grant_lane);
  assign grant_next_lane = grant_lanes_next & (~grant_lanes_next + 8'd1);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      grant_lanes <= 8'd0;
      grant_lane <= 3'd0;
      grant_final <= 1'b0;
      credits_left <= 9'd0;
    end else begin
      if (flush_start | lane_done) begin
        grant_lanes <= grant_lanes_next;
        grant_lane <= {|(grant_next_lane & 8'hF0), |(grant_next_lane & 8'hCC), |(grant_next_lane & 8'hAA)};
        grant_final <= grant_lanes_next == grant_next_lane;
        credits_left <= LANE_CREDITS;
      end else if (send) begin
        credits_left <= credits_left - 9'd1;
      end
    end
  end

  // current credits, one a cycle, each backed by a FIFO entry. An entry is
  // released one cycle after its beat leaves, to keep c_ready out of the count.
  assign send = (|grant_lanes) & (credits_left != 9'd0) & ~reserved[4];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cur_credit <= 8'd0;
      reserved <= 5'd0;
      released <= 1'b0;
    end else begin
      cur_credit <= send ? 8'd1 << grant_lane : 8'd0;
      reserved <= reserved + {4'd0, send} - {4'd0, released};
      released <= port_load;
    end
  end

  // merge register: lane number, lane_last and flush_last added here
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= bus_valid;
    end
  end

  cdu_clock_gate u_merge_gate (
    .clk(clk),
    .enable(bus_valid),
    .test_enable(scan_en),
    .gated_clk(merge_clock)
  );

  always_ff @(posedge merge_clock) begin
    merge_data <= {bus_data[137] & grant_final, bus_data[137], grant_lane, bus_data[136:0]};
  end

  // output FIFO: the merge register is written at the write position on every
  // beat, and the position advances only when the beat did not go straight to
  // the port register.
  assign fifo_empty = (|(write_position & read_position)) & (write_wrap == read_wrap);
  assign port_free = ~c_valid | c_ready;
  assign port_load = port_free & (merge_valid | ~fifo_empty);
  assign read_advance = port_free & ~fifo_empty;
  assign write_advance = merge_valid & ~(fifo_empty & port_free);

  for (genvar index = 0; index < 16; index++) begin : g_entry
    cdu_clock_gate u_entry_gate (
      .clk(clk),
      .enable(merge_valid & write_position[index]),
      .test_enable(scan_en),
      .gated_clk(entry_clock[index])
    );

    logic [141:0] stored;

    always_ff @(posedge entry_clock[index]) begin
      stored <= merge_data;
    end

    assign entry[index] = stored;
  end

  always_comb begin
    read_data = '0;
    for (int index = 0; index < 16; index++) begin
      read_data = read_data | (entry[index] & {142{read_position[index]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_position <= 16'd1;
      write_wrap <= 1'b0;
      read_position <= 16'd1;
      read_wrap <= 1'b0;
      c_valid <= 1'b0;
    end else begin
      if (write_advance) begin
        write_position <= {write_position[14:0], write_position[15]};
        write_wrap <= write_wrap ^ write_position[15];
      end
      if (read_advance) begin
        read_position <= {read_position[14:0], read_position[15]};
        read_wrap <= read_wrap ^ read_position[15];
      end
      c_valid <= port_load | (c_valid & ~c_ready);
    end
  end

  // port register
  cdu_clock_gate u_port_gate (
    .clk(clk),
    .enable(port_load),
    .test_enable(scan_en),
    .gated_clk(port_clock)
  );

  always_ff @(posedge port_clock) begin
    port_data <= fifo_empty ? merge_data : read_data;
  end

  assign c_data = {18'd0, port_data};
  assign flush_done = c_valid & c_ready & port_data[141];

endmodule
