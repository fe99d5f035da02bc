// ==========================================================================
// hub_divider.sv : MCU number to MCU column and row
// ==========================================================================

module hub_divider (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        start,
  input  logic [25:0] dividend,
  input  logic [12:0] divisor_less_one,
  output logic        busy,
  output logic [12:0] quotient,
  output logic [12:0] remainder
);

  logic [3:0]  steps_left;
  logic [13:0] trial;
  logic [13:0] difference;
  logic        fits;

  // The MCU number is below the divisor times 2^13, so the top 13 bits
  // start out below the divisor and 13 restoring steps give the row. The
  // quotient register holds the dividend bits not yet used. Adding the
  // complement of the divisor less one subtracts the divisor without an
  // increment.
  assign trial              = {remainder, quotient[12]};
  assign {fits, difference} = {1'b0, trial} + {2'b01, ~divisor_less_one};

  always_ff @(posedge clk_core) begin
    if (!rst_n || clear) begin
      busy       <= 1'b0;
      steps_left <= 4'd0;
    end else if (start) begin
      busy       <= 1'b1;
      steps_left <= 4'd13;
    end else if (busy) begin
      busy       <= steps_left != 4'd1;
      steps_left <= steps_left - 4'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (start) begin
      remainder <= dividend[25:13];
      quotient  <= dividend[12:0];
    end else if (busy) begin
      remainder <= fits ? difference[12:0] : trial[12:0];
      quotient  <= {quotient[11:0], fits};
    end
  end

endmodule
