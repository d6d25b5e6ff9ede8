// Register port: four-phase handshake on reg_clk, access performed in clk
//
// The request and its payload are captured on reg_clk and held while the
// request is up. The request crosses into clk through a synchronizer, the
// payload is sampled once it is seen, and the access is performed in the next
// cycle. The acknowledge returns through a second synchronizer, and its rising
// edge loads reg_rdata.
module cdu_register_port (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        reg_clk,
  input  logic        reg_reset_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        access,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [31:0] access_write_data,
  input  logic [31:0] access_read_data
);

  logic        request_held;
  logic        held_write;
  logic [7:0]  held_address;
  logic [31:0] held_write_data;
  logic        acknowledge_synced;
  logic        acknowledge_rise;
  logic        request_synced;
  logic        sample;
  logic        pending;
  logic        acknowledge;
  logic [31:0] read_data;

  // reg_clk side. A new request waits until the previous acknowledge has
  // fallen, also one still returning after reg_rst_n. reg_ack needs reg_req
  // itself, so that a request withdrawn before reg_rst_n has passed its
  // synchronizer is never acknowledged.
  assign acknowledge_rise = acknowledge_synced & request_held & reg_req & ~reg_ack;

  always_ff @(posedge reg_clk) begin
    if (!reg_reset_n) begin
      request_held <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      request_held <= reg_req & (request_held | ~acknowledge_synced);
      reg_ack <= acknowledge_synced & request_held & reg_req;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!request_held) begin
      held_write <= reg_write;
      held_address <= reg_addr;
      held_write_data <= reg_wdata;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (acknowledge_rise) begin
      reg_rdata <= read_data;
    end
  end

  cdu_sync u_acknowledge_sync (
    .clk(reg_clk),
    .d(acknowledge),
    .q(acknowledge_synced)
  );

  // clk side
  cdu_sync u_request_sync (
    .clk(clk),
    .d(request_held),
    .q(request_synced)
  );

  assign sample = request_synced & ~acknowledge & ~pending;
  assign access = pending;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending <= 1'b0;
    end else begin
      pending <= sample;
    end
  end

  // The acknowledge stays up through rst_n while the request does, so an
  // access performed just before the reset is not performed again after it.
  always_ff @(posedge clk) begin
    acknowledge <= (pending & reset_n) | (acknowledge & request_synced);
  end

  always_ff @(posedge clk) begin
    if (sample) begin
      access_write <= held_write;
      access_address <= held_address;
      access_write_data <= held_write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (pending & ~access_write) begin
      read_data <= access_read_data;
    end
  end

endmodule
