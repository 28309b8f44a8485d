// Carry-save adder tree that reduces rows to at most OUTPUTS rows with the same sum modulo 2^WIDTH.
module rast_setup_compressor #(
  parameter ROWS    = 3,
  parameter OUTPUTS = 2,
  parameter WIDTH   = 8
) (
  input  [ROWS*WIDTH-1:0]    rows,
  output [OUTPUTS*WIDTH-1:0] reduced
);

  // TREE SHAPE
  function integer rows_after;
    input integer levels;
    integer level;
    begin
      rows_after = ROWS;
      for (level = 0; level < levels; level = level + 1)
        rows_after = rows_after - rows_after / 3;
    end
  endfunction

  function integer level_count;
    input unused;
    integer count;
    begin
      level_count = 0;
      for (count = ROWS; count > OUTPUTS; count = count - count / 3)
        level_count = level_count + 1;
    end
  endfunction

  localparam LEVELS = level_count(1'b0);
  localparam FINAL  = rows_after(LEVELS);
  localparam SPAN   = ROWS * WIDTH;

  wire [(LEVELS+1)*SPAN-1:0] level_rows;

  assign level_rows[SPAN-1:0] = rows;

  // LEVELS OF 3:2 ADDERS
  genvar level;
  genvar group;
  generate
    for (level = 0; level < LEVELS; level = level + 1) begin : reduce
      localparam COUNT  = rows_after(level);
      localparam GROUPS = COUNT / 3;
      localparam LEFT   = COUNT - 3 * GROUPS;
      localparam NEXT   = COUNT - GROUPS;
      localparam BASE   = level * SPAN;
      localparam TARGET = (level + 1) * SPAN;

      for (group = 0; group < GROUPS; group = group + 1) begin : adder
        wire [WIDTH-1:0] first  = level_rows[BASE + (3*group)*WIDTH +: WIDTH];
        wire [WIDTH-1:0] second = level_rows[BASE + (3*group+1)*WIDTH +: WIDTH];
        wire [WIDTH-1:0] third  = level_rows[BASE + (3*group+2)*WIDTH +: WIDTH];
        wire [WIDTH-1:0] major  = (first & second) | (first & third) | (second & third);

        assign level_rows[TARGET + (2*group)*WIDTH +: WIDTH]   = first ^ second ^ third;
        assign level_rows[TARGET + (2*group+1)*WIDTH +: WIDTH] = {major[WIDTH-2:0], 1'b0};
      end

      if (LEFT > 0) begin : pass
        assign level_rows[TARGET + (2*GROUPS)*WIDTH +: LEFT*WIDTH] = level_rows[BASE + (3*GROUPS)*WIDTH +: LEFT*WIDTH];
      end

      if (NEXT < ROWS) begin : spare
        assign level_rows[TARGET + NEXT*WIDTH +: (ROWS-NEXT)*WIDTH] = {((ROWS-NEXT)*WIDTH){1'b0}};
      end
    end
  endgenerate

  // RESULT
  generate
    if (FINAL < OUTPUTS) begin : padded
      assign reduced = {{((OUTPUTS-FINAL)*WIDTH){1'b0}}, level_rows[LEVELS*SPAN +: FINAL*WIDTH]};
    end else begin : exact
      assign reduced = level_rows[LEVELS*SPAN +: OUTPUTS*WIDTH];
    end
  endgenerate

endmodule
