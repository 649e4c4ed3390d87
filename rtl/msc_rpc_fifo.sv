// RPC map FIFO

module msc_rpc_fifo #(
  parameter int WIDTH = 76
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             scan_en,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data
);

  localparam int DEPTH = 8;

  function automatic logic [3:0] to_gray(input logic [3:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  // Write side

  logic [3:0] write_pointer;
  logic [3:0] write_gray;
  logic [3:0] read_gray_synced;
  logic       full;
  logic       push;
  logic [3:0] write_pointer_next;

  // full when the pointers differ by exactly the depth
  assign full = write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]};

  // drop the map when full, so that the pointers never wrap past each other
  assign push = write_valid && !full;

  assign write_pointer_next = write_pointer + 4'd1;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (push) begin
      write_pointer <= write_pointer_next;
      write_gray    <= to_gray(write_pointer_next);
    end
  end

  // Storage, one clock gate per word and no reset

  logic [DEPTH-1:0][WIDTH-1:0] storage;

  for (genvar word = 0; word < DEPTH; word++) begin : g_word
    logic             word_clk;
    logic [WIDTH-1:0] word_data;

    msc_clock_gate word_gate (
      .clk       (write_clk),
      .enable    (push && write_pointer[2:0] == 3'(word)),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_data <= write_data;
    end

    assign storage[word] = word_data;
  end

  // Pointer crossings

  logic [3:0] read_gray;
  logic [3:0] write_gray_synced;

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_cross
    msc_sync write_sync (
      .clk    (read_clk),
      .data   (write_gray[bit_index]),
      .synced (write_gray_synced[bit_index])
    );

    msc_sync read_sync (
      .clk    (write_clk),
      .data   (read_gray[bit_index]),
      .synced (read_gray_synced[bit_index])
    );
  end

  // Read side, one word per cycle whenever the FIFO is not empty

  logic [3:0] read_pointer;
  logic [3:0] read_pointer_next;

  assign read_valid = read_gray != write_gray_synced;

  assign read_pointer_next = read_pointer + 4'd1;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (read_valid) begin
      read_pointer <= read_pointer_next;
      read_gray    <= to_gray(read_pointer_next);
    end
  end

  // The word was written at the write_clk edge that moved the pointer, and the pointer takes
  // two read_clk edges to arrive, so the word is stable while it is read here.
  assign read_data = storage[read_pointer[2:0]];

endmodule
