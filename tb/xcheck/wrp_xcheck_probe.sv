// Unknown-value probe of one output

`timescale 1ps / 1ps

module wrp_xcheck_probe #(
  parameter string NAME = "",
  parameter string KIND = "control",
  parameter int    WIDTH = 1
) (
  input logic [WIDTH-1:0] value
);

  // Time from which each bit has been 0 or 1, -1 while it is unknown
  longint known_since [WIDTH];

  task automatic sample();
    for (int index = 0; index < WIDTH; index++) begin
      if ($isunknown(value[index])) begin
        known_since[index] = -1;
      end else if (known_since[index] < 0) begin
        known_since[index] = $time;
      end
    end
  endtask

  // Sample once after time 0 too, since an output that a tie cell drives may never change
  initial begin
    for (int index = 0; index < WIDTH; index++) begin
      known_since[index] = -1;
    end
    #1;
    sample();
  end

  always @(value) begin
    sample();
  end

  final begin
    for (int index = 0; index < WIDTH; index++) begin
      $display("PROBE %s %s %0d %0d %b", KIND, NAME, index, known_since[index], value[index]);
    end
  end

endmodule
