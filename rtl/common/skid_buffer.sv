// Registered valid-ready stage

module skid_buffer #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] in_data,
  input  logic             in_valid,
  output logic             in_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             out_valid,
  input  logic             out_ready
);

  logic [WIDTH-1:0] spare_data;
  logic             spare_valid;

  assign in_ready = !spare_valid;

  // Load the spare register whenever it is empty, so that the output ready only sets
  // its valid flag
  always_ff @(posedge clk) begin
    if (!spare_valid) spare_data <= in_data;
  end

  // Park a word in the spare register when the output stalls
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else if (out_valid && !out_ready) begin
      if (in_valid && in_ready) spare_valid <= 1'b1;
    end else if (spare_valid) begin
      out_data    <= spare_data;
      out_valid   <= 1'b1;
      spare_valid <= 1'b0;
    end else begin
      out_data  <= in_data;
      out_valid <= in_valid;
    end
  end

endmodule
