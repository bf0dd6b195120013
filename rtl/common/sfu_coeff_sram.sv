// Coefficient SRAM wrapper

module sfu_coeff_sram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // Hold the macro off in scan shift, so shifting never writes a table.
  fakeram_256x64 u_ram (
    .clk     (clk),
    .ce_in   (chip_enable & ~scan_en),
    .we_in   (write_enable & ~scan_en),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
