// Late-arriving select
module ncm_late_select #(
  parameter int WIDTH = 1
) (
  input  logic             select,
  input  logic [WIDTH-1:0] when_low,
  input  logic [WIDTH-1:0] when_high,
  output logic [WIDTH-1:0] out
);

  assign out = select ? when_high : when_low;

endmodule
