// Register port front end in the cfg_clk domain.
module ksip_reg_frontend (
  input  logic        cfg_clk,
  input  logic        cfg_reset,
  input  logic        test_enable,

  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  input  logic        core_reset,         // synchronized
  input  logic        core_ack,           // synchronized
  input  logic [31:0] core_rdata,         // held by the core while core_ack is high
  output logic        core_req,
  output logic        core_write,         // held while core_req is high
  output logic [7:0]  core_addr,
  output logic [27:0] core_wdata         // no register uses bits 31:28
);

  localparam logic [2:0] STATE_IDLE  = 3'd0;
  localparam logic [2:0] STATE_WAIT  = 3'd1;
  localparam logic [2:0] STATE_ACKED = 3'd2;
  localparam logic [2:0] STATE_DRAIN = 3'd3;
  localparam logic [2:0] STATE_HOLD  = 3'd4;

  logic [2:0] state;
  logic       request;
  logic       start;
  logic       reply;
  logic       access_clk;
  logic       reply_clk;
  logic       unused_wdata;

  // PORT REGISTER
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset)
      request <= 1'b0;
    else
      request <= reg_req;
  end

  // HELD ACCESS
  // The core may still sample these for two cycles after a configuration
  // reset, so they have no reset and their gate leaves the reset out.
  assign start = (state == STATE_IDLE) & request & ~core_reset & ~core_ack;

  ksip_clock_gate u_gate_access (
    .clk         (cfg_clk),
    .enable      (start),
    .test_enable (test_enable),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    core_write <= reg_write;
    core_addr <= reg_addr;
    core_wdata <= reg_wdata[27:0];
  end

  assign unused_wdata = ^reg_wdata[31:28];

  // HANDSHAKE
  assign reply = (state == STATE_WAIT) & core_ack;

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      state <= STATE_IDLE;
      core_req <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_WAIT;
            core_req <= 1'b1;
          end
        end
        STATE_WAIT: begin
          if (core_ack) begin
            state <= STATE_ACKED;
            reg_ack <= 1'b1;
          end else if (core_reset) begin
            state <= STATE_HOLD;
            core_req <= 1'b0;
          end
        end
        STATE_ACKED: begin
          if (!request) begin
            state <= STATE_DRAIN;
            core_req <= 1'b0;
            reg_ack <= 1'b0;
          end
        end
        STATE_DRAIN: begin
          if (!core_ack)
            state <= STATE_IDLE;
        end
        STATE_HOLD: begin
          if (!core_reset && !core_ack) begin
            state <= STATE_WAIT;
            core_req <= 1'b1;
          end
        end
        default: begin
          state <= STATE_IDLE;
          core_req <= 1'b0;
          reg_ack <= 1'b0;
        end
      endcase
    end
  end

  // READ DATA
  ksip_clock_gate u_gate_reply (
    .clk         (cfg_clk),
    .enable      (reply | cfg_reset),
    .test_enable (test_enable),
    .gated_clk   (reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    if (cfg_reset)
      reg_rdata <= 32'd0;
    else
      reg_rdata <= core_rdata;
  end

endmodule
