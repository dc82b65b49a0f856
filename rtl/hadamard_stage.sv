// Fast Hadamard transform stage, single-path delay feedback
module hadamard_stage #(
  parameter int DELAY = 8,
  parameter int WIDTH = 8
) (
  input  logic                   clk,
  input  logic                   tick,
  input  logic                   butterfly,
  input  logic signed [WIDTH-1:0] in,
  output logic signed [WIDTH:0]   out
);

  // The delay line is one flat vector, entry k at bits k*(WIDTH+1) upward,
  // so that every register keeps one name from the RTL to the netlist
  localparam int ENTRY = WIDTH + 1;
  logic [DELAY*ENTRY-1:0] line;
  logic [DELAY*ENTRY-1:0] line_next;
  logic signed [WIDTH:0]  head;
  logic signed [WIDTH:0]  entry_in;

  assign head = line[(DELAY-1)*ENTRY +: ENTRY];
  assign entry_in = butterfly ? head - (WIDTH+1)'(in) : (WIDTH+1)'(in);

  // Entry 0 takes the new value and every other entry the one below it
  if (DELAY > 1) begin : g_shift
    assign line_next = {line[(DELAY-1)*ENTRY-1:0], entry_in};
  end else begin : g_single
    assign line_next = entry_in;
  end

  // Pair each value with the one DELAY ticks older
  always_ff @(posedge clk) begin
    if (tick) begin
      out <= butterfly ? head + (WIDTH+1)'(in) : head;
      line <= line_next;
    end
  end

endmodule
