// Single-port 2048x39 SRAM for the rule table.
module mrg_ram_2048x39 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [10:0] addr,
  input  logic [38:0] write_data,
  output logic [38:0] read_data   // valid in the cycle after a read
);

  fakeram7_2048x39 u_mem (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
