// ==========================================================================
// builder_sort.sv : stable radix sort of table entries by count
// ==========================================================================

module builder_sort (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        abort,
  input  logic        clear,
  input  logic        tally_valid,
  input  logic [2:0]  tally_digit,
  input  logic        go,
  input  logic [7:0]  symbols,
  output logic        x_ce,
  output logic        x_we,
  output logic [7:0]  x_addr,
  output logic [63:0] x_wdata,
  output logic        y_ce,
  output logic        y_we,
  output logic [7:0]  y_addr,
  output logic [63:0] y_wdata,
  input  logic        x_rvalid,
  input  logic [63:0] x_rdata,
  input  logic        y_rvalid,
  input  logic [63:0] y_rdata,
  output logic        done
);

  // Entries are {symbol, count} at positions 1 to symbols. The merge
  // writes them to the bitmap bank, and eleven passes of three bits move
  // them to the scratch and back, so the sorted list ends in the scratch.

  typedef enum logic [1:0] {
    SORT_IDLE,
    SORT_PREFIX,
    SORT_SCATTER,
    SORT_DRAIN
  } sort_state_t;

  localparam logic [3:0] LAST_PASS = 4'd10;

  sort_state_t state;
  logic [7:0]  tally [8];
  logic [7:0]  base [8];
  logic [3:0]  pass;
  logic [2:0]  digit;
  logic [7:0]  running;
  logic [7:0]  read_index;
  logic [7:0]  written;
  logic        moving_valid;
  logic [39:0] moving;

  // --------------------------------------------------------------------------
  // Digits
  // --------------------------------------------------------------------------

  function automatic logic [2:0] digit_of(input logic [32:0] value, input logic [3:0] number);
    logic [2:0] selected;
    selected = 3'd0;
    for (int index = 0; index <= 10; index++) begin
      if (number == 4'(index)) begin
        selected = value[3 * index +: 3];
      end
    end
    return selected;
  endfunction

  logic [3:0]  next_pass;
  logic [32:0] key;
  logic [2:0]  place;
  logic [2:0]  next_place;
  logic [7:0]  target;
  logic        count_next;
  logic        tally_up;
  logic [2:0]  tally_slot;
  logic        merged_valid;
  logic [2:0]  merged_digit;

  assign next_pass  = pass + 4'd1;
  assign key        = {1'b0, moving[31:0]};
  assign place      = digit_of(key, pass);
  assign next_place = digit_of(key, next_pass);
  assign target     = base[place];
  assign count_next = moving_valid && (pass != LAST_PASS);
  assign tally_up   = (state == SORT_IDLE) ? merged_valid : count_next;
  assign tally_slot = (state == SORT_IDLE) ? merged_digit : next_place;

  // --------------------------------------------------------------------------
  // Buffer requests
  // --------------------------------------------------------------------------

  logic reading;

  assign reading = (state == SORT_SCATTER);

  always_comb begin
    x_ce    = 1'b0;
    x_we    = 1'b0;
    x_addr  = read_index;
    x_wdata = {24'd0, moving};
    y_ce    = 1'b0;
    y_we    = 1'b0;
    y_addr  = read_index;
    y_wdata = {24'd0, moving};
    if (pass[0]) begin
      x_ce   = reading;
      y_ce   = moving_valid;
      y_we   = 1'b1;
      y_addr = target;
    end else begin
      y_ce   = reading;
      x_ce   = moving_valid;
      x_we   = 1'b1;
      x_addr = target;
    end
  end

  // --------------------------------------------------------------------------
  // Passes
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      state        <= SORT_IDLE;
      moving_valid <= 1'b0;
      done         <= 1'b0;
    end else begin
      done         <= 1'b0;
      moving_valid <= pass[0] ? x_rvalid : y_rvalid;
      moving       <= pass[0] ? x_rdata[39:0] : y_rdata[39:0];
      case (state)
        SORT_IDLE: begin
          moving_valid <= 1'b0;
          if (go) begin
            state   <= SORT_PREFIX;
            pass    <= 4'd0;
            digit   <= 3'd0;
            running <= 8'd1;
          end
        end
        SORT_PREFIX: begin
          base[digit] <= running;
          running     <= running + tally[digit];
          digit       <= digit + 3'd1;
          if (digit == 3'd7) begin
            state      <= SORT_SCATTER;
            read_index <= 8'd1;
            written    <= 8'd0;
          end
        end
        SORT_SCATTER: begin
          read_index <= read_index + 8'd1;
          if (read_index == symbols) begin
            state <= SORT_DRAIN;
          end
        end
        SORT_DRAIN: begin
          if (written == symbols && !moving_valid) begin
            pass    <= next_pass;
            digit   <= 3'd0;
            running <= 8'd1;
            if (pass == LAST_PASS) begin
              state <= SORT_IDLE;
              done  <= 1'b1;
            end else begin
              state <= SORT_PREFIX;
            end
          end
        end
        default: begin
          state <= SORT_IDLE;
        end
      endcase
      if (moving_valid) begin
        base[place] <= target + 8'd1;
        written     <= written + 8'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Digit counts
  // --------------------------------------------------------------------------

  // Merge entries are counted a cycle late, so the count stays off the
  // merge's saturation path.
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      merged_valid <= 1'b0;
    end else begin
      merged_valid <= tally_valid && !clear;
    end
    merged_digit <= tally_digit;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      for (int slot = 0; slot < 8; slot++) begin
        tally[slot] <= 8'd0;
      end
    end else if (state == SORT_PREFIX) begin
      tally[digit] <= 8'd0;
    end else if (tally_up) begin
      tally[tally_slot] <= tally[tally_slot] + 8'd1;
    end
  end

endmodule
