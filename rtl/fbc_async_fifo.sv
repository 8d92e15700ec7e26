// Asynchronous FIFO with Gray-coded pointers and a registered read port.
module fbc_async_fifo #(
  parameter int WIDTH        = 27,
  parameter int ADDRESS_BITS = 4
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_request,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_accept,   // written, not dropped
  input  logic             read_clk,
  input  logic             read_rst_n,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data,
  output logic             overflow        // sticky, read domain
);

  localparam int DEPTH = 1 << ADDRESS_BITS;

  logic [WIDTH-1:0]      storage [DEPTH];
  logic [ADDRESS_BITS:0] write_gray;
  logic [ADDRESS_BITS:0] read_gray;

  // WRITE SIDE
  logic [ADDRESS_BITS:0] write_binary;
  logic [ADDRESS_BITS:0] write_binary_next;
  logic [ADDRESS_BITS:0] read_gray_synced;
  logic                  full;
  logic                  write_overflow;

  assign write_binary_next = write_binary + 1'b1;
  assign full              = write_gray == {~read_gray_synced[ADDRESS_BITS:ADDRESS_BITS-1], read_gray_synced[ADDRESS_BITS-2:0]};
  assign write_accept      = write_request && !full;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary   <= '0;
      write_gray     <= '0;
      write_overflow <= 1'b0;
    end else begin
      if (write_accept) begin
        write_binary <= write_binary_next;
        write_gray   <= write_binary_next ^ (write_binary_next >> 1);
      end
      if (write_request && full) begin
        write_overflow <= 1'b1;
      end
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_accept) begin
      storage[write_binary[ADDRESS_BITS-1:0]] <= write_data;
    end
  end

  fbc_sync #(.WIDTH(ADDRESS_BITS + 1)) u_read_pointer_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  // READ SIDE
  logic [ADDRESS_BITS:0] read_binary;
  logic [ADDRESS_BITS:0] read_binary_next;
  logic [ADDRESS_BITS:0] write_gray_synced;
  logic                  empty;
  logic                  load;

  assign read_binary_next = read_binary + 1'b1;
  assign empty            = read_gray == write_gray_synced;
  assign load             = !empty && (!read_valid || read_ready);

  fbc_sync #(.WIDTH(ADDRESS_BITS + 1)) u_write_pointer_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  // The storage entry is stable here, because the write pointer that covers it has
  // passed through the synchronizer after the entry was written.
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray   <= '0;
      read_valid  <= 1'b0;
      read_data   <= '0;
    end else begin
      if (load) begin
        read_binary <= read_binary_next;
        read_gray   <= read_binary_next ^ (read_binary_next >> 1);
        read_data   <= storage[read_binary[ADDRESS_BITS-1:0]];
        read_valid  <= 1'b1;
      end else if (read_ready) begin
        read_valid <= 1'b0;
      end
    end
  end

  // OVERFLOW
  logic overflow_synced;

  fbc_sync #(.WIDTH(1)) u_overflow_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_overflow),
    .q     (overflow_synced)
  );

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      overflow <= 1'b0;
    end else if (overflow_synced) begin
      overflow <= 1'b1;
    end
  end

endmodule
