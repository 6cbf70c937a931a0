// Model of fakeram_256x64 with the bench's faults

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [63:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  localparam int KIND = cgh_tb_faults::TARGET;

  logic [63:0] mem [0:255];

  // write, or read the old word
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= 64'(cgh_tb_faults::written(KIND, int'(addr_in), 128'(wd_in)));
        if (cgh_tb_faults::aggressor(KIND, int'(addr_in), 128'(mem[addr_in]), 128'(wd_in))) begin
          mem[cgh_tb_faults::victim(KIND)] <= 64'(cgh_tb_faults::inverted(KIND, 128'(mem[cgh_tb_faults::victim(KIND)])));
        end
      end
      rd_out <= 64'(cgh_tb_faults::read(KIND, int'(addr_in), 128'(mem[addr_in])));
    end
  end

endmodule
