// ==========================================================================
// lane_requant.sv : requantizer, transform and scatter write
// ==========================================================================

module lane_requant #(
  parameter int BLOCK_BUFFERS = 2
) (
  input  logic        clk,
  input  logic        clear,

  input  logic        tbl_valid,
  input  logic        tbl_write,
  input  logic [2:0]  tbl_sel,
  input  logic [7:0]  tbl_addr,
  input  logic [63:0] tbl_wdata,
  output logic [63:0] tbl_rdata,

  input  logic [2:0]  transform,

  input  logic        event_valid,
  input  logic        event_first,
  input  logic        event_write,
  input  logic        event_last,
  input  logic [5:0]  event_position,
  input  logic        event_negative,
  input  logic [10:0] event_magnitude,
  input  logic [1:0]  event_component,
  input  logic        event_interval_first,
  input  logic        event_mcu_last,
  input  logic        event_interval_last,
  output logic        event_room,

  input  logic        alloc_ready,
  input  logic [1:0]  alloc_index,
  output logic        alloc,
  output logic        alloc_class,
  output logic        alloc_mcu_last,
  output logic        alloc_interval_last,

  output logic        write_valid,
  output logic [1:0]  write_index,
  output logic [63:0] write_onehot,
  output logic [BLOCK_BUFFERS*48-1:0] write_value,
  output logic [BLOCK_BUFFERS*16-1:0] write_size,
  output logic        write_nonzero,
  output logic        end_valid,
  output logic [1:0]  end_index,

  output logic        dc_valid,
  output logic [1:0]  dc_index,
  output logic [3:0]  dc_size,

  output logic        idle
);

  // --------------------------------------------------------------------------
  // Zigzag order
  // --------------------------------------------------------------------------

  function automatic logic [5:0] natural_position(input logic [5:0] zigzag);
    case (zigzag)
      6'd0:  return 6'd0;
      6'd1:  return 6'd1;
      6'd2:  return 6'd8;
      6'd3:  return 6'd16;
      6'd4:  return 6'd9;
      6'd5:  return 6'd2;
      6'd6:  return 6'd3;
      6'd7:  return 6'd10;
      6'd8:  return 6'd17;
      6'd9:  return 6'd24;
      6'd10: return 6'd32;
      6'd11: return 6'd25;
      6'd12: return 6'd18;
      6'd13: return 6'd11;
      6'd14: return 6'd4;
      6'd15: return 6'd5;
      6'd16: return 6'd12;
      6'd17: return 6'd19;
      6'd18: return 6'd26;
      6'd19: return 6'd33;
      6'd20: return 6'd40;
      6'd21: return 6'd48;
      6'd22: return 6'd41;
      6'd23: return 6'd34;
      6'd24: return 6'd27;
      6'd25: return 6'd20;
      6'd26: return 6'd13;
      6'd27: return 6'd6;
      6'd28: return 6'd7;
      6'd29: return 6'd14;
      6'd30: return 6'd21;
      6'd31: return 6'd28;
      6'd32: return 6'd35;
      6'd33: return 6'd42;
      6'd34: return 6'd49;
      6'd35: return 6'd56;
      6'd36: return 6'd57;
      6'd37: return 6'd50;
      6'd38: return 6'd43;
      6'd39: return 6'd36;
      6'd40: return 6'd29;
      6'd41: return 6'd22;
      6'd42: return 6'd15;
      6'd43: return 6'd23;
      6'd44: return 6'd30;
      6'd45: return 6'd37;
      6'd46: return 6'd44;
      6'd47: return 6'd51;
      6'd48: return 6'd58;
      6'd49: return 6'd59;
      6'd50: return 6'd52;
      6'd51: return 6'd45;
      6'd52: return 6'd38;
      6'd53: return 6'd31;
      6'd54: return 6'd39;
      6'd55: return 6'd46;
      6'd56: return 6'd53;
      6'd57: return 6'd60;
      6'd58: return 6'd61;
      6'd59: return 6'd54;
      6'd60: return 6'd47;
      6'd61: return 6'd55;
      6'd62: return 6'd62;
      default: return 6'd63;
    endcase
  endfunction

  function automatic logic [3:0] bit_length(input logic [10:0] value);
    for (int b = 10; b >= 0; b--) begin
      if (value[b]) begin
        return 4'(b + 1);
      end
    end
    return 4'd0;
  endfunction

  // --------------------------------------------------------------------------
  // Event queue
  // --------------------------------------------------------------------------

  localparam int QUEUE_DEPTH = 6;
  localparam int EVENT_WIDTH = 26;

  logic [EVENT_WIDTH-1:0] queue [QUEUE_DEPTH];
  logic [2:0]             queue_head;
  logic [2:0]             queue_tail;
  logic [2:0]             queue_count;
  logic [EVENT_WIDTH-1:0] head;
  logic                   pop;

  logic        head_first;
  logic        head_write;
  logic        head_last;
  logic [5:0]  head_position;
  logic        head_negative;
  logic [10:0] head_magnitude;
  logic [1:0]  head_component;
  logic        head_interval_first;
  logic        head_mcu_last;
  logic        head_interval_last;

  always_comb begin
    head = '0;
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      if (queue_head == 3'(e)) begin
        head = queue[e];
      end
    end
  end

  assign {head_first, head_write, head_last, head_position, head_negative, head_magnitude,
          head_component, head_interval_first, head_mcu_last, head_interval_last} = head;

  function automatic logic [2:0] following(input logic [2:0] index);
    return (index == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : index + 3'd1;
  endfunction

  // The decoder starts a symbol only with two free entries, one for the
  // symbol still in its side pipeline and one for its own. Six entries let
  // it run on while a single block buffer turns over.
  assign event_room = queue_count <= 3'(QUEUE_DEPTH - 2);

  // Pop, waiting at a block start for a free buffer
  assign pop = (queue_count != 3'd0) & (~head_first | alloc_ready);

  always_ff @(posedge clk) begin
    if (event_valid) begin
      queue[queue_tail] <= {event_first, event_write, event_last, event_position, event_negative,
                            event_magnitude, event_component, event_interval_first, event_mcu_last,
                            event_interval_last};
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      queue_head <= 3'd0;
      queue_tail <= 3'd0;
      queue_count <= 3'd0;
    end else begin
      if (event_valid) begin
        queue_tail <= following(queue_tail);
      end
      if (pop) begin
        queue_head <= following(queue_head);
      end
      queue_count <= queue_count + 3'(event_valid) - 3'(pop);
    end
  end

  // --------------------------------------------------------------------------
  // Buffer allocation
  // --------------------------------------------------------------------------

  logic [1:0] block_index;
  logic [1:0] event_index;

  assign alloc = pop & head_first;
  assign alloc_class = head_component != 2'd0;
  assign alloc_mcu_last = head_mcu_last;
  assign alloc_interval_last = head_interval_last;
  assign event_index = head_first ? alloc_index : block_index;

  always_ff @(posedge clk) begin
    if (clear) begin
      block_index <= 2'd0;
    end else if (alloc) begin
      block_index <= alloc_index;
    end
  end

  // --------------------------------------------------------------------------
  // Stage A: ratio read and DC prediction
  // --------------------------------------------------------------------------

  logic [11:0] dc_predictor [3];
  logic [11:0] dc_base;
  logic [11:0] dc_difference;
  logic [11:0] dc_value;
  logic        ratio_access;
  logic        ratio_ce;
  logic [5:0]  ratio_address;
  logic [27:0] ratio_rdata;

  always_comb begin
    case (head_component)
      2'd0: dc_base = dc_predictor[0];
      2'd1: dc_base = dc_predictor[1];
      default: dc_base = dc_predictor[2];
    endcase
    if (head_interval_first) begin
      dc_base = 12'd0;
    end
  end

  assign dc_difference = head_negative ? -{1'b0, head_magnitude} : {1'b0, head_magnitude};
  assign dc_value = dc_base + dc_difference;

  // Input DC predictors
  always_ff @(posedge clk) begin
    if (clear) begin
      dc_predictor[0] <= 12'd0;
      dc_predictor[1] <= 12'd0;
      dc_predictor[2] <= 12'd0;
    end else if (pop && head_first) begin
      for (int c = 0; c < 3; c++) begin
        if (head_component == 2'(c)) begin
          dc_predictor[c] <= dc_value;
        end else if (head_interval_first) begin
          dc_predictor[c] <= 12'd0;
        end
      end
    end
  end

  assign ratio_access = tbl_valid & (tbl_sel == 3'd2) & (tbl_addr[7:6] == 2'd0);
  assign ratio_ce = ratio_access | pop;
  assign ratio_address = ratio_access ? tbl_addr[5:0] : natural_position(head_position);

  mem_64x28 u_ratios (
    .clk   (clk),
    .ce    (ratio_ce),
    .we    (ratio_access & tbl_write),
    .addr  (ratio_address),
    .wdata (tbl_wdata[27:0]),
    .rdata (ratio_rdata)
  );

  // Table port answer
  logic ratio_answer;

  always_ff @(posedge clk) begin
    ratio_answer <= ratio_access & ~tbl_write;
  end

  assign tbl_rdata = {36'd0, ratio_answer ? ratio_rdata : 28'd0};

  logic        b_valid;
  logic        b_write;
  logic        b_last;
  logic        b_dc;
  logic [1:0]  b_index;
  logic [5:0]  b_position;
  logic [1:0]  b_component;
  logic        b_interval_first;
  logic        b_negative;
  logic [11:0] b_value;

  always_ff @(posedge clk) begin
    if (clear) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= pop;
    end
    b_write <= head_write;
    b_last <= head_last;
    b_dc <= head_first;
    b_index <= event_index;
    b_position <= natural_position(head_position);
    b_component <= head_component;
    b_interval_first <= head_interval_first;
    b_negative <= head_negative;
    b_value <= head_first ? dc_value : {1'b0, head_magnitude};
  end

  // --------------------------------------------------------------------------
  // Stage B: ratio select and magnitude
  // --------------------------------------------------------------------------

  logic        c_valid;
  logic        c_write;
  logic        c_last;
  logic        c_dc;
  logic [1:0]  c_index;
  logic [5:0]  c_position;
  logic [1:0]  c_component;
  logic        c_interval_first;
  logic        c_negative;
  logic [11:0] c_magnitude;
  logic [13:0] c_ratio;

  always_ff @(posedge clk) begin
    if (clear) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= b_valid;
    end
    c_write <= b_write;
    c_last <= b_last;
    c_dc <= b_dc;
    c_index <= b_index;
    c_position <= b_position;
    c_component <= b_component;
    c_interval_first <= b_interval_first;
    c_ratio <= (b_component != 2'd0) ? ratio_rdata[27:14] : ratio_rdata[13:0];
    if (b_dc) begin
      c_negative <= b_value[11];
      c_magnitude <= b_value[11] ? -b_value : b_value;
    end else begin
      c_negative <= b_negative;
      c_magnitude <= b_value;
    end
  end

  // --------------------------------------------------------------------------
  // Stage C: partial products
  // --------------------------------------------------------------------------

  logic        d_valid;
  logic        d_write;
  logic        d_last;
  logic        d_dc;
  logic [1:0]  d_index;
  logic [5:0]  d_position;
  logic [1:0]  d_component;
  logic        d_interval_first;
  logic        d_negative;
  logic [18:0] d_product_low;
  logic [18:0] d_product_high;

  always_ff @(posedge clk) begin
    if (clear) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= c_valid;
    end
    d_write <= c_write;
    d_last <= c_last;
    d_dc <= c_dc;
    d_index <= c_index;
    d_position <= c_position;
    d_component <= c_component;
    d_interval_first <= c_interval_first;
    d_negative <= c_negative;
    d_product_low <= c_magnitude * c_ratio[6:0];
    d_product_high <= c_magnitude * c_ratio[13:7];
  end

  // --------------------------------------------------------------------------
  // Stage D: rounding and saturation
  // --------------------------------------------------------------------------

  logic [25:0] d_sum;
  logic [15:0] d_rounded;
  logic [10:0] d_limit;

  assign d_sum = {7'd0, d_product_low} + {d_product_high, 7'd0} + 26'd512;
  assign d_rounded = d_sum[25:10];
  assign d_limit = (d_dc && d_negative) ? 11'd1024 : 11'd1023;

  logic        e_valid;
  logic        e_write;
  logic        e_last;
  logic        e_dc;
  logic [1:0]  e_index;
  logic [5:0]  e_position;
  logic [1:0]  e_component;
  logic        e_interval_first;
  logic        e_negative;
  logic [10:0] e_magnitude;

  always_ff @(posedge clk) begin
    if (clear) begin
      e_valid <= 1'b0;
    end else begin
      e_valid <= d_valid;
    end
    e_write <= d_write;
    e_last <= d_last;
    e_dc <= d_dc;
    e_index <= d_index;
    e_position <= d_position;
    e_component <= d_component;
    e_interval_first <= d_interval_first;
    e_negative <= d_negative;
    e_magnitude <= (d_rounded > {5'd0, d_limit}) ? d_limit : d_rounded[10:0];
  end

  // --------------------------------------------------------------------------
  // Stage E: transform and scatter registers
  // --------------------------------------------------------------------------

  logic [2:0]  e_row;
  logic [2:0]  e_column;
  logic        e_invert;
  logic        e_output_negative;
  logic [11:0] e_value;
  logic [3:0]  e_size;

  assign e_row = transform[2] ? e_position[2:0] : e_position[5:3];
  assign e_column = transform[2] ? e_position[5:3] : e_position[2:0];
  assign e_invert = (transform[0] & e_column[0]) ^ (transform[1] & e_row[0]);
  assign e_output_negative = e_negative ^ e_invert;
  assign e_value = e_output_negative ? -{1'b0, e_magnitude} : {1'b0, e_magnitude};
  assign e_size = bit_length(e_magnitude);

  always_ff @(posedge clk) begin
    if (clear) begin
      write_valid <= 1'b0;
      end_valid <= 1'b0;
    end else begin
      write_valid <= e_valid & e_write;
      end_valid <= e_valid & e_last;
    end
    write_index <= e_index;
    end_index <= e_index;
    write_onehot <= 64'd1 << {e_row, e_column};
    write_nonzero <= e_magnitude != 11'd0;
  end

  // Each buffer has its own copy of the value and size for each group of 16
  // positions, loaded only when that group is written, so no register
  // drives more than 16 positions and synthesis cannot merge the copies.
  for (genvar b = 0; b < BLOCK_BUFFERS; b++) begin : g_copy_buffer
    for (genvar g = 0; g < 4; g++) begin : g_copy_group
      always_ff @(posedge clk) begin
        if (e_valid && e_write && e_index == 2'(b) && e_row[2:1] == 2'(g)) begin
          write_value[48 * b + 12 * g +: 12] <= e_value;
          write_size[16 * b + 4 * g +: 4] <= e_size;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // DC difference size
  // --------------------------------------------------------------------------

  logic [11:0] quantized_predictor [3];
  logic [11:0] quantized_dc;
  logic [11:0] quantized_base;
  logic        f_valid;
  logic [1:0]  f_index;
  logic [11:0] f_difference;
  logic [11:0] f_magnitude;

  assign quantized_dc = e_value;
  always_comb begin
    case (e_component)
      2'd0: quantized_base = quantized_predictor[0];
      2'd1: quantized_base = quantized_predictor[1];
      default: quantized_base = quantized_predictor[2];
    endcase
    if (e_interval_first) begin
      quantized_base = 12'd0;
    end
  end


  // Requantized DC predictors
  always_ff @(posedge clk) begin
    if (clear) begin
      quantized_predictor[0] <= 12'd0;
      quantized_predictor[1] <= 12'd0;
      quantized_predictor[2] <= 12'd0;
    end else if (e_valid && e_dc) begin
      for (int c = 0; c < 3; c++) begin
        if (e_component == 2'(c)) begin
          quantized_predictor[c] <= quantized_dc;
        end else if (e_interval_first) begin
          quantized_predictor[c] <= 12'd0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      f_valid <= 1'b0;
    end else begin
      f_valid <= e_valid & e_dc;
    end
    f_index <= e_index;
    f_difference <= quantized_dc - quantized_base;
  end

  assign f_magnitude = f_difference[11] ? -f_difference : f_difference;
  assign dc_valid = f_valid;
  assign dc_index = f_index;
  assign dc_size = bit_length(f_magnitude[10:0]);

  assign idle = (queue_count == 3'd0) & ~b_valid & ~c_valid & ~d_valid & ~e_valid &
                ~write_valid & ~end_valid & ~f_valid;

endmodule
