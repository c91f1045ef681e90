// ----------------------------------------------------------------------------
// csync_sram.sv    256x32 frame memory macro with read register
// ----------------------------------------------------------------------------

module csync_sram (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data
);

  logic        write_select_n;
  logic        read_select_n;
  logic [31:0] macro_data;
  logic [31:0] rdata_q;

  // Chip selects, held inactive in scan
  assign write_select_n = ~(write_enable & ~scan_mode);
  assign read_select_n = ~(read_enable & ~scan_mode);

  // Port 0 writes only, port 1 reads only
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (write_select_n),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (),
    .clk1   (clk),
    .csb1   (read_select_n),
    .addr1  (read_address),
    .dout1  (macro_data)
  );

  // Read register
  // The macro drives dout1 shortly after the falling edge, so the data is taken
  // at the next rising edge with no logic in front. No reset, it is SRAM data.
  always_ff @(posedge clk) begin
    rdata_q <= macro_data;
  end

  assign read_data = rdata_q;

endmodule
