// Bank read-modify-write pipe
// One operation a cycle reads a word in the read stage, updates one half of it
// in the add stage and writes it back from the write register. The add stage
// takes the newest copy of the word: the write register (distance one), then
// the second write register (distance two, written by the array at the edge
// that samples this read), then the array. Both address compares are made in
// the read stage and registered, so the add stage only selects.
module cdu_lane_bank (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        op_valid,
  input  logic        op_flush,
  input  logic        op_clear,
  input  logic [6:0]  op_word,
  input  logic        op_half,
  input  logic [24:0] op_increment,
  input  logic [1:0]  op_lane,
  output logic [3:0]  beat_select,
  output logic [31:0] beat_value,
  output logic        idle
);

  logic        gate_enable;
  logic        bank_clock;

  // read stage
  logic        read_valid;
  logic        read_flush;
  logic        read_clear;
  logic [6:0]  read_word;
  logic        read_half;
  logic [24:0] read_increment;
  logic [1:0]  read_lane;
  logic        read_enable;
  logic [63:0] read_data;

  // add stage
  logic        add_valid;
  logic        add_flush;
  logic        add_clear;
  logic [6:0]  add_word;
  logic        add_half;
  logic [24:0] add_increment;
  logic        add_near;
  logic        add_far;
  logic [3:0]  add_select;
  logic [63:0] newest;
  logic [31:0] old_half;
  logic [31:0] sum;
  logic [31:0] new_half;
  logic [63:0] merged;
  logic [63:0] next_data;

  // write stage
  logic        write_valid;
  logic [6:0]  write_word;
  logic [63:0] write_data;
  logic [63:0] second_data;

  assign gate_enable = op_valid || read_valid || add_valid || write_valid || !reset_n;

  cdu_clock_gate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(bank_clock)
  );

  // valids and beat select
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      add_valid <= 1'b0;
      write_valid <= 1'b0;
      add_select <= 4'd0;
    end else begin
      read_valid <= op_valid;
      add_valid <= read_valid;
      write_valid <= add_valid;
      add_select <= (read_valid && read_flush) ? (4'd1 << read_lane) : 4'd0;
    end
  end

  // stage data
  always_ff @(posedge bank_clock) begin
    read_flush <= op_flush;
    read_clear <= op_clear;
    read_word <= op_word;
    read_half <= op_half;
    read_increment <= op_increment;
    read_lane <= op_lane;

    add_flush <= read_flush;
    add_clear <= read_clear;
    add_word <= read_word;
    add_half <= read_half;
    add_increment <= read_increment;
    add_near <= add_valid && add_word == read_word;
    add_far <= write_valid && write_word == read_word;

    write_word <= add_word;
    write_data <= next_data;
    second_data <= write_data;
  end

  // newest copy of the word
  assign newest = add_near ? write_data : (add_far ? second_data : read_data);
  assign old_half = add_half ? newest[63:32] : newest[31:0];

  // update of the addressed half
  assign sum = old_half + {{7{add_increment[24]}}, add_increment};
  assign new_half = add_flush ? 32'd0 : sum;
  assign merged = add_half ? {new_half, newest[31:0]} : {newest[63:32], new_half};
  assign next_data = add_clear ? 64'd0 : merged;

  assign read_enable = read_valid && !read_clear;

  cdu_sram u_sram (
    .clk(clk),
    .read_enable(read_enable),
    .read_address(read_word),
    .read_data(read_data),
    .write_enable(write_valid),
    .write_address(write_word),
    .write_data(write_data)
  );

  assign beat_select = add_select;
  assign beat_value = old_half;
  assign idle = !read_valid && !add_valid && !write_valid;

endmodule
