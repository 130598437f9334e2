module sram_repl (
  input  wire        clk,
  input  wire        chip_enable,
  input  wire        write_enable,
  input  wire        test_enable,
  input  wire [7:0]  address,
  input  wire [53:0] write_data,
  output wire [53:0] read_data
);

  wire [9:0] spare_unused;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable & ~test_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   ({10'd0, write_data}),
    .rd_out  ({spare_unused, read_data})
  );

endmodule
