// ==========================================================================
// top_slice.sv : valid/ready register slice with registered ready
// ==========================================================================

module top_slice #(
  parameter int WIDTH = 36
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             out_free;
  logic             take;

  assign in_ready = !spare_valid;
  assign out_free = out_ready || !out_valid;
  assign take     = in_valid && !spare_valid;

  // control
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else if (out_free) begin
      out_valid   <= spare_valid || in_valid;
      spare_valid <= 1'b0;
    end else if (take) begin
      spare_valid <= 1'b1;
    end
  end

  // data
  always_ff @(posedge clk) begin
    if (out_free) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
    if (take && !out_free) begin
      spare_data <= in_data;
    end
  end

endmodule
