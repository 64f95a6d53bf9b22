// 64 x 256 single-port channel-state memory
module mem_state (
  input  logic         clk,
  input  logic         cen,
  input  logic         wen,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (cen),
    .we_in   (wen),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
