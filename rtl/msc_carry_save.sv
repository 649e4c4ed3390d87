// Carry-save adder tree

module msc_carry_save #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // Reduce every group of three rows to a sum row and a carry row
  always_comb begin
    logic [ROWS-1:0][WIDTH-1:0] current;
    logic [ROWS-1:0][WIDTH-1:0] next;
    logic [WIDTH-1:0]           first;
    logic [WIDTH-1:0]           second;
    logic [WIDTH-1:0]           third;

    current = rows;
    for (int level = 0; level < LEVELS; level++) begin
      next = '0;
      for (int row = 0; row < ROWS; row++) begin
        if (row < rows_after(level) / 3 * 3) begin
          if (row % 3 == 0) begin
            first  = current[row];
            second = current[row+1];
            third  = current[row+2];
            next[row/3*2]   = first ^ second ^ third;
            next[row/3*2+1] = ((first & second) | (first & third) | (second & third)) << 1;
          end
        end else if (row < rows_after(level)) begin
          next[row - rows_after(level) / 3] = current[row];
        end
      end
      current = next;
    end

    sum   = current[0];
    carry = current[1];
  end

endmodule
