// Current path of the 1.2 GHz grade. The lanes of a flush mask are granted one
// at a time with 384 current credits each, and their beats pass through the
// merge register and the 16-entry output FIFO to the current port. The port
// keeps the beat on show in first and the beat after it in second, and taken,
// ten copies of the last cycle's c_valid & c_ready, selects which of the two
// drives the pins. Every other register updates from flopped state, so
// c_ready's cone ends at taken.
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

  // First pin of each copy of taken, counted over {c_data[141:0], c_valid}.
  // Copy 0 also drives the port's control, so it gets one of the groups of 14.
  localparam int GROUP_START [11] = '{0, 14, 28, 42, 57, 71, 85, 100, 114, 128, 143};

  logic [7:0]   grant_lanes;
  logic [2:0]   grant_lane;
  logic         grant_final;
  logic [8:0]   credits_left;
  logic [4:0]   reserved;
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
  logic         next_valid;
  logic [141:0] next_data;
  logic         consume;
  logic         read_advance;
  logic         write_advance;
  logic [9:0]   taken;
  logic         first_valid;
  logic [141:0] first_data;
  logic         first_load;
  logic         first_clock;
  logic         second_valid;
  logic [141:0] second_data;
  logic         second_load;
  logic         second_clock;
  logic         shown_valid;
  logic         shown_second;
  logic         refill;
  logic [142:0] first_pins;
  logic [142:0] second_pins;
  logic [142:0] pins;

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

  // current credits
  // reserved counts credits whose beat has not yet reached first or second, and
  // stops at the 16 FIFO entries. The 1.0 grade released a credit a cycle after
  // its beat left the FIFO, to keep c_ready out of the count. consume holds no
  // c_ready, and the credit is now released in the same cycle.
  assign send = (|grant_lanes) & (credits_left != 9'd0) & ~reserved[4];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cur_credit <= 8'd0;
      reserved <= 5'd0;
    end else begin
      cur_credit <= send ? 8'd1 << grant_lane : 8'd0;
      reserved <= reserved + {4'd0, send} - {4'd0, consume};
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

  // output FIFO
  // The merge register is written at the write position on every beat, and
  // the position advances only when the port did not consume the beat.
  assign fifo_empty = (|(write_position & read_position)) & (write_wrap == read_wrap);
  assign next_valid = merge_valid | ~fifo_empty;
  assign next_data = fifo_empty ? merge_data : read_data;
  assign read_advance = consume & ~fifo_empty;
  assign write_advance = merge_valid & ~(consume & fifo_empty);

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
    end else begin
      if (write_advance) begin
        write_position <= {write_position[14:0], write_position[15]};
        write_wrap <= write_wrap ^ write_position[15];
      end
      if (read_advance) begin
        read_position <= {read_position[14:0], read_position[15]};
        read_wrap <= read_wrap ^ read_position[15];
      end
    end
  end

  // port state
  // The port shows second after a transfer and first otherwise. second takes
  // the next beat when a beat is on show and second is free (taken set, or
  // second empty). With no beat on show, first takes the next beat and second
  // empties.
  assign shown_valid = taken[0] ? second_valid : first_valid;
  assign shown_second = taken[0] & second_valid;
  assign refill = shown_valid & (taken[0] | ~second_valid);
  assign consume = next_valid & (refill | ~shown_valid);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      taken <= 10'd0;
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      taken <= {10{c_valid & c_ready}};
      first_valid <= shown_valid | next_valid;
      second_valid <= shown_valid & (next_valid | (second_valid & ~taken[0]));
    end
  end

  // port data
  assign first_load = taken[0] | (~shown_valid & next_valid);
  assign second_load = refill & next_valid;

  cdu_clock_gate u_first_gate (
    .clk(clk),
    .enable(first_load),
    .test_enable(scan_en),
    .gated_clk(first_clock)
  );

  always_ff @(posedge first_clock) begin
    first_data <= shown_second ? second_data : next_data;
  end

  cdu_clock_gate u_second_gate (
    .clk(clk),
    .enable(second_load),
    .test_enable(scan_en),
    .gated_clk(second_clock)
  );

  always_ff @(posedge second_clock) begin
    second_data <= next_data;
  end

  // pins
  // Each copy of taken selects a group of 14 or 15 neighbouring pins.
  // c_data[159:142] are constant and need no select.
  assign first_pins = {first_data, first_valid};
  assign second_pins = {second_data, second_valid};

  for (genvar copy = 0; copy < 10; copy++) begin : g_taken
    for (genvar pin = GROUP_START[copy]; pin < GROUP_START[copy + 1]; pin++) begin : g_pin
      assign pins[pin] = taken[copy] ? second_pins[pin] : first_pins[pin];
    end
  end

  assign c_valid = pins[0];
  assign c_data = {18'd0, pins[142:1]};

  // flush_done rises a cycle later than in the 1.0 grade, from flopped state
  // alone. taken is then set and first holds the flush's last beat.
  assign flush_done = taken[0] & first_data[141];

endmodule
