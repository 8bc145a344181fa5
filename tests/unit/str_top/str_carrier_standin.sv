// Stand-in for the carrier partition in the top's unit test: each accepted pair gives one symbol.
module str_carrier #(
  parameter int EQ_TAPS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        smp_valid,
  input  logic [47:0] smp_data,
  output logic        sym_valid,
  output logic [31:0] sym_data,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  logic [31:0] store [256];
  logic        enabled;
  logic [3:0]  delay_valid;
  logic [3:0][31:0] delay_data;
  logic        asked;
  logic        asked_we;
  logic [7:0]  asked_addr;

  assign scan_out = scan_in;

  // Symbols follow accepted pairs after a short pipeline.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enabled <= 1'b0;
      delay_valid <= '0;
    end else begin
      enabled <= enable;
      delay_valid <= {delay_valid[2:0], smp_valid & enabled & enable};
    end
    delay_data <= {delay_data[2:0], smp_data[31:0]};
  end

  assign sym_valid = delay_valid[3] & enabled;
  assign sym_data = delay_data[3];

  // Configuration answers two cycles after the request.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int a = 0; a < 256; a++) store[a] <= 32'h0bad_0000 | a;
      asked <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      asked <= cfg_req;
      cfg_ack <= asked;
      cfg_rdata <= asked_we ? 32'd0 : store[asked_addr];
      if (cfg_req) begin
        asked_we <= cfg_we;
        asked_addr <= cfg_addr;
        if (cfg_we) store[cfg_addr] <= cfg_wdata;
      end
    end
  end

endmodule
