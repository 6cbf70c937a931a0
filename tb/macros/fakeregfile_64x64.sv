// Model of fakeregfile_64x64 with the bench's faults

module fakeregfile_64x64 (
  output logic [63:0] rdata_out,
  input  logic [5:0]  raddr_in,
  input  logic        ren_in,
  input  logic        rclk,
  input  logic [5:0]  waddr_in,
  input  logic        wen_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        wclk
);

  localparam int KIND = cgh_tb_faults::DELAY64;

  logic [63:0] mem [0:63];
  logic [63:0] merged;

  // write the bits that the mask selects
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      merged = (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      mem[waddr_in] <= 64'(cgh_tb_faults::written(KIND, int'(waddr_in), 128'(merged)));
      if (cgh_tb_faults::aggressor(KIND, int'(waddr_in), 128'(mem[waddr_in]), 128'(merged))) begin
        mem[cgh_tb_faults::victim(KIND)] <= 64'(cgh_tb_faults::inverted(KIND, 128'(mem[cgh_tb_faults::victim(KIND)])));
      end
    end
  end

  // read the word stored before this edge
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= 64'(cgh_tb_faults::read(KIND, int'(raddr_in), 128'(mem[raddr_in])));
    end
  end

endmodule
