// Lowest request first
module sed_lowest_first #(
  parameter int WIDTH = 40
) (
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant,
  output logic             any
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] prefix;
  logic [WIDTH-1:0] next_prefix;

  // Build prefix OR as a Sklansky tree
  always_comb begin
    prefix = request;
    for (int level = 0; level < LEVELS; level++) begin
      next_prefix = prefix;
      for (int index = 0; index < WIDTH; index++) begin
        if (index[level]) begin
          next_prefix[index] = prefix[index] | prefix[((index >> level) << level) - 1];
        end
      end
      prefix = next_prefix;
    end
  end

  // Keep the lowest request
  assign grant = request & ~{prefix[WIDTH-2:0], 1'b0};
  assign any = prefix[WIDTH-1];

endmodule
