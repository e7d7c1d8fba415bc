// Record store of one way: two banks of four 128 x 64 macros. Each bank
// has a read and a write clock gate, so a macro is clocked only on the
// edges where it reads or writes. The macros keep their own enables, so a
// gated edge is one on which the macro would have done nothing.
module kemi_way_store
  import kemi_pkg::*;
(
  input  logic               clk,
  input  logic               scan_en,
  input  logic               read_enable,
  input  logic [INDEX_W-1:0] read_index,
  input  logic               data_bank,
  output logic [REC_W-1:0]   read_record,
  input  logic [1:0]         write_enable,
  input  logic [6:0]         write_row,
  input  logic [REC_W-1:0]   write_record
);

  localparam int MACROS = REC_W / 64;

  logic [1:0] bank_read;
  wire [2*REC_W-1:0] bank_data;

  assign bank_read[0] = read_enable && !read_index[INDEX_W-1];
  assign bank_read[1] = read_enable && read_index[INDEX_W-1];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic read_clk;
    logic write_clk;

    // bank clock gates
    kemi_clock_gate u_read_gate (
      .clk(clk),
      .enable(bank_read[bank]),
      .test_enable(scan_en),
      .gated_clk(read_clk)
    );

    kemi_clock_gate u_write_gate (
      .clk(clk),
      .enable(write_enable[bank]),
      .test_enable(scan_en),
      .gated_clk(write_clk)
    );

    for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
      kemi_sram_128x64 u_sram (
        .read_clk(read_clk),
        .read_enable(bank_read[bank]),
        .read_address(read_index[6:0]),
        .read_data(bank_data[REC_W*bank + 64*macro +: 64]),
        .write_clk(write_clk),
        .write_enable(write_enable[bank]),
        .write_address(write_row),
        .write_data(write_record[64*macro +: 64])
      );
    end
  end

  assign read_record = data_bank ? bank_data[REC_W +: REC_W] : bank_data[REC_W-1:0];

endmodule
