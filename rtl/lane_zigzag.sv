// ==========================================================================
// lane_zigzag.sv : block fields from natural to zigzag order
// ==========================================================================

module lane_zigzag #(
  parameter int WIDTH = 1
) (
  input  logic [64*WIDTH-1:0] natural_order,
  output logic [64*WIDTH-1:0] zigzag_order
);

  function automatic logic [5:0] natural_index(input logic [5:0] position);
    case (position)
      6'd0  : natural_index = 6'd0;
      6'd1  : natural_index = 6'd1;
      6'd2  : natural_index = 6'd8;
      6'd3  : natural_index = 6'd16;
      6'd4  : natural_index = 6'd9;
      6'd5  : natural_index = 6'd2;
      6'd6  : natural_index = 6'd3;
      6'd7  : natural_index = 6'd10;
      6'd8  : natural_index = 6'd17;
      6'd9  : natural_index = 6'd24;
      6'd10 : natural_index = 6'd32;
      6'd11 : natural_index = 6'd25;
      6'd12 : natural_index = 6'd18;
      6'd13 : natural_index = 6'd11;
      6'd14 : natural_index = 6'd4;
      6'd15 : natural_index = 6'd5;
      6'd16 : natural_index = 6'd12;
      6'd17 : natural_index = 6'd19;
      6'd18 : natural_index = 6'd26;
      6'd19 : natural_index = 6'd33;
      6'd20 : natural_index = 6'd40;
      6'd21 : natural_index = 6'd48;
      6'd22 : natural_index = 6'd41;
      6'd23 : natural_index = 6'd34;
      6'd24 : natural_index = 6'd27;
      6'd25 : natural_index = 6'd20;
      6'd26 : natural_index = 6'd13;
      6'd27 : natural_index = 6'd6;
      6'd28 : natural_index = 6'd7;
      6'd29 : natural_index = 6'd14;
      6'd30 : natural_index = 6'd21;
      6'd31 : natural_index = 6'd28;
      6'd32 : natural_index = 6'd35;
      6'd33 : natural_index = 6'd42;
      6'd34 : natural_index = 6'd49;
      6'd35 : natural_index = 6'd56;
      6'd36 : natural_index = 6'd57;
      6'd37 : natural_index = 6'd50;
      6'd38 : natural_index = 6'd43;
      6'd39 : natural_index = 6'd36;
      6'd40 : natural_index = 6'd29;
      6'd41 : natural_index = 6'd22;
      6'd42 : natural_index = 6'd15;
      6'd43 : natural_index = 6'd23;
      6'd44 : natural_index = 6'd30;
      6'd45 : natural_index = 6'd37;
      6'd46 : natural_index = 6'd44;
      6'd47 : natural_index = 6'd51;
      6'd48 : natural_index = 6'd58;
      6'd49 : natural_index = 6'd59;
      6'd50 : natural_index = 6'd52;
      6'd51 : natural_index = 6'd45;
      6'd52 : natural_index = 6'd38;
      6'd53 : natural_index = 6'd31;
      6'd54 : natural_index = 6'd39;
      6'd55 : natural_index = 6'd46;
      6'd56 : natural_index = 6'd53;
      6'd57 : natural_index = 6'd60;
      6'd58 : natural_index = 6'd61;
      6'd59 : natural_index = 6'd54;
      6'd60 : natural_index = 6'd47;
      6'd61 : natural_index = 6'd55;
      6'd62 : natural_index = 6'd62;
      6'd63 : natural_index = 6'd63;
    endcase
  endfunction

  always_comb begin
    for (int position = 0; position < 64; position++) begin
      zigzag_order[WIDTH*position +: WIDTH] = natural_order[WIDTH*natural_index(6'(position)) +: WIDTH];
    end
  end

endmodule
