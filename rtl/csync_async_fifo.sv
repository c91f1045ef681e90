// ----------------------------------------------------------------------------
// csync_async_fifo.sv    Eight-entry Gray-pointer asynchronous FIFO
// ----------------------------------------------------------------------------

module csync_async_fifo #(
  parameter int WIDTH = 25
) (
  // Write side
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_full,

  // Read side
  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_enable,
  output logic [WIDTH-1:0] read_data,
  output logic             read_empty,
  output logic [3:0]       read_level,

  // Test
  input  logic             scan_en
);

  localparam int DEPTH = 8;

  logic [3:0] write_binary;
  logic [3:0] write_gray;
  logic [3:0] write_binary_next;
  logic [3:0] read_gray_synced;
  logic       write_push;
  logic [3:0] read_binary;
  logic [3:0] read_gray;
  logic [3:0] read_binary_next;
  logic [3:0] write_gray_synced;
  logic [3:0] write_binary_synced;
  logic       read_pop;

  // --------------------------------------------------------------------------
  // Write pointer
  // --------------------------------------------------------------------------

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_read_pointer_sync
    csync_sync_bit u_sync (
      .clk   (write_clk),
      .rst_n (write_rst_n),
      .d     (read_gray[bit_index]),
      .q     (read_gray_synced[bit_index])
    );
  end

  assign write_full        = (write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]});
  assign write_push        = write_enable & ~write_full;
  assign write_binary_next = write_binary + 4'd1;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= 4'd0;
      write_gray   <= 4'd0;
    end else if (write_push) begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  logic [DEPTH-1:0][WIDTH-1:0] storage;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_enable;
    logic             entry_clk;
    logic [WIDTH-1:0] entry_data;

    assign entry_enable = write_push & (write_binary[2:0] == entry);

    csync_clock_gate u_gate (
      .clk         (write_clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    // Held data, no reset
    always_ff @(posedge entry_clk) begin
      entry_data <= write_data;
    end

    assign storage[entry] = entry_data;
  end

  // --------------------------------------------------------------------------
  // Read pointer
  // --------------------------------------------------------------------------

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_write_pointer_sync
    csync_sync_bit u_sync (
      .clk   (read_clk),
      .rst_n (read_rst_n),
      .d     (write_gray[bit_index]),
      .q     (write_gray_synced[bit_index])
    );
  end

  // Entries visible to the read side
  assign write_binary_synced[3] = write_gray_synced[3];
  assign write_binary_synced[2] = write_binary_synced[3] ^ write_gray_synced[2];
  assign write_binary_synced[1] = write_binary_synced[2] ^ write_gray_synced[1];
  assign write_binary_synced[0] = write_binary_synced[1] ^ write_gray_synced[0];
  assign read_level             = write_binary_synced - read_binary;

  // Pop and read data
  assign read_empty       = (read_gray == write_gray_synced);
  assign read_pop         = read_enable & ~read_empty;
  assign read_binary_next = read_binary + 4'd1;
  assign read_data        = storage[read_binary[2:0]];

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= 4'd0;
      read_gray   <= 4'd0;
    end else if (read_pop) begin
      read_binary <= read_binary_next;
      read_gray   <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

endmodule
