// Wrapping event counter behind its own clock gate, so it is clocked only in the cycles it counts
module event_counter #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             event_q,
  output logic [WIDTH-1:0] count
);

  logic count_clk;

  clock_gate u_gate (
    .clk        (clk),
    .enable     (event_q),
    .test_enable(scan_en),
    .gated_clk  (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n)
    if (!rst_n)
      count <= '0;
    else
      count <= count + WIDTH'(1);

endmodule
