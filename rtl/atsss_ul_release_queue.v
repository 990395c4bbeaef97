module atsss_ul_release_queue #(
  parameter DEPTH = 6
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         clear,
  input  wire         push,
  input  wire [123:0] push_data,
  input  wire         pop,
  output wire         head_valid,
  output wire [123:0] head_data,
  output wire [3:0]   count
);

  localparam STORE = DEPTH - 1;

  reg         head_full;
  reg [2:0]   store_count;
  reg [2:0]   read_pointer;
  reg [2:0]   write_pointer;
  wire [123:0] store_data [0:STORE-1];

  wire take = pop && head_full;
  wire store_empty = (store_count == 3'd0);

  // head loads straight from the push when nothing waits in the store
  wire head_from_push = push && (!head_full || (take && store_empty));
  wire head_from_store = take && !store_empty;
  wire store_write = push && !head_from_push;

  wire [2:0] read_next = (read_pointer == STORE - 1) ? 3'd0 : read_pointer + 3'd1;
  wire [2:0] write_next = (write_pointer == STORE - 1) ? 3'd0 : write_pointer + 3'd1;

  always @(posedge clk) begin
    if (rst || clear) begin
      head_full <= 1'b0;
      store_count <= 3'd0;
      read_pointer <= 3'd0;
      write_pointer <= 3'd0;
    end
    else begin
      if (head_from_push || head_from_store) begin
        head_full <= 1'b1;
      end
      else if (take) begin
        head_full <= 1'b0;
      end
      if (head_from_store) begin
        read_pointer <= read_next;
      end
      if (store_write) begin
        write_pointer <= write_next;
      end
      if (store_write && !head_from_store) begin
        store_count <= store_count + 3'd1;
      end
      else if (head_from_store && !store_write) begin
        store_count <= store_count - 3'd1;
      end
    end
  end

  // store entries
  genvar entry;
  generate
    for (entry = 0; entry < STORE; entry = entry + 1) begin : store
      atsss_ul_gated_register #(
        .WIDTH (124)
      ) data (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (store_write && write_pointer == entry),
        .d       (push_data),
        .q       (store_data[entry])
      );
    end
  endgenerate

  // head register
  atsss_ul_gated_register #(
    .WIDTH (124)
  ) head (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (head_from_push || head_from_store),
    .d       (head_from_store ? store_data[read_pointer] : push_data),
    .q       (head_data)
  );

  assign head_valid = head_full;
  assign count = {3'd0, head_full} + {1'b0, store_count};

endmodule
