// Simulation model of the 64x64 register file macro with its layout pin names.
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [64];
  logic        collision;

  // WRITE PORT
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // READ PORT
  // A read of the word being written in the same cycle returns unknown data, as the macro does.
  assign collision = wen_in && (waddr_in == raddr_in);

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= collision ? {64{1'bx}} : mem[raddr_in];
    end
  end

endmodule
