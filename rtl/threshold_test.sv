// Threshold test, value x 16 > reference x threshold, so that a value and reference of 0 fail
module threshold_test #(
  parameter int WIDTH = 17
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    search_reset,
  input  logic                    start,
  input  logic signed [WIDTH-1:0] value,
  input  logic signed [WIDTH-1:0] reference,
  input  logic [7:0]              threshold,
  output logic                    done,
  output logic                    pass
);

  logic                    busy;
  logic [3:0]              bit_index;
  logic signed [WIDTH:0]   high;
  logic [7:0]              low;
  logic signed [WIDTH+1:0] sum;
  logic signed [WIDTH+8:0] product;
  logic signed [WIDTH+8:0] scaled_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      bit_index <= '0;
      done <= 1'b0;
    end else if (search_reset) begin
      busy <= 1'b0;
      bit_index <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        bit_index <= '0;
      end else if (busy) begin
        if (bit_index == 4'd8) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
        bit_index <= bit_index + 4'd1;
      end
    end
  end

  // Multiply the held reference by the threshold, shifting the product right
  assign sum = low[0] ? (WIDTH+2)'(high) + (WIDTH+2)'(reference) : (WIDTH+2)'(high);

  always_ff @(posedge clk) begin
    if (start) begin
      high <= '0;
      low <= threshold;
    end else if (busy && bit_index != 4'd8) begin
      high <= sum[WIDTH+1:1];
      low <= {sum[0], low[7:1]};
    end
  end

  assign product = {high, low};
  assign scaled_value = (WIDTH+9)'(value) <<< 4;

  always_ff @(posedge clk) begin
    if (busy && bit_index == 4'd8) begin
      pass <= scaled_value > product;
    end
  end

endmodule
